{
  "top": "spc_top",
  "files": [
    "rtl/common/spc_clock_gate.sv",
    "rtl/common/spc_keep_flop.sv",
    "rtl/common/spc_mbist.sv",
    "rtl/common/spc_reset_sync.sv",
    "rtl/common/spc_sync.sv",
    "rtl/parser/spc_call_id_extractor.sv",
    "rtl/parser/spc_crc.sv",
    "rtl/parser/spc_cseq_extractor.sv",
    "rtl/parser/spc_decimal_step.sv",
    "rtl/parser/spc_keyword_match.sv",
    "rtl/parser/spc_lane.sv",
    "rtl/parser/spc_merger.sv",
    "rtl/parser/spc_method_code.sv",
    "rtl/parser/spc_parser.sv",
    "rtl/parser/spc_parser_regs.sv",
    "rtl/parser/spc_sdp_parser.sv",
    "rtl/parser/spc_sram_256x64.sv",
    "rtl/parser/spc_tag_extractor.sv",
    "rtl/parser/spc_tokenizer.sv",
    "rtl/parser/spc_writer.sv",
    "rtl/top/spc_bist_seq.sv",
    "rtl/top/spc_dialog_table.sv",
    "rtl/top/spc_export.sv",
    "rtl/top/spc_intake.sv",
    "rtl/top/spc_reg_relay.sv",
    "rtl/top/spc_sram_256x256.sv",
    "rtl/top/spc_sram_64x256.sv",
    "rtl/top/spc_tap.sv",
    "rtl/top/spc_top.sv",
    "rtl/top/spc_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_top_tb",
    "files": [
      "tb/spc_sip_tb_pkg.sv",
      "tb/spc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=dialogs",
      "+test=backpressure +seed=1",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=registers",
      "+test=tap",
      "+test=bist",
      "+test=arbitration",
      "+test=bist_fault +stuck_sram=g_bank[2],u_queue,u_parser1.g_lane[3] +stuck_address=9 +stuck_bit=37 +stuck_value=1",
      "+test=evict_age +plant_sram=g_bank[0]:1:801800000000000013a6c000021e000000bc1adb000000017ec522fb6ac8a520,g_bank[3]:0:c3fe1790c633641f13a8c000021fd60c65b0832d000000071c38b5207018a378,g_bank[1]:2:801800000000000013aac0000220000000bc1adb0000000148e76ebd2ff4d120,g_bank[2]:1:c3fe1794c633642113acc0000221d60c65b0832d00000007273846511c18e1a3,g_bank[1]:1:83fe00000000000013aec0000222000000bc1adb000000017404f1faf84fa418,g_bank[2]:0:c0181798c633642313b0c0000223d60c65b0832d000000079d511087eb20c0ca,g_bank[1]:0:83fe00000000000013b2c0000224000000bc1adb000000011d0d402d314ff018,g_bank[3]:1:c018179cc633642513b4c0000225d60c65b0832d00000007c9bf8c796d20bfa7,g_bank[1]:3:8f8000000000000013b6c0000226000000bc1adb00000001e2eb019d48cc8800,g_bank[2]:2:cfa017a0c633642713b8c0000227d60c65b0832d0000000787243a5b84009d28,g_bank[1]:5:801800000000000013bac0000228000000bc1adb00000001d10a215ce6283720,g_bank[3]:4:c3fe17a4c633642913bcc0000229d60c65b0832d00000007e8000e8450183084,g_bank[1]:6:860000000000000013bec000022a000000bc1adb000000019ba27ace4f1a1400,g_bank[2]:114:c4f217a8c633642b13c0c000022bd60c65b0832d00000007229b147ac780f0aa,g_bank[1]:7:83fe00000000000013c2c000022c000000bc1adb0000000184e00fccf8931618,g_bank[2]:5:c01817acc633642d13c4c000022dd60c65b0832d000000079195033c5f20becc,g_bank[1]:8:860000000000000013c6c000022e000000bc1adb00000001fd4e8239fc6c0000,g_bank[3]:235:c4f217b0c633642f13c8c000022fd60c65b0832d00000007f997d948b5803049,g_bank[1]:9:83fe00000000000013cac0000230000000bc1adb000000019b36773b4da75a18,g_bank[3]:5:c01817b4c633643113ccc0000231d60c65b0832d00000007c5cf89018320a35a,g_bank[1]:10:860000000000000013cec0000232000000bc1adb00000001deef687c9c5e7600,g_bank[2]:137:c4f217b8c633643313d0c0000233d60c65b0832d0000000737b73fc1eb8024e2 +plant_ns=1500"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [
    "spc_parser",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc_top.cfg",
    "sdc": [
      "constraints/spc_top.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "spc_parser",
  "files": [
    "rtl/common/spc_clock_gate.sv",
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
    "rtl/parser/spc_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spc_parser_tb",
    "files": [
      "tb/spc_sip_tb_pkg.sv",
      "tb/spc_parser_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=corner",
      "+test=backpressure +seed=1",
      "+test=lanes",
      "+test=registers",
      "+test=lane_sweep",
      "+test=reset",
      "+test=bist",
      "+test=lane_busy"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc_parser.cfg",
    "sdc": [
      "constraints/spc_parser.flow.sdc"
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

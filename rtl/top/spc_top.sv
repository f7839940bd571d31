// ============================================================================
// spc_top.sv
// Merrickhill-SPC top level
// ============================================================================

module spc_top (
  input  logic         clk,
  input  logic         rst_n,

  // stream 0
  input  logic [63:0]  s0_axis_tdata,
  input  logic [7:0]   s0_axis_tkeep,
  input  logic         s0_axis_tlast,
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,

  // stream 1
  input  logic [63:0]  s1_axis_tdata,
  input  logic [7:0]   s1_axis_tkeep,
  input  logic         s1_axis_tlast,
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,

  // stream 2
  input  logic [63:0]  s2_axis_tdata,
  input  logic [7:0]   s2_axis_tkeep,
  input  logic         s2_axis_tlast,
  input  logic         s2_axis_tvalid,
  output logic         s2_axis_tready,

  // stream 3
  input  logic [63:0]  s3_axis_tdata,
  input  logic [7:0]   s3_axis_tkeep,
  input  logic         s3_axis_tlast,
  input  logic         s3_axis_tvalid,
  output logic         s3_axis_tready,

  // export stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // The partitions are placed without a parameter override. This must
  // equal the LANES default of spc_parser.
  localparam int LANES = 6;

  // ==========================================================================
  // Test mode and resets
  // ==========================================================================

  logic test_mode_any;
  logic scan_selected;
  logic rst_sync_n;
  logic reg_rst_sync_n;
  logic func_rst_n;
  logic bist_hold;

  assign test_mode_any = test_mode | scan_selected;

  spc_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode_any),
    .rst_sync_n (rst_sync_n)
  );

  spc_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode_any),
    .rst_sync_n (reg_rst_sync_n)
  );

  // The clk reset reaches its logic through one more flop, also in test
  // mode, so that neither the test-mode select of the synchronizer bypass
  // nor the reset tree has to fit in the cycle of the other
  logic reset_held_n;

  always_ff @(posedge clk) begin
    reset_held_n <= rst_sync_n;
  end

  // BIST holds the clk domain's functional logic in reset. The macro
  // wrappers release the BIST select one cycle after the hold
  // falls, so the functional logic waits that cycle too
  logic bist_hold_previous;

  always_ff @(posedge clk) begin
    bist_hold_previous <= bist_hold;
  end

  assign func_rst_n = reset_held_n & ~bist_hold & ~bist_hold_previous;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0][255:0]     desc_data;
  logic [3:0]            desc_valid;
  logic [3:0]            desc_ready;
  logic [4:0]            csr_req;
  logic                  csr_we;
  logic [8:0]            csr_addr;
  logic [31:0]           csr_wdata;
  logic [4:0]            csr_ack;
  logic [4:0][31:0]      csr_rdata;
  logic                  bist_start;
  logic [3:0]            partition_done;
  logic [4*LANES-1:0]    partition_fail;

  // The BIST request reaches each partition from a flop of its own, one
  // cycle after bist_start as the top's own controllers see it. The four
  // flops are kept apart in synthesis, so that each is placed beside its
  // partition rather than one flop driving all four across the spine.
  logic [3:0] partition_bist_start;

  for (genvar p = 0; p < 4; p++) begin : g_bist_start
    spc_keep_flop u_bist_start (
      .clk (clk),
      .d   (bist_start),
      .q   (partition_bist_start[p])
    );
  end

  // Each partition's reset comes from a flop of its own beside it, in the
  // same cycle as reset_held_n. From the one reset_held_n flop, the reset
  // crossed the spine to all four partitions and missed the partition's
  // 169.7 ps setup check at rst_n (run w2, -14.5 ps at SS).
  logic [3:0] partition_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_partition_reset
    spc_keep_flop u_reset_held (
      .clk (clk),
      .d   (rst_sync_n),
      .q   (partition_rst_n[p])
    );
  end

  spc_parser u_parser0 (
    .clk           (clk),
    .rst_n         (partition_rst_n[0]),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tkeep  (s0_axis_tkeep),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tready (s0_axis_tready),
    .desc_data     (desc_data[0]),
    .desc_valid    (desc_valid[0]),
    .desc_ready    (desc_ready[0]),
    .csr_req       (csr_req[0]),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack[0]),
    .csr_rdata     (csr_rdata[0]),
    .bist_start    (partition_bist_start[0]),
    .bist_done     (partition_done[0]),
    .bist_fail     (partition_fail[0*LANES +: LANES]),
    .test_mode     (test_mode_any),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:8]),
    .scan_out      (scan_out[19:8])
  );

  spc_parser u_parser1 (
    .clk           (clk),
    .rst_n         (partition_rst_n[1]),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tkeep  (s1_axis_tkeep),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tready (s1_axis_tready),
    .desc_data     (desc_data[1]),
    .desc_valid    (desc_valid[1]),
    .desc_ready    (desc_ready[1]),
    .csr_req       (csr_req[1]),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack[1]),
    .csr_rdata     (csr_rdata[1]),
    .bist_start    (partition_bist_start[1]),
    .bist_done     (partition_done[1]),
    .bist_fail     (partition_fail[1*LANES +: LANES]),
    .test_mode     (test_mode_any),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:20]),
    .scan_out      (scan_out[31:20])
  );

  spc_parser u_parser2 (
    .clk           (clk),
    .rst_n         (partition_rst_n[2]),
    .s_axis_tdata  (s2_axis_tdata),
    .s_axis_tkeep  (s2_axis_tkeep),
    .s_axis_tlast  (s2_axis_tlast),
    .s_axis_tvalid (s2_axis_tvalid),
    .s_axis_tready (s2_axis_tready),
    .desc_data     (desc_data[2]),
    .desc_valid    (desc_valid[2]),
    .desc_ready    (desc_ready[2]),
    .csr_req       (csr_req[2]),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack[2]),
    .csr_rdata     (csr_rdata[2]),
    .bist_start    (partition_bist_start[2]),
    .bist_done     (partition_done[2]),
    .bist_fail     (partition_fail[2*LANES +: LANES]),
    .test_mode     (test_mode_any),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:32]),
    .scan_out      (scan_out[43:32])
  );

  spc_parser u_parser3 (
    .clk           (clk),
    .rst_n         (partition_rst_n[3]),
    .s_axis_tdata  (s3_axis_tdata),
    .s_axis_tkeep  (s3_axis_tkeep),
    .s_axis_tlast  (s3_axis_tlast),
    .s_axis_tvalid (s3_axis_tvalid),
    .s_axis_tready (s3_axis_tready),
    .desc_data     (desc_data[3]),
    .desc_valid    (desc_valid[3]),
    .desc_ready    (desc_ready[3]),
    .csr_req       (csr_req[3]),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack[3]),
    .csr_rdata     (csr_rdata[3]),
    .bist_start    (partition_bist_start[3]),
    .bist_done     (partition_done[3]),
    .bist_fail     (partition_fail[3*LANES +: LANES]),
    .test_mode     (test_mode_any),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:44]),
    .scan_out      (scan_out[55:44])
  );

  // ==========================================================================
  // Descriptor intake
  // ==========================================================================

  logic        table_valid;
  logic        table_issue;
  logic        table_lookup;
  logic [63:0] table_key;
  logic [23:0] table_from_tag;
  logic [23:0] table_to_tag;
  logic        table_has_to_tag;
  logic [31:0] table_cseq_number;
  logic [3:0]  table_cseq_method;
  logic [3:0]  table_request_method;
  logic [9:0]  table_status_code;
  logic        table_is_response;
  logic [31:0] table_c_addr;
  logic        table_c_present;
  logic [15:0] table_m_port;
  logic        table_m_present;
  logic        table_sdp;
  logic [1:0]  table_stream;
  logic        table_bank_a;
  logic [7:0]  table_row_a;
  logic        table_bank_b;
  logic [7:0]  table_row_b;
  logic        sweeping;

  spc_intake u_intake (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .port_data           (desc_data),
    .port_valid          (desc_valid),
    .port_ready          (desc_ready),
    .table_sweeping      (sweeping),
    .table_issue         (table_issue),
    .desc_valid          (table_valid),
    .desc_lookup         (table_lookup),
    .desc_key            (table_key),
    .desc_from_tag       (table_from_tag),
    .desc_to_tag         (table_to_tag),
    .desc_has_to_tag     (table_has_to_tag),
    .desc_cseq_number    (table_cseq_number),
    .desc_cseq_method    (table_cseq_method),
    .desc_request_method (table_request_method),
    .desc_status_code    (table_status_code),
    .desc_is_response    (table_is_response),
    .desc_c_addr         (table_c_addr),
    .desc_c_present      (table_c_present),
    .desc_m_port         (table_m_port),
    .desc_m_present      (table_m_present),
    .desc_sdp            (table_sdp),
    .desc_stream         (table_stream),
    .desc_bank_a         (table_bank_a),
    .desc_row_a          (table_row_a),
    .desc_bank_b         (table_bank_b),
    .desc_row_b          (table_row_b)
  );

  // ==========================================================================
  // Dialog table and banks
  // ==========================================================================

  logic [6:0]        queue_level;
  logic              record_valid;
  logic [255:0]      record_data;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][255:0] bank_wdata;
  logic [3:0][255:0] bank_rdata;
  logic              event_lookup;
  logic              event_hit;
  logic              event_insert;
  logic              event_close;
  logic              event_evict;
  logic              event_miss;
  logic              event_ignore;
  logic              event_export;

  spc_dialog_table u_dialog_table (
    .clk                 (clk),
    .rst_n               (func_rst_n),
    .desc_valid          (table_valid),
    .desc_issue          (table_issue),
    .desc_lookup         (table_lookup),
    .desc_key            (table_key),
    .desc_from_tag       (table_from_tag),
    .desc_to_tag         (table_to_tag),
    .desc_has_to_tag     (table_has_to_tag),
    .desc_cseq_number    (table_cseq_number),
    .desc_cseq_method    (table_cseq_method),
    .desc_request_method (table_request_method),
    .desc_status_code    (table_status_code),
    .desc_is_response    (table_is_response),
    .desc_c_addr         (table_c_addr),
    .desc_c_present      (table_c_present),
    .desc_m_port         (table_m_port),
    .desc_m_present      (table_m_present),
    .desc_sdp            (table_sdp),
    .desc_stream         (table_stream),
    .desc_bank_a         (table_bank_a),
    .desc_row_a          (table_row_a),
    .desc_bank_b         (table_bank_b),
    .desc_row_b          (table_row_b),
    .sweeping            (sweeping),
    .queue_level         (queue_level),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata),
    .event_lookup        (event_lookup),
    .event_hit           (event_hit),
    .event_insert        (event_insert),
    .event_close         (event_close),
    .event_evict         (event_evict),
    .event_miss          (event_miss),
    .event_ignore        (event_ignore)
  );

  logic         bist_bank_ce;
  logic         bist_bank_we;
  logic [7:0]   bist_bank_addr;
  logic [255:0] bist_bank_wdata;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    spc_sram_256x256 u_bank (
      .clk         (clk),
      .test_mode   (test_mode_any),
      .bist_select (bist_hold),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b]),
      .bist_ce     (bist_bank_ce),
      .bist_we     (bist_bank_we),
      .bist_addr   (bist_bank_addr),
      .bist_wdata  (bist_bank_wdata)
    );
  end

  // ==========================================================================
  // Export
  // ==========================================================================

  logic         queue_ce;
  logic         queue_we;
  logic [5:0]   queue_addr;
  logic [255:0] queue_wdata;
  logic [255:0] queue_rdata;
  logic         bist_queue_ce;
  logic         bist_queue_we;
  logic [5:0]   bist_queue_addr;
  logic [255:0] bist_queue_wdata;

  spc_export u_export (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .queue_level   (queue_level),
    .record_sent   (event_export),
    .queue_ce      (queue_ce),
    .queue_we      (queue_we),
    .queue_addr    (queue_addr),
    .queue_wdata   (queue_wdata),
    .queue_rdata   (queue_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  spc_sram_64x256 u_queue (
    .clk         (clk),
    .test_mode   (test_mode_any),
    .bist_select (bist_hold),
    .ce          (queue_ce),
    .we          (queue_we),
    .addr        (queue_addr),
    .wdata       (queue_wdata),
    .rdata       (queue_rdata),
    .bist_ce     (bist_queue_ce),
    .bist_we     (bist_queue_we),
    .bist_addr   (bist_queue_addr),
    .bist_wdata  (bist_queue_wdata)
  );

  // ==========================================================================
  // Register relay and top registers
  // ==========================================================================

  spc_reg_relay u_reg_relay (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (func_rst_n),
    .serve_enable (~sweeping),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata)
  );

  spc_top_regs u_top_regs (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .csr_req      (csr_req[4]),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack[4]),
    .csr_rdata    (csr_rdata[4]),
    .event_lookup (event_lookup),
    .event_hit    (event_hit),
    .event_insert (event_insert),
    .event_close  (event_close),
    .event_evict  (event_evict),
    .event_miss   (event_miss),
    .event_ignore (event_ignore),
    .event_export (event_export),
    .queue_level  (queue_level)
  );

  // ==========================================================================
  // TAP and BIST
  // ==========================================================================

  logic        bist_request;
  logic [63:0] bist_status;
  logic        tap_segment_out;

  spc_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode_pin (test_mode),
    .scan_en       (scan_en),
    .segment_in    (scan_in[7]),
    .segment_out   (tap_segment_out),
    .bist_status   (bist_status),
    .scan_selected (scan_selected),
    .bist_request  (bist_request)
  );

  spc_bist_seq #(
    .LANES (LANES)
  ) u_bist_seq (
    .clk            (clk),
    .rst_n          (reset_held_n),
    .tck            (tck),
    .bist_request   (bist_request),
    .bist_status    (bist_status),
    .bist_start     (bist_start),
    .bist_hold      (bist_hold),
    .partition_done (partition_done),
    .partition_fail (partition_fail),
    .bank_ce        (bist_bank_ce),
    .bank_we        (bist_bank_we),
    .bank_addr      (bist_bank_addr),
    .bank_wdata     (bist_bank_wdata),
    .bank_rdata     (bank_rdata),
    .queue_ce       (bist_queue_ce),
    .queue_we       (bist_queue_we),
    .queue_addr     (bist_queue_addr),
    .queue_wdata    (bist_queue_wdata),
    .queue_rdata    (queue_rdata)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The TAP segment leads chain 7 only under the test_mode pin. The netlist
  // scan script continues chain 7 from chain7_head and inserts the top
  // chains, whose outputs are tied low here.
  (* keep *) logic chain7_head;

  assign chain7_head    = test_mode ? tap_segment_out : scan_in[7];
  assign scan_out[7:0]  = 8'd0;

endmodule

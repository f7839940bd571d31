// ============================================================================
// spc_parser.sv
// SIP parser partition
// ============================================================================

module spc_parser #(
  parameter int LANES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [63:0]      s_axis_tdata,
  input  logic [7:0]       s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  output logic [255:0]     desc_data,
  output logic             desc_valid,
  input  logic             desc_ready,

  input  logic             csr_req,
  input  logic             csr_we,
  input  logic [8:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  input  logic             bist_start,
  output logic             bist_done,
  output logic [LANES-1:0] bist_fail,

  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [11:0]      scan_in,
  output logic [11:0]      scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // Chains are stitched on the netlist
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic                    bist_busy;
  logic                    bist_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic [63:0]             bist_wdata;
  logic [LANES*64-1:0]     bist_rdata;

  spc_mbist #(
    .ADDR_BITS (8),
    .WIDTH     (64),
    .MEMS      (LANES)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata)
  );

  // BIST holds the functional logic in reset for the whole run. The reset
  // is taken from a flop because it fans out to every lane.
  logic function_rst_n;

  always_ff @(posedge clk) begin
    function_rst_n <= rst_n & ~bist_start & ~bist_busy;
  end

  // --------------------------------------------------------------------------
  // Writer
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        lane_enable;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_parse_idle;
  logic [LANES-1:0]        lane_owned;
  logic [LANES-1:0]        write_lane;
  logic [7:0]              write_address;
  logic [63:0]             write_data;
  logic [LANES-1:0]        finish_lane;
  logic                    finish_valid;
  logic [LANE_BITS-1:0]    finish_index;
  logic [11:0]             finish_bytes;
  logic                    finish_truncated;
  logic [9:0]              finish_beats;
  logic [3:0]              count_bytes;
  logic                    count_truncated;

  spc_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk              (clk),
    .rst_n            (function_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .lane_enable      (lane_enable),
    .lane_idle        (lane_idle),
    .lane_parse_idle  (lane_parse_idle),
    .lane_owned       (lane_owned),
    .write_lane       (write_lane),
    .write_address    (write_address),
    .write_data       (write_data),
    .finish_lane      (finish_lane),
    .finish_valid     (finish_valid),
    .finish_index     (finish_index),
    .finish_bytes     (finish_bytes),
    .finish_truncated (finish_truncated),
    .finish_beats     (finish_beats),
    .count_bytes      (count_bytes),
    .count_truncated  (count_truncated)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][255:0] results;
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0]        result_release;
  logic [LANES-1:0]        lane_parsing;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    spc_lane u_lane (
      .clk              (clk),
      .rst_n            (function_rst_n),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .write_enable     (write_lane[l]),
      .write_address    (write_address),
      .write_data       (write_data),
      .finish           (finish_lane[l]),
      .finish_bytes     (finish_bytes),
      .finish_truncated (finish_truncated),
      .finish_beats     (finish_beats),
      .idle             (lane_idle[l]),
      .parse_idle       (lane_parse_idle[l]),
      .busy             (lane_parsing[l]),
      .result           (results[l]),
      .result_valid     (result_valid[l]),
      .result_release   (result_release[l]),
      .bist_select      (bist_busy),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_wdata       (bist_wdata),
      .bist_rdata       (bist_rdata[l*64 +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Merger
  // --------------------------------------------------------------------------

  logic count_invalid;

  spc_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk            (clk),
    .rst_n          (function_rst_n),
    .push           (finish_valid),
    .push_lane      (finish_index),
    .results        (results),
    .result_valid   (result_valid),
    .result_release (result_release),
    .desc_data      (desc_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .count_invalid  (count_invalid)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  spc_parser_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (function_rst_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .count_message   (finish_valid),
    .count_bytes     (count_bytes),
    .count_truncated (count_truncated),
    .count_invalid   (count_invalid),
    .lane_busy       (lane_owned | lane_parsing),
    .lane_enable     (lane_enable)
  );

endmodule

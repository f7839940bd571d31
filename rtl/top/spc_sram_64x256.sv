// ============================================================================
// spc_sram_64x256.sv
// Export queue macro with its BIST multiplexer
// ============================================================================

module spc_sram_64x256 (
  input  logic                clk,
  input  logic                test_mode,
  input  logic                bist_select,

  // functional port
  input  logic                ce,
  input  logic                we,
  input  logic [5:0]          addr,
  input  logic [255:0]        wdata,
  output logic [255:0]        rdata,

  // BIST port
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [5:0]          bist_addr,
  input  logic [255:0]        bist_wdata
);

  // The select is registered apart from the BIST sequencer, because it
  // steers every macro input. The controllers start one cycle after it.
  logic select_held;
  logic use_bist;

  always_ff @(posedge clk) begin
    select_held <= bist_select;
  end

  // Deselected in test mode, where scan tests the functional inputs
  assign use_bist = select_held & ~test_mode;

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (use_bist ? bist_addr  : addr),
    .we_in   (use_bist ? bist_we    : we),
    .wd_in   (use_bist ? bist_wdata : wdata),
    .clk     (clk),
    .ce_in   (use_bist ? bist_ce    : ce)
  );

endmodule

// ============================================================================
// spc_sram_256x64.sv
// Lane buffer macro with BIST multiplexer
// ============================================================================

module spc_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Scan capture must see the functional path, so test mode deselects BIST
  logic use_bist;

  assign use_bist = bist_select & ~test_mode;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (use_bist ? bist_addr  : addr),
    .we_in   (use_bist ? bist_we    : we),
    .wd_in   (use_bist ? bist_wdata : wdata),
    .clk     (clk),
    .ce_in   (use_bist ? bist_ce    : ce)
  );

endmodule

// ============================================================================
// fakeram7_256x256.sv
// Plain-overwrite model of the dialog bank macro
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0]       rd_out,
  input  logic [7:0]         addr_in,
  input  logic               we_in,
  input  logic [255:0]       wd_in,
  input  logic               clk,
  input  logic               ce_in
);

  logic [255:0] mem [256];

  // a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule

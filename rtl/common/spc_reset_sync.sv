// ============================================================================
// spc_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module spc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    held <= meta;
  end

  // Scan controls the reset directly from the pin, so the synchronizer is
  // bypassed in test mode
  assign rst_sync_n = test_mode ? rst_pin_n : held;

endmodule

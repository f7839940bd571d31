// ============================================================================
// spc_keep_flop.sv
// One flop that synthesis keeps apart from flops with the same input
// ============================================================================
// Synthesis merges flops that share their input. Each instance of this module
// is kept as a hierarchy level until gate mapping is done, so that each
// instance stays a flop of its own and can be placed beside its load. The
// synthesis script flattens the kept levels after mapping.

(* keep_hierarchy *)
module spc_keep_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule

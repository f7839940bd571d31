// ============================================================================
// spc_decimal_step.sv
// Saturating value * 10 + digit
// ============================================================================

module spc_decimal_step #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] value,
  input  logic [3:0]       digit,
  output logic [WIDTH-1:0] result,
  output logic             overflow
);

  localparam int FULL = WIDTH + 4;

  logic [FULL-1:0] eight;
  logic [FULL-1:0] two;
  logic [FULL-1:0] units;
  logic [FULL-1:0] sum;
  logic [FULL-1:0] carry;
  logic [FULL-1:0] product;

  assign eight = FULL'(value) << 3;
  assign two   = FULL'(value) << 1;
  assign units = FULL'(digit);

  // One carry-save stage, so the recurrence holds a single carry chain
  assign sum     = eight ^ two ^ units;
  assign carry   = ((eight & two) | (eight & units) | (two & units)) << 1;
  assign product = sum + carry;

  assign overflow = |product[FULL-1:WIDTH];
  assign result   = overflow ? '1 : product[WIDTH-1:0];

endmodule

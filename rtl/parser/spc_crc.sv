// ============================================================================
// spc_crc.sv
// Byte-serial CRC register, MSB first
// ============================================================================

module spc_crc #(
  parameter int               WIDTH      = 32,
  parameter logic [WIDTH-1:0] POLYNOMIAL = 32'h04C11DB7
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             update,
  input  logic [7:0]       data,
  output logic [WIDTH-1:0] crc
);

  function automatic logic [WIDTH-1:0] next_crc(logic [WIDTH-1:0] value, logic [7:0] byte_in);
    logic [WIDTH-1:0] shifted;

    shifted = value ^ {byte_in, {(WIDTH - 8){1'b0}}};

    for (int i = 0; i < 8; i++) begin
      shifted = {shifted[WIDTH-2:0], 1'b0} ^ (shifted[WIDTH-1] ? POLYNOMIAL : '0);
    end

    return shifted;
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      crc <= '1;
    end else if (update) begin
      crc <= next_crc(crc, data);
    end
  end

endmodule

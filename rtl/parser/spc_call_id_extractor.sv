// ============================================================================
// spc_call_id_extractor.sv
// Call-ID value hash
// ============================================================================

module spc_call_id_extractor (
  input  logic        clk,
  input  logic        start,
  input  logic [7:0]  data,
  input  logic        char,
  output logic [63:0] call_id_hash,
  output logic        has_call_id
);

  logic [63:0] crc;

  spc_crc #(
    .WIDTH      (64),
    .POLYNOMIAL (64'h42F0E1EBA9EA3693)
  ) u_crc (
    .clk    (clk),
    .clear  (start),
    .update (char),
    .data   (data),
    .crc    (crc)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      has_call_id <= 1'b0;
    end else if (char) begin
      has_call_id <= 1'b1;
    end
  end

  assign call_id_hash = has_call_id ? crc : '0;

endmodule

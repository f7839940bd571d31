// ============================================================================
// spc_cseq_extractor.sv
// CSeq number and method
// ============================================================================

module spc_cseq_extractor (
  input  logic        clk,
  input  logic        start,
  input  logic [7:0]  data,
  input  logic        char,
  input  logic        eol,

  output logic        method_first,
  output logic        method_feed,
  input  logic [3:0]  method_code,

  output logic [31:0] cseq_number,
  output logic [3:0]  cseq_method,
  output logic        has_cseq
);

  typedef enum logic [2:0] {
    NUMBER_FIRST,
    NUMBER,
    SPACE,
    METHOD,
    DONE
  } phase_t;

  phase_t      phase;
  logic [31:0] number;
  logic [3:0]  method;

  logic        is_digit;
  logic        is_space;
  logic [31:0] number_next;

  assign is_digit = (data >= "0") & (data <= "9");
  assign is_space = (data == " ") | (data == 8'h09);

  spc_decimal_step #(
    .WIDTH (32)
  ) u_step (
    .value    (number),
    .digit    (data[3:0]),
    .result   (number_next),
    .overflow ()
  );

  assign method_first = (phase == SPACE);
  assign method_feed  = char & ((phase == SPACE) | (phase == METHOD)) & ~is_space;

  always_ff @(posedge clk) begin
    if (start) begin
      phase    <= NUMBER_FIRST;
      number   <= '0;
      has_cseq <= 1'b0;
    end else if (char) begin
      case (phase)
        NUMBER_FIRST, NUMBER: begin
          if (is_digit) begin
            phase  <= NUMBER;
            number <= number_next;
          end else if (is_space && (phase == NUMBER)) begin
            phase <= SPACE;
          end else begin
            phase <= DONE;
          end
        end

        SPACE: begin
          if (!is_space) begin
            phase <= METHOD;
          end
        end

        METHOD: begin
          if (is_space) begin
            phase    <= DONE;
            has_cseq <= 1'b1;
            method   <= method_code;
          end
        end

        default: begin
        end
      endcase
    end else if (eol) begin
      if (phase == METHOD) begin
        has_cseq <= 1'b1;
        method   <= method_code;
      end

      phase <= DONE;
    end
  end

  assign cseq_number = has_cseq ? number : '0;
  assign cseq_method = has_cseq ? method : '0;

endmodule

// ============================================================================
// spc_tap.sv
// IEEE 1149.1 test access port
// ============================================================================

module spc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan segment of chain 7
  input  logic        test_mode_pin,
  input  logic        scan_en,
  input  logic        segment_in,
  output logic        segment_out,

  input  logic [63:0] bist_status,
  output logic        scan_selected,
  output logic        bist_request
);

  localparam logic [3:0] EXIT2_DR   = 4'h0;
  localparam logic [3:0] EXIT1_DR   = 4'h1;
  localparam logic [3:0] SHIFT_DR   = 4'h2;
  localparam logic [3:0] PAUSE_DR   = 4'h3;
  localparam logic [3:0] SELECT_IR  = 4'h4;
  localparam logic [3:0] UPDATE_DR  = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR  = 4'h7;
  localparam logic [3:0] EXIT2_IR   = 4'h8;
  localparam logic [3:0] EXIT1_IR   = 4'h9;
  localparam logic [3:0] SHIFT_IR   = 4'ha;
  localparam logic [3:0] PAUSE_IR   = 4'hb;
  localparam logic [3:0] IDLE       = 4'hc;
  localparam logic [3:0] UPDATE_IR  = 4'hd;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] RESET      = 4'hf;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_SCAN        = 4'b0010;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h15350001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [63:0] dr;
  logic [63:0] dr_capture;
  logic [63:0] dr_shifted;
  logic        select_idcode;
  logic        select_status;
  logic        select_bypass;
  logic        segment_shift;
  logic        scan_held;
  logic        run_held;

  // The segment shifts only under the test_mode pin, so the instruction
  // register keeps SCAN while the other chains shift in TAP test mode.
  assign segment_shift = scan_en & test_mode_pin;
  assign segment_out   = dr[63];

  // ==========================================================================
  // State machine
  // ==========================================================================

  always_comb begin
    case (state)
      RESET:      state_next = tms ? RESET      : IDLE;
      IDLE:       state_next = tms ? SELECT_DR  : IDLE;
      SELECT_DR:  state_next = tms ? SELECT_IR  : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR   : SHIFT_DR;
      SHIFT_DR:   state_next = tms ? EXIT1_DR   : SHIFT_DR;
      EXIT1_DR:   state_next = tms ? UPDATE_DR  : PAUSE_DR;
      PAUSE_DR:   state_next = tms ? EXIT2_DR   : PAUSE_DR;
      EXIT2_DR:   state_next = tms ? UPDATE_DR  : SHIFT_DR;
      UPDATE_DR:  state_next = tms ? SELECT_DR  : IDLE;
      SELECT_IR:  state_next = tms ? RESET      : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR   : SHIFT_IR;
      SHIFT_IR:   state_next = tms ? EXIT1_IR   : SHIFT_IR;
      EXIT1_IR:   state_next = tms ? UPDATE_IR  : PAUSE_IR;
      PAUSE_IR:   state_next = tms ? EXIT2_IR   : PAUSE_IR;
      EXIT2_IR:   state_next = tms ? UPDATE_IR  : SHIFT_IR;
      UPDATE_IR:  state_next = tms ? SELECT_DR  : IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else if (segment_shift) begin
      state <= {state[2:0], tdo};
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck) begin
    if (segment_shift) begin
      ir_shift <= {ir_shift[2:0], run_held};
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update and tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir  <= IR_IDCODE;
      tdo <= 1'b0;
    end else if (segment_shift) begin
      ir  <= {ir[2:0], segment_in};
      tdo <= ir[3];
    end else begin
      if (state == RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end

      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Requests leaving the TAP
  // ==========================================================================

  // The decodes are registered so that an instruction update cannot glitch
  // test mode or the BIST request. The flops clear asynchronously, so both
  // requests fall at once with trst_n, even with tck stopped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_held <= 1'b0;
      run_held  <= 1'b0;
    end else if (segment_shift) begin
      scan_held <= state[3];
      run_held  <= scan_held;
    end else begin
      scan_held <= (ir == IR_SCAN);
      run_held  <= (ir == IR_BIST_RUN);
    end
  end

  assign scan_selected = scan_held;
  assign bist_request  = run_held;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_status = (ir == IR_BIST_STATUS);
  assign select_bypass = ~select_idcode & ~select_status;

  // ==========================================================================
  // Data registers, one shifter for IDCODE, BIST status and bypass
  // ==========================================================================

  always_comb begin
    if (select_status) begin
      dr_capture = bist_status;
    end else if (select_idcode) begin
      dr_capture = {32'd0, IDCODE_VALUE};
    end else begin
      dr_capture = 64'd0;
    end
  end

  // tdi enters at the top bit of the selected register
  assign dr_shifted = {tdi,
                       dr[63:33],
                       select_idcode ? tdi : dr[32],
                       dr[31:2],
                       select_bypass ? tdi : dr[1]};

  always_ff @(posedge tck) begin
    if (segment_shift) begin
      dr <= {dr[62:0], ir_shift[3]};
    end else if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

endmodule

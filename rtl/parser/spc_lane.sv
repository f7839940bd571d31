// ============================================================================
// spc_lane.sv
// Lane buffer, byte serializer and parse pipeline
// ============================================================================

module spc_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,

  input  logic         finish,
  input  logic [11:0]  finish_bytes,
  input  logic         finish_truncated,
  input  logic [9:0]   finish_beats,
  output logic         idle,
  output logic         parse_idle,
  output logic         busy,

  output logic [255:0] result,
  output logic         result_valid,
  input  logic         result_release,

  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [63:0]  bist_rdata
);

  // --------------------------------------------------------------------------
  // Lane control
  // --------------------------------------------------------------------------

  logic launch;
  logic active;
  logic waiting;
  logic pending;
  logic capture;
  logic parse_last;
  logic go;

  // A message written while the lane still parses or holds a result waits
  // in the buffer and starts once the parse units are free
  assign go = (finish | pending) & ~active & ~waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch       <= 1'b0;
      active       <= 1'b0;
      waiting      <= 1'b0;
      pending      <= 1'b0;
      capture      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      launch  <= go;
      capture <= waiting & ~result_valid;

      if (go) begin
        pending <= 1'b0;
      end else if (finish) begin
        pending <= 1'b1;
      end

      if (go) begin
        active <= 1'b1;
      end else if (active && !launch && parse_last) begin
        active <= 1'b0;
      end

      if (active && !launch && parse_last) begin
        waiting <= 1'b1;
      end else if (waiting && !result_valid) begin
        waiting <= 1'b0;
      end

      if (capture) begin
        result_valid <= 1'b1;
      end else if (result_release) begin
        result_valid <= 1'b0;
      end
    end
  end

  // The parsing units initialize only on start, so they are started while
  // the lane is in reset too, with their clock running
  logic clearing;
  logic clear;

  always_ff @(posedge clk) begin
    clearing <= ~rst_n;
  end

  assign clear = launch | clearing;

  logic drained;

  assign idle       = (~active | drained) & ~pending;
  assign parse_idle = ~active & ~waiting;
  assign busy       = active | waiting | pending | capture | result_valid;

  // Message size from the writer
  logic [11:0] message_bytes;
  logic        message_truncated;
  logic [9:0]  message_beats;

  always_ff @(posedge clk) begin
    if (finish) begin
      message_bytes     <= finish_bytes;
      message_truncated <= finish_truncated;
      message_beats     <= finish_beats;
    end
  end

  // Size fields of the message being parsed, since the next one may arrive
  // before the result is captured
  logic       parse_truncated;
  logic [9:0] parse_beats;

  // Clock gates
  logic parse_clk;
  logic result_clk;

  spc_clock_gate u_parse_gate (
    .clk       (clk),
    .enable    (active | clearing),
    .scan_en   (scan_en),
    .gated_clk (parse_clk)
  );

  spc_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // --------------------------------------------------------------------------
  // Lane buffer
  // --------------------------------------------------------------------------
  // The buffer is read in every parse cycle, so the word after the current one
  // is always on read_data and the serializer can cross a word in any cycle.

  logic        move;
  logic        word_first;
  logic        byte_valid;
  logic [7:0]  next_address;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  // Serializer registers are stale in the launch cycle, so word 0 is read
  // from the control flop alone
  assign read_enable  = launch | (active & (word_first | byte_valid));
  assign read_address = launch ? 8'd0 : (move ? next_address + 8'd1 : next_address);

  spc_sram_256x64 u_buffer (
    .clk         (clk),
    .test_mode   (test_mode),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .ce          (write_enable | read_enable),
    .we          (write_enable),
    .addr        (write_enable ? write_address : read_address),
    .wdata       (write_data),
    .rdata       (read_data)
  );

  assign bist_rdata = read_data;

  // --------------------------------------------------------------------------
  // Byte serializer
  // --------------------------------------------------------------------------
  // One byte leaves per cycle. While the tokenizer ignores a line, the
  // serializer jumps to the next LF in the current word, or to the next word.

  localparam logic [7:0] LF = 8'h0A;

  logic [63:0] word;
  logic [2:0]  position;
  logic [11:0] remaining;
  logic        byte_end;

  logic        skip_line;
  logic        skip_rest;
  logic [3:0]  word_left;
  logic [7:1]  line_feed;
  logic        jump_found;
  logic [3:0]  jump;
  logic [3:0]  advance;
  logic        final_byte;

  assign word_left  = 4'd8 - {1'b0, position};
  assign final_byte = (remaining == 12'd1) | skip_rest;

  // The buffer can take the next message once the word with the last byte
  // is loaded, because no later read is needed
  assign drained = active & ~launch & ~word_first & (~byte_valid | skip_rest | (remaining <= 12'(word_left)));

  for (genvar o = 1; o < 8; o++) begin : g_line_feed
    assign line_feed[o] = (word[8*o +: 8] == LF) & (4'(o) < word_left) & (12'(o) < remaining);
  end

  always_comb begin
    jump = 4'd0;

    for (int o = 7; o >= 1; o--) begin
      if (line_feed[o]) begin
        jump = 4'(o);
      end
    end
  end

  assign jump_found = |line_feed;

  always_comb begin
    if (skip_line && jump_found) begin
      advance = jump;
    end else if (skip_line && (remaining > 12'(word_left))) begin
      advance = word_left;
    end else begin
      advance = 4'd1;
    end
  end

  assign move = byte_valid & ~final_byte & (advance == word_left);

  always_ff @(posedge parse_clk) begin
    if (launch) begin
      remaining       <= message_bytes;
      parse_truncated <= message_truncated;
      parse_beats     <= message_beats;
      position        <= '0;
      next_address    <= 8'd1;
      word_first      <= 1'b1;
      byte_valid      <= 1'b0;
      byte_end        <= 1'b0;
    end else if (word_first) begin
      word       <= read_data;
      word_first <= 1'b0;
      byte_valid <= (remaining != 12'd0);
      byte_end   <= (remaining == 12'd0);
    end else if (byte_valid) begin
      if (final_byte) begin
        byte_valid <= 1'b0;
        byte_end   <= 1'b1;
      end else if (move) begin
        remaining    <= remaining - 12'(advance);
        position     <= '0;
        next_address <= next_address + 8'd1;
        word         <= read_data;
      end else begin
        remaining <= remaining - 12'(advance);
        position  <= position + advance[2:0];
        word      <= word >> {advance[2:0], 3'd0};
      end
    end else begin
      byte_end <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Tokenizer
  // --------------------------------------------------------------------------

  logic       body_done;
  logic [7:0] data;
  logic       char;
  logic       eol;
  logic       value_call_id;
  logic       value_from;
  logic       value_to;
  logic       value_via;
  logic       value_cseq;
  logic       value_content_type;
  logic       body_line;

  logic       start_first;
  logic       start_feed;
  logic       cseq_first;
  logic       cseq_feed;
  logic [3:0] method_code;

  logic       start_valid;
  logic       is_response;
  logic [9:0] status_code;
  logic [3:0] request_method;

  spc_tokenizer u_tokenizer (
    .clk                (parse_clk),
    .start              (clear),
    .in_valid           (byte_valid),
    .in_byte            (word[7:0]),
    .in_end             (byte_end),
    .body_done          (body_done),
    .skip_line          (skip_line),
    .skip_rest          (skip_rest),
    .data               (data),
    .char               (char),
    .eol                (eol),
    .last               (parse_last),
    .value_call_id      (value_call_id),
    .value_from         (value_from),
    .value_to           (value_to),
    .value_via          (value_via),
    .value_cseq         (value_cseq),
    .value_content_type (value_content_type),
    .body_line          (body_line),
    .method_first       (start_first),
    .method_feed        (start_feed),
    .method_code        (method_code),
    .start_valid        (start_valid),
    .is_response        (is_response),
    .status_code        (status_code),
    .request_method     (request_method)
  );

  // Shared by the start line and the CSeq line, which never overlap
  spc_method_code u_method (
    .clk   (parse_clk),
    .start (clear),
    .first (start_feed ? start_first : cseq_first),
    .feed  (start_feed | cseq_feed),
    .data  (data),
    .code  (method_code)
  );

  // --------------------------------------------------------------------------
  // Extractors
  // --------------------------------------------------------------------------

  logic [63:0] call_id_hash;
  logic        has_call_id;

  spc_call_id_extractor u_call_id (
    .clk          (parse_clk),
    .start        (clear),
    .data         (data),
    .char         (char & value_call_id),
    .call_id_hash (call_id_hash),
    .has_call_id  (has_call_id)
  );

  logic [23:0] from_tag_hash;
  logic        has_from_tag;
  logic [23:0] to_tag_hash;
  logic        has_to_tag;
  logic [23:0] via_branch_hash;
  logic        has_via_branch;

  spc_tag_extractor #(
    .NAME             (48'("tag")),
    .NAME_SIZE        (3),
    .FIRST_VALUE_ONLY (1'b0)
  ) u_from_tag (
    .clk       (parse_clk),
    .start     (clear),
    .data      (data),
    .char      (char & value_from),
    .eol       (eol & value_from),
    .hash      (from_tag_hash),
    .has_value (has_from_tag)
  );

  spc_tag_extractor #(
    .NAME             (48'("tag")),
    .NAME_SIZE        (3),
    .FIRST_VALUE_ONLY (1'b0)
  ) u_to_tag (
    .clk       (parse_clk),
    .start     (clear),
    .data      (data),
    .char      (char & value_to),
    .eol       (eol & value_to),
    .hash      (to_tag_hash),
    .has_value (has_to_tag)
  );

  spc_tag_extractor #(
    .NAME             (48'("branch")),
    .NAME_SIZE        (6),
    .FIRST_VALUE_ONLY (1'b1)
  ) u_via_branch (
    .clk       (parse_clk),
    .start     (clear),
    .data      (data),
    .char      (char & value_via),
    .eol       (eol & value_via),
    .hash      (via_branch_hash),
    .has_value (has_via_branch)
  );

  logic [31:0] cseq_number;
  logic [3:0]  cseq_method;
  logic        has_cseq;

  spc_cseq_extractor u_cseq (
    .clk          (parse_clk),
    .start        (clear),
    .data         (data),
    .char         (char & value_cseq),
    .eol          (eol & value_cseq),
    .method_first (cseq_first),
    .method_feed  (cseq_feed),
    .method_code  (method_code),
    .cseq_number  (cseq_number),
    .cseq_method  (cseq_method),
    .has_cseq     (has_cseq)
  );

  logic        sdp;
  logic [31:0] c_addr;
  logic        c_ipv6;
  logic        c_present;
  logic [15:0] m_port;
  logic        m_present;

  spc_sdp_parser u_sdp (
    .clk       (parse_clk),
    .start     (clear),
    .data      (data),
    .type_char (char & value_content_type),
    .type_eol  (eol & value_content_type),
    .body_char (char & body_line),
    .body_eol  (eol & body_line),
    .sdp       (sdp),
    .c_addr    (c_addr),
    .c_ipv6    (c_ipv6),
    .c_present (c_present),
    .m_port    (m_port),
    .m_present (m_present),
    .body_done (body_done)
  );

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  always_ff @(posedge result_clk) begin
    result <= {
      parse_beats,
      sdp,
      parse_truncated,
      has_via_branch,
      has_cseq,
      has_to_tag,
      has_from_tag,
      has_call_id,
      m_present,
      c_present,
      c_ipv6,
      m_port,
      c_addr,
      start_valid,
      is_response,
      status_code,
      request_method,
      cseq_method,
      cseq_number,
      via_branch_hash,
      to_tag_hash,
      from_tag_hash,
      call_id_hash
    };
  end

endmodule

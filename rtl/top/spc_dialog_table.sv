// ============================================================================
// spc_dialog_table.sv
// Two-choice dialog table over four banks
// ============================================================================

module spc_dialog_table (
  input  logic                 clk,
  input  logic                 rst_n,

  // central register of the intake
  input  logic                 desc_valid,
  output logic                 desc_issue,
  input  logic                 desc_lookup,
  input  logic [63:0]          desc_key,
  input  logic [23:0]          desc_from_tag,
  input  logic [23:0]          desc_to_tag,
  input  logic                 desc_has_to_tag,
  input  logic [31:0]          desc_cseq_number,
  input  logic [3:0]           desc_cseq_method,
  input  logic [3:0]           desc_request_method,
  input  logic [9:0]           desc_status_code,
  input  logic                 desc_is_response,
  input  logic [31:0]          desc_c_addr,
  input  logic                 desc_c_present,
  input  logic [15:0]          desc_m_port,
  input  logic                 desc_m_present,
  input  logic                 desc_sdp,
  input  logic [1:0]           desc_stream,
  input  logic                 desc_bank_a,
  input  logic [7:0]           desc_row_a,
  input  logic                 desc_bank_b,
  input  logic [7:0]           desc_row_b,

  output logic                 sweeping,

  // export queue
  input  logic [6:0]           queue_level,
  output logic                 record_valid,
  output logic [255:0]         record_data,

  // banks 0 and 1 form half A, banks 2 and 3 half B
  output logic [3:0]           bank_ce,
  output logic [3:0]           bank_we,
  output logic [3:0][7:0]      bank_addr,
  output logic [3:0][255:0]    bank_wdata,
  input  logic [3:0][255:0]    bank_rdata,

  // counter events, one cycle each
  output logic                 event_lookup,
  output logic                 event_hit,
  output logic                 event_insert,
  output logic                 event_close,
  output logic                 event_evict,
  output logic                 event_miss,
  output logic                 event_ignore
);

  localparam logic [3:0] METHOD_INVITE = 4'd1;
  localparam logic [3:0] METHOD_BYE    = 4'd3;
  localparam int         QUEUE_DEPTH   = 64;

  // ==========================================================================
  // Age stamps
  // ==========================================================================

  // A stamp has 21 bits: last_seen above the nine signature bits that the
  // row's place implies (8:0 in half A, 24:16 in half B). Its bit 20 clear,
  // it holds s of the latest hit or insert. The scrub then moves it to steps
  // of 2^(6 + 3c) lookups (c in bits 19:17), so an age keeps at least 13
  // significant bits, and holds it at 2^43 lookups in the last scale.

  function automatic logic [20:0] stamp_of(input logic [255:0] row, input logic half_b);
    return {row[251:240], half_b ? row[24:16] : row[8:0]};
  endfunction

  function automatic logic [255:0] with_stamp(input logic [255:0] row, input logic half_b,
                                              input logic [20:0] stamp);
    logic [255:0] word;

    word            = row;
    word[251:240]   = stamp[20:9];
    if (half_b)
      word[24:16]   = stamp[8:0];
    else
      word[8:0]     = stamp[8:0];
    return word;
  endfunction

  // sequence number in the stamp's steps
  function automatic logic [19:0] scaled(input logic [43:0] count, input logic [20:0] stamp);
    if (!stamp[20])
      return count[19:0];
    case (stamp[19:17])
      3'd0:    return count[25:6];
      3'd1:    return count[28:9];
      3'd2:    return count[31:12];
      3'd3:    return count[34:15];
      3'd4:    return count[37:18];
      3'd5:    return count[40:21];
      3'd6:    return count[43:24];
      default: return {3'd0, count[43:27]};
    endcase
  endfunction

  function automatic logic [19:0] steps_of(input logic [43:0] count, input logic [20:0] stamp);
    logic [19:0] now;

    now = scaled(count, stamp);
    if (!stamp[20])
      return now - stamp[19:0];
    return {3'd0, now[16:0] - stamp[16:0]};
  endfunction

  // age in lookups, held at 2^43
  function automatic logic [43:0] age_of(input logic [3:0] scale, input logic [19:0] steps);
    if (!scale[3])
      return {24'd0, steps};
    case (scale[2:0])
      3'd0:    return {21'd0, steps[16:0], 6'd0};
      3'd1:    return {18'd0, steps[16:0], 9'd0};
      3'd2:    return {15'd0, steps[16:0], 12'd0};
      3'd3:    return {12'd0, steps[16:0], 15'd0};
      3'd4:    return {9'd0, steps[16:0], 18'd0};
      3'd5:    return {6'd0, steps[16:0], 21'd0};
      3'd6:    return {3'd0, steps[16:0], 24'd0};
      default: return steps[16] ? {1'b1, 43'd0} : {1'b0, steps[15:0], 27'd0};
    endcase
  endfunction

  // A stamp is moved on once its age reaches 2^19 lookups or 2^16 steps.
  // The bits above the stored ones come from the sequence number less the
  // borrow of the age, so no full subtraction lies on the write path.
  function automatic logic needs_move(input logic [20:0] stamp, input logic [19:0] steps);
    return stamp[20] ? steps[16] : steps[19];
  endfunction

  function automatic logic [20:0] moved(input logic [43:0] count, input logic [20:0] stamp);
    logic [19:0] now;
    logic [2:0]  upper;

    now = scaled(count, stamp);
    if (!stamp[20]) begin
      upper = count[22:20] - {2'd0, (stamp[19:0] > now)};
      return {1'b1, 3'd0, upper, stamp[19:6]};
    end
    if (stamp[19:17] == 3'd7)
      return {1'b1, 3'd7, ~now[16], now[15:0]};
    upper = now[19:17] - {2'd0, (stamp[16:0] > now[16:0])};
    return {1'b1, stamp[19:17] + 3'd1, upper, stamp[16:3]};
  endfunction

  // ==========================================================================
  // Valid-bit sweep
  // ==========================================================================

  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      sweeping  <= (sweep_row != 8'hff);
    end
  end

  // ==========================================================================
  // Issue (cycle 5)
  // ==========================================================================

  logic        lookup_valid;
  logic        evict_pending;
  logic        closing;
  logic        late_write;
  logic [1:0]  in_flight;
  logic        retire;
  logic [7:0]  reserved;
  logic        queue_room;
  logic [43:0] sequence_number;

  // age scrub, below
  logic             scrub_block;
  logic [3:0][10:0] scrub_pace;
  logic [3:0][7:0]  scrub_row;
  logic [3:0]       scrub_due;
  logic [3:0]       scrub_overdue;
  logic [3:0]       scrub_free;
  logic [3:0]       scrub_read;
  logic [3:0]       scrub_check;
  logic [3:0]       scrub_checked;
  logic [3:0]       scrub_move;
  logic [3:0]       scrub_fix;
  logic [3:0]       scrub_pending;
  logic [3:0][20:0] scrub_moved;
  logic [3:0][20:0] scrub_stamp;
  logic [3:0]       issue_use;
  logic             lookup_issue;

  // A descriptor may close or evict one dialog, so it is issued only while
  // the queue can hold a record for it and for every descriptor still in
  // flight.
  assign reserved   = {1'b0, queue_level} + {6'd0, in_flight};
  assign queue_room = (reserved < 8'(QUEUE_DEPTH));
  assign desc_issue = desc_valid & ~sweeping & ~late_write & queue_room & ~scrub_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight       <= '0;
      sequence_number <= '0;
    end else begin
      in_flight <= in_flight + {1'b0, desc_issue} - {1'b0, retire};
      if (desc_issue && desc_lookup) begin
        sequence_number <= sequence_number + 44'd1;
      end
    end
  end

  // descriptor classes
  logic invite_response;
  logic status_provisional;
  logic status_success;
  logic status_failure;
  logic media_update;

  assign invite_response    = desc_is_response & (desc_cseq_method == METHOD_INVITE);
  assign status_provisional = (desc_status_code >= 10'd100) & (desc_status_code <= 10'd199);
  assign status_success     = (desc_status_code >= 10'd200) & (desc_status_code <= 10'd299);
  assign status_failure     = (desc_status_code >= 10'd300) & (desc_status_code <= 10'd699);
  assign media_update       = invite_response & (status_provisional | status_success) & desc_sdp;

  // ==========================================================================
  // Lookup stage registers (cycle 6)
  // ==========================================================================

  logic        s6_valid;
  logic        s6_lookup;
  logic [63:0] s6_key;
  logic        s6_bank_a;
  logic [7:0]  s6_row_a;
  logic        s6_bank_b;
  logic [7:0]  s6_row_b;
  logic [43:0] s6_sequence;
  logic        s6_insertable;
  logic        s6_answer;
  logic        s6_take_to_tag;
  logic        s6_take_callee_addr;
  logic        s6_take_callee_port;
  logic        s6_fail_invite;
  logic        s6_bye_final;
  logic [31:0] s6_cseq_number;
  logic [23:0] s6_from_tag;
  logic [23:0] s6_to_tag;
  logic [31:0] s6_c_addr;
  logic [15:0] s6_m_port;
  logic [31:0] s6_caller_addr;
  logic [15:0] s6_caller_port;
  logic [9:0]  s6_status_code;
  logic [1:0]  s6_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= desc_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_issue) begin
      s6_lookup           <= desc_lookup;
      s6_key              <= desc_key;
      s6_bank_a           <= desc_bank_a;
      s6_row_a            <= desc_row_a;
      s6_bank_b           <= desc_bank_b;
      s6_row_b            <= desc_row_b;
      s6_sequence         <= sequence_number;
      s6_insertable       <= ~desc_is_response & (desc_request_method == METHOD_INVITE) & ~desc_has_to_tag;
      s6_answer           <= invite_response & status_success;
      s6_take_to_tag      <= invite_response & status_success & desc_has_to_tag;
      s6_take_callee_addr <= media_update & desc_c_present;
      s6_take_callee_port <= media_update & desc_m_present;
      s6_fail_invite      <= invite_response & status_failure;
      s6_bye_final        <= desc_is_response & (desc_cseq_method == METHOD_BYE) & (status_success | status_failure);
      s6_cseq_number      <= desc_cseq_number;
      s6_from_tag         <= desc_from_tag;
      s6_to_tag           <= desc_to_tag;
      s6_c_addr           <= desc_c_addr;
      s6_m_port           <= desc_m_port;
      s6_caller_addr      <= (desc_sdp & desc_c_present) ? desc_c_addr : 32'd0;
      s6_caller_port      <= (desc_sdp & desc_m_present) ? desc_m_port : 16'd0;
      s6_status_code      <= desc_status_code;
      s6_stream           <= desc_stream;
    end
  end

  assign lookup_valid = s6_valid & s6_lookup;

  // ==========================================================================
  // Compare and write-back, one unit per bank (cycle 6)
  // ==========================================================================

  // This cycle starts at the bank's clock-to-output and ends at its write
  // setup. The write data depends on the row only through its valid bit and
  // the To tag check, and a close or an eviction is written one cycle later
  // from registers.

  logic [255:0]      insert_word;
  logic [3:0][254:0] row_entry;
  logic [3:0]        row_valid;
  logic [3:0]        row_match;
  logic [3:0]        row_close;
  logic [3:0][7:0]   stage_row;
  logic [3:0][7:0]   issue_row;
  logic [3:0]        issue_select;
  logic [3:0]        stage_select;
  logic [3:0]        close_write;

  assign insert_word = {1'b1, 1'b0, s6_stream, 12'd0, 16'd0, 32'd0,
                        s6_caller_port, s6_caller_addr, 24'd0, s6_from_tag,
                        s6_cseq_number, s6_key};

  assign stage_row    = {s6_row_b, s6_row_b, s6_row_a, s6_row_a};
  assign issue_row    = {desc_row_b, desc_row_b, desc_row_a, desc_row_a};
  assign stage_select = {s6_bank_b, ~s6_bank_b, s6_bank_a, ~s6_bank_a};
  assign issue_select = {desc_bank_b, ~desc_bank_b, desc_bank_a, ~desc_bank_a};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam logic HalfB = (b >= 2);

    logic [255:0] row;
    logic         cseq_match;
    logic         to_tag_empty;
    logic         fill;
    logic [255:0] update_word;
    logic [20:0]  stamp;
    logic [255:0] scrub_word;

    assign row          = bank_rdata[b];
    assign row_entry[b] = row[254:0];
    assign row_valid[b] = row[255];
    assign stamp        = stamp_of(row, HalfB);

    // The signature bits under the stamp follow from the row's place and
    // the bits that are kept
    if (HalfB) begin : g_match_b
      assign row_match[b] = ({row[63:25], row[15:0]} == {s6_key[63:25], s6_key[15:0]});
    end else begin : g_match_a
      assign row_match[b] = (row[63:9] == s6_key[63:9]);
    end
    assign cseq_match   = (row[95:64] == s6_cseq_number);
    assign to_tag_empty = (row[143:120] == 24'd0);
    assign row_close[b] = s6_bye_final | (s6_fail_invite & ~row[254] & cseq_match);

    // updated entry of a hit
    assign update_word = with_stamp({1'b1,
                                     row[254] | s6_answer,
                                     row[253:252],
                                     12'd0,
                                     s6_take_callee_port ? s6_m_port : row[239:224],
                                     s6_take_callee_addr ? s6_c_addr : row[223:192],
                                     row[191:144],
                                     (s6_take_to_tag & to_tag_empty) ? s6_to_tag : row[143:120],
                                     row[119:64],
                                     s6_key},
                                    HalfB, {1'b0, s6_sequence[19:0]});

    // scrub
    assign scrub_word     = with_stamp(row, HalfB, scrub_moved[b]);
    assign scrub_stamp[b] = stamp;

    // A valid row is written only on a hit and a free row only by an
    // insert. The valid bit of the row therefore chooses between the words.
    assign fill = evict_pending | ~row[255];

    assign bank_wdata[b] = (sweeping | close_write[b]) ? 256'd0
                         : scrub_fix[b] ? scrub_word
                         : (fill ? with_stamp(insert_word, HalfB, {1'b0, s6_sequence[19:0]}) : update_word);
  end

  // hit and way choice
  logic [3:0] bank_lookup;
  logic [3:0] bank_insert;
  logic [3:0] row_hit;
  logic       valid_a;
  logic       valid_b;
  logic       hit_a;
  logic       hit_b;
  logic [3:0] write;
  logic       evict_needed;

  // Terms from the stage registers are formed while the banks are being
  // read, and each bank's write enable is two gates past its own compare
  // and the other half's hit.
  assign bank_lookup = {4{lookup_valid}} & stage_select;
  assign bank_insert = bank_lookup & {4{s6_insertable}};
  assign row_hit     = bank_lookup & row_valid & row_match;

  assign valid_a = |(stage_select[1:0] & row_valid[1:0]);
  assign valid_b = |(stage_select[3:2] & row_valid[3:2]);
  assign hit_a   = row_hit[0] | row_hit[1];
  assign hit_b   = row_hit[2] | row_hit[3];

  // write enables, half A taking precedence
  for (genvar b = 0; b < 2; b++) begin : g_write
    assign write[b]   = row_hit[b] | (bank_insert[b] & ~row_valid[b] & ~hit_b);
    assign write[b+2] = ~hit_a & (row_hit[b+2] | (bank_insert[b+2] & valid_a & ~row_valid[b+2]));
  end

  assign evict_needed = lookup_valid & s6_insertable & ~hit_a & ~hit_b & valid_a & valid_b;

  // The row to clear is chosen here and held in one flop for each bank,
  // because the clear steers all 256 data bits of its bank in cycle 7
  logic       close_needed;
  logic [3:0] close_bank;

  assign close_needed = lookup_valid & (hit_a ? (s6_bank_a ? row_close[1] : row_close[0])
                                              : (hit_b & (s6_bank_b ? row_close[3] : row_close[2])));
  assign close_bank   = {4{s6_valid & close_needed}} & stage_select & {~hit_a, ~hit_a, hit_a, hit_a};

  // ==========================================================================
  // Outcome stage registers (cycle 7)
  // ==========================================================================

  logic         s7_valid;
  logic         s7_lookup;
  logic         s7_hit;
  logic         s7_hit_b;
  logic         s7_close;
  logic         s7_bye;
  logic         s7_insert;
  logic         s7_miss;
  logic [9:0]   s7_status_code;
  logic [254:0] s7_entry_a;
  logic [254:0] s7_entry_b;
  logic [19:0]  s7_steps_a;
  logic [19:0]  s7_steps_b;
  logic [3:0]   s7_scale_a;
  logic [3:0]   s7_scale_b;
  logic [20:0]  stamp_a;
  logic [20:0]  stamp_b;

  // ages are counted here, off the write path, and compared in cycle 7
  assign stamp_a = s6_bank_a ? stamp_of(bank_rdata[1], 1'b0) : stamp_of(bank_rdata[0], 1'b0);
  assign stamp_b = s6_bank_b ? stamp_of(bank_rdata[3], 1'b1) : stamp_of(bank_rdata[2], 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid      <= 1'b0;
      evict_pending <= 1'b0;
      close_write   <= '0;
    end else begin
      s7_valid      <= s6_valid;
      evict_pending <= evict_needed;
      close_write   <= close_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      s7_lookup      <= s6_lookup;
      s7_hit         <= lookup_valid & (hit_a | hit_b);
      s7_hit_b       <= ~hit_a;
      s7_close       <= close_needed;
      s7_bye         <= s6_bye_final;
      s7_insert      <= lookup_valid & s6_insertable & ~hit_a & ~hit_b & ~(valid_a & valid_b);
      s7_miss        <= lookup_valid & ~s6_insertable & ~hit_a & ~hit_b;
      s7_status_code <= s6_status_code;
      s7_entry_a     <= s6_bank_a ? row_entry[1] : row_entry[0];
      s7_entry_b     <= s6_bank_b ? row_entry[3] : row_entry[2];
      s7_steps_a     <= steps_of(s6_sequence, stamp_a);
      s7_steps_b     <= steps_of(s6_sequence, stamp_b);
      s7_scale_a     <= stamp_a[20:17];
      s7_scale_b     <= stamp_b[20:17];
    end
  end

  // ==========================================================================
  // Close, eviction and record formation (cycle 7)
  // ==========================================================================

  logic         victim_b;
  logic [239:0] fields_a;
  logic [239:0] fields_b;
  logic [3:0]   evict_write;
  logic         source_b;
  logic [2:0]   source_state;
  logic [239:0] source_fields;
  logic [1:0]   reason;
  logic [9:0]   record_status;

  // older candidate, half A on equal ages
  assign victim_b = (age_of(s7_scale_b, s7_steps_b) > age_of(s7_scale_a, s7_steps_a));

  assign evict_write = {4{evict_pending}} & stage_select
                     & {victim_b, victim_b, ~victim_b, ~victim_b};

  // the closed row is cleared to zero
  assign closing = |close_write;

  // no issue in a cycle that writes from registers
  assign late_write = evict_pending | closing;

  assign source_b      = s7_close ? s7_hit_b : victim_b;
  assign source_state  = source_b ? s7_entry_b[254:252] : s7_entry_a[254:252];
  assign source_fields = source_b ? fields_b : fields_a;

  // signature bits under the stamp, from the row's place
  assign fields_a = {s7_entry_a[239:9], {s6_row_a, s6_bank_a} ^ s7_entry_a[40:32]};
  assign fields_b = {s7_entry_b[239:25], {s6_row_b, s6_bank_b} ^ s7_entry_b[56:48], s7_entry_b[15:0]};
  assign reason        = s7_close ? (s7_bye ? 2'd1 : 2'd2) : 2'd3;
  assign record_status = s7_close ? s7_status_code : 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      retire       <= 1'b0;
      event_lookup <= 1'b0;
      event_hit    <= 1'b0;
      event_insert <= 1'b0;
      event_close  <= 1'b0;
      event_evict  <= 1'b0;
      event_miss   <= 1'b0;
      event_ignore <= 1'b0;
    end else begin
      record_valid <= closing | evict_pending;
      retire       <= s7_valid;
      event_lookup <= s7_valid & s7_lookup;
      event_hit    <= s7_valid & s7_hit;
      event_insert <= s7_valid & (s7_insert | evict_pending);
      event_close  <= closing;
      event_evict  <= s7_valid & evict_pending;
      event_miss   <= s7_valid & s7_miss;
      event_ignore <= s7_valid & ~s7_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      record_data <= {1'b1, source_state, reason, record_status, source_fields};
    end
  end

  // ==========================================================================
  // Age scrub
  // ==========================================================================

  // Each bank reads its rows in turn, one read a visit, and registers
  // whether the stamp must move to the next scale. A move reads the row
  // again and writes it in the next cycle, unless a lookup writes the row
  // first; a lookup write in the cycle after the check also cancels it. A bank is visited when it is free and due (1,024 lookups since
  // its last visit), or when some bank stalls the issue. A bank that has
  // waited 2,000 lookups, or has a move pending, holds the next issue that
  // selects it, so that each row is checked within 512,512 lookups and no
  // stamp of 20 bits wraps before it is moved.
  assign lookup_issue = desc_issue & desc_lookup;
  assign issue_use    = {4{lookup_issue}} & issue_select;

  for (genvar b = 0; b < 4; b++) begin : g_scrub
    logic [19:0] steps;
    logic        written;

    assign scrub_due[b]     = scrub_pace[b][10] | scrub_pending[b];
    assign scrub_overdue[b] = (scrub_pace[b] >= 11'd2000) | scrub_pending[b];
    assign scrub_free[b]    = ~sweeping & ~bank_lookup[b] & ~evict_write[b] & ~close_write[b] & ~scrub_fix[b];
    assign scrub_read[b]    = scrub_free[b] & ~issue_use[b]
                            & (scrub_overdue[b] | (scrub_due[b] & (lookup_issue | scrub_block)));

    assign steps   = steps_of(sequence_number, scrub_stamp[b]);
    assign written = (write[b] | evict_write[b] | close_write[b]) & (stage_row[b] == scrub_row[b]);

    always_ff @(posedge clk) begin
      if (!rst_n || sweeping) begin
        scrub_pace[b]    <= '0;
        scrub_row[b]     <= '0;
        scrub_check[b]   <= 1'b0;
        scrub_checked[b] <= 1'b0;
        scrub_fix[b]     <= 1'b0;
        scrub_pending[b] <= 1'b0;
      end else begin
        scrub_check[b]   <= scrub_read[b] & ~scrub_pending[b];
        scrub_checked[b] <= scrub_check[b];
        scrub_fix[b]     <= scrub_read[b] & scrub_pending[b];

        if (scrub_read[b] && !scrub_pending[b]) begin
          scrub_pace[b] <= '0;
        end else if (lookup_issue && scrub_pace[b] < 11'd2000) begin
          scrub_pace[b] <= scrub_pace[b] + 11'd1;
        end

        if (scrub_checked[b] && scrub_move[b] && !written) begin
          scrub_pending[b] <= 1'b1;
        end else if (scrub_checked[b] || scrub_fix[b] || (scrub_pending[b] && written)) begin
          scrub_pending[b] <= 1'b0;
          scrub_row[b]     <= scrub_row[b] + 8'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (scrub_check[b]) begin
        scrub_move[b]  <= bank_rdata[b][255] & needs_move(scrub_stamp[b], steps);
        scrub_moved[b] <= moved(sequence_number, scrub_stamp[b]);
      end
    end
  end

  assign scrub_block = desc_lookup & |(issue_select & (scrub_overdue | scrub_fix));

  // ==========================================================================
  // Bank controls
  // ==========================================================================

  // The selected banks stay enabled through cycle 6 so that only the write
  // enable depends on read data.
  assign bank_ce = {4{sweeping}}
                 | issue_use
                 | bank_lookup
                 | evict_write
                 | close_write
                 | scrub_read
                 | scrub_fix;

  assign bank_we = {4{sweeping}} | write | evict_write | close_write | scrub_fix;

  // The scrub's row is on the address whenever the bank is free of the
  // pipeline, so that the address does not wait for the issue decision
  for (genvar b = 0; b < 4; b++) begin : g_address
    always_comb begin
      if (sweeping) begin
        bank_addr[b] = sweep_row;
      end else if (issue_use[b]) begin
        bank_addr[b] = issue_row[b];
      end else if (scrub_free[b] || scrub_fix[b]) begin
        bank_addr[b] = scrub_row[b];
      end else begin
        bank_addr[b] = stage_row[b];
      end
    end
  end

endmodule

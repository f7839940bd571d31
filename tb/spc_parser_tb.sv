// ============================================================================
// spc_parser_tb.sv
// Self-checking testbench of the parser partition
// ============================================================================

`timescale 1ns/1ps

module spc_parser_tb;

  import spc_sip_tb_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MaxBeats    = 65536;
  localparam int MaxMessages = 16384;
  localparam int MaxLanes    = 10;
  localparam int FragmentTag = -1;
  localparam int DirectedTag = -2;

  // register map
  localparam logic [8:0] AddrLaneEnable = 9'h000;
  localparam logic [8:0] AddrMessages   = 9'h001;
  localparam logic [8:0] AddrBytes      = 9'h002;
  localparam logic [8:0] AddrTruncated  = 9'h003;
  localparam logic [8:0] AddrInvalid    = 9'h004;
  localparam logic [8:0] AddrLaneBusy   = 9'h005;
  localparam logic [8:0] AddrScratch    = 9'h006;

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real     period_ns;
  real     quarter_ns;
  real     half_ns;
  string   test_name;
  string   case_root;
  int      seed;
  logic    clk = 1'b0;
  longint  cycle = 0;
  bit      failed = 1'b0;

  initial begin
    int high_ps;
    int low_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    quarter_ns = period_ns / 4.0;
    half_ns    = period_ns / 2.0;

    // split in whole picoseconds so that the period is exact
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps  = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #(low_ps / 1000.0)  clk = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                rst_n = 1'b0;
  logic [63:0]         s_axis_tdata = '0;
  logic [7:0]          s_axis_tkeep = '0;
  logic                s_axis_tlast = 1'b0;
  logic                s_axis_tvalid = 1'b0;
  logic                s_axis_tready;
  logic [255:0]        desc_data;
  logic                desc_valid;
  logic                desc_ready = 1'b0;
  logic                csr_req = 1'b0;
  logic                csr_we = 1'b0;
  logic [8:0]          csr_addr = '0;
  logic [31:0]         csr_wdata = '0;
  logic                csr_ack;
  logic [31:0]         csr_rdata;
  logic                bist_start = 1'b0;
  logic                bist_done;
  logic [MaxLanes-1:0] bist_fail;
  logic [11:0]         scan_out;

  // bist_fail is LANES wide, so the upper bits of this wire stay zero
  spc_parser dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string field_differences(input logic [255:0] seen, input logic [255:0] expected,
                                              input logic [255:0] mask);
    string names [17] = '{"call_id_hash", "from_tag_hash", "to_tag_hash", "via_branch_hash",
                          "cseq_number", "cseq_method", "request_method", "status_code",
                          "is_response", "start_valid", "c_addr", "m_port", "c_ipv6/c_present/m_present",
                          "has_*", "truncated", "sdp", "length_beats"};
    int    low  [17] = '{0, 64, 88, 112, 136, 168, 172, 176, 186, 187, 188, 220, 236, 239, 244, 245, 246};
    int    high [17] = '{63, 87, 111, 135, 167, 171, 175, 185, 186, 187, 219, 235, 238, 243, 244, 245, 255};
    string text = "";
    logic [255:0] difference = (seen ^ expected) & mask;

    for (int field = 0; field < 17; field++) begin
      logic [255:0] field_mask = '0;
      for (int bit_index = low[field]; bit_index <= high[field]; bit_index++) field_mask[bit_index] = 1'b1;
      if ((difference & field_mask) != '0) text = {text, " ", names[field]};
    end
    return text;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta          [0:32];
  logic [79:0]  beat_file     [0:MaxBeats-1];
  logic [255:0] desc_file     [0:MaxMessages-1];
  int           message_first [0:MaxMessages-1];
  int           message_beats [0:MaxMessages-1];
  int           message_count;

  task automatic load_case(input string name);
    string directory;
    int    beat_count;

    directory = {case_root, "/", name};
    $readmemh({directory, "/meta.hex"}, meta);
    beat_count = int'(meta[0]);
    if (beat_count > MaxBeats) fail($sformatf("case %s has %0d beats, bench holds %0d", name, beat_count, MaxBeats));
    if (meta[4] > MaxMessages) fail($sformatf("case %s has %0d descriptors", name, meta[4]));
    if (meta[32][1]) fail($sformatf("case %s is a top-level case", name));
    $readmemh({directory, "/s0.hex"}, beat_file);
    $readmemh({directory, "/d0.hex"}, desc_file);

    // split the beats into messages at each tlast
    message_count = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      if (beat == 0 || beat_file[beat - 1][72]) begin
        message_first[message_count] = beat;
        message_beats[message_count] = 0;
        message_count++;
      end
      message_beats[message_count - 1]++;
    end
    if (beat_count > 0 && !beat_file[beat_count - 1][72]) fail($sformatf("case %s ends without tlast", name));
    if (message_count != int'(meta[4]))
      fail($sformatf("case %s has %0d messages but %0d descriptors", name, message_count, meta[4]));
    $display("case %s: %0d beats, %0d messages", name, beat_count, message_count);
  endtask

  function automatic int beat_bytes(input logic last, input logic [7:0] keep);
    int count = 0;

    if (!last) return 8;
    while (count < 8 && keep[count]) count++;
    return count;
  endfunction

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  typedef struct packed {
    logic [31:0] tag;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  beat_t beat_queue [$];
  beat_t beat_current;
  bit    beat_presented = 1'b0;
  bit    beat_taken     = 1'b0;
  int    gap_percent    = 0;

  // beats tagged with their message number
  function automatic void push_message(input int message);
    for (int beat = 0; beat < message_beats[message]; beat++) begin
      logic [79:0] word = beat_file[message_first[message] + beat];
      beat_queue.push_back({32'(message), word[72], word[71:64], word[63:0]});
    end
  endfunction

  function automatic void push_case(input int first, input int count);
    for (int message = first; message < first + count && message < message_count; message++)
      push_message(message);
  endfunction

  // Directed messages carry DirectedTag minus their index in directed_expect.
  logic [255:0] directed_expect [$];

  function automatic void push_text(input string text, input descriptor_t fields);
    int length = text.len();
    int beats  = length == 0 ? 1 : (length + 7) / 8;
    int tag    = DirectedTag - directed_expect.size();

    directed_expect.push_back(pack_descriptor(fields, beats));
    for (int beat = 0; beat < beats; beat++) begin
      beat_t entry;
      int    kept = length - 8 * beat > 8 ? 8 : length - 8 * beat;

      entry.tag  = 32'(tag);
      entry.last = beat == beats - 1;
      entry.keep = entry.last ? 8'((16'd1 << kept) - 1) : 8'hff;
      entry.data = '0;
      for (int index = 0; index < kept; index++) entry.data[8 * index +: 8] = text[8 * beat + index];
      beat_queue.push_back(entry);
    end
  endfunction

  // rest of message as fragment
  function automatic void mark_fragment();
    if (beat_presented) beat_current.tag = 32'(FragmentTag);
    for (int index = 0; index < beat_queue.size(); index++) begin
      if (beat_presented && beat_current.last) break;
      beat_queue[index].tag = 32'(FragmentTag);
      if (beat_queue[index].last) break;
    end
  endfunction

  // drop rest of message
  function automatic void drop_message_rest();
    if (beat_presented) begin
      beat_presented = 1'b0;
      if (beat_current.last) return;
    end
    while (beat_queue.size() > 0) begin
      beat_t beat = beat_queue.pop_front();
      if (beat.last) break;
    end
  endfunction

  // ==========================================================================
  // Descriptor expectation
  // ==========================================================================

  typedef struct {
    logic [255:0] value;
    logic [255:0] mask;
    bit           droppable;
    int           tag;
  } expect_t;

  expect_t expect_queue [$];
  int      descriptors_received = 0;
  int      descriptors_dropped  = 0;
  int      beats_in_message     = 0;

  // counters since reset
  int tally_messages  = 0;
  longint tally_bytes = 0;
  int tally_truncated = 0;
  int tally_invalid   = 0;

  function automatic void clear_tally();
    tally_messages  = 0;
    tally_bytes     = 0;
    tally_truncated = 0;
    tally_invalid   = 0;
  endfunction

  function automatic void message_finished(input int tag, input int beats);
    expect_t entry;

    entry.droppable = 1'b0;
    entry.tag       = tag;
    if (tag == FragmentTag) begin
      // A fragment has no start line, so only the start-line fields and the length are known.
      entry.value = '0;
      entry.mask  = '0;
      entry.mask[187:172] = '1;
      entry.mask[244]     = 1'b1;
      entry.mask[255:246] = '1;
      entry.value[244]     = beats > 256;
      entry.value[255:246] = beats > 1023 ? 10'd1023 : 10'(beats);
      tally_invalid++;
      if (beats > 256) tally_truncated++;
    end else begin
      entry.value = tag <= DirectedTag ? directed_expect[DirectedTag - tag] : desc_file[tag];
      entry.mask  = '1;
      if (!entry.value[187]) tally_invalid++;
      if (entry.value[244]) tally_truncated++;
    end
    expect_queue.push_back(entry);
    tally_messages++;
  endfunction

  // Descriptors of messages taken before a reset or BIST may be lost.
  function automatic void mark_droppable();
    for (int index = 0; index < expect_queue.size(); index++) expect_queue[index].droppable = 1'b1;
  endfunction

  function automatic void receive_descriptor(input logic [255:0] data);
    expect_t head;

    forever begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("descriptor %064h with none expected", data));
        return;
      end
      head = expect_queue[0];
      if (((data ^ head.value) & head.mask) == '0) break;
      if (!head.droppable) begin
        $display("expected %064h", head.value);
        $display("mask     %064h", head.mask);
        $display("seen     %064h", data);
        fail($sformatf("descriptor %0d (message tag %0d) differs in%s", descriptors_received, head.tag,
                       field_differences(data, head.value, head.mask)));
        return;
      end
      void'(expect_queue.pop_front());
      descriptors_dropped++;
    end
    void'(expect_queue.pop_front());
    descriptors_received++;
  endfunction

  function automatic int pending_expected();
    int count = 0;

    foreach (expect_queue[index]) if (!expect_queue[index].droppable) count++;
    return count;
  endfunction

  // ==========================================================================
  // Per-cycle driving and checking
  // ==========================================================================

  typedef enum {ReadyAlways, ReadyNever, ReadyRandom} ready_mode_t;

  ready_mode_t ready_mode      = ReadyAlways;
  int          ready_low_left  = 0;
  bit          check_hold      = 1'b0;
  bit          check_not_ready = 1'b0;
  bit          check_done_held = 1'b0;
  bit          stop_after_tlast = 1'b0;
  bit          monitor_on      = 1'b0;
  longint      stall_cycles    = 0;
  bit          previous_rst_n  = 1'b0;
  bit          earlier_rst_n   = 1'b0;
  bit          previous_bist   = 1'b0;
  bit          previous_stall  = 1'b0;
  logic [255:0] previous_desc  = '0;
  bit          csr_req_1       = 1'b0;
  bit          csr_req_2       = 1'b0;
  longint      beats_accepted  = 0;
  longint      bytes_accepted  = 0;
  longint      last_accept_cycle = 0;

  // throughput window
  bit          measure        = 1'b0;
  longint      measure_total  = 0;
  longint      window_start_cycle = -1;
  longint      window_start_bytes = 0;
  longint      window_end_cycle   = -1;
  longint      window_end_bytes   = 0;

  function automatic void drive_cycle();
    if (beat_taken) begin
      beat_presented = 1'b0;
      beat_taken     = 1'b0;
    end
    if (!beat_presented && beat_queue.size() > 0) begin
      if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        beat_current   = beat_queue.pop_front();
        beat_presented = 1'b1;
      end
    end
    s_axis_tvalid = beat_presented;
    s_axis_tdata  = beat_presented ? beat_current.data : {$urandom, $urandom};
    s_axis_tkeep  = beat_presented ? beat_current.keep : 8'($urandom);
    s_axis_tlast  = beat_presented ? beat_current.last : 1'($urandom);

    case (ready_mode)
      ReadyAlways: desc_ready = 1'b1;
      ReadyNever:  desc_ready = 1'b0;
      default: begin
        if (ready_low_left > 0) begin
          ready_low_left--;
          desc_ready = 1'b0;
        end else if ($urandom_range(999) < 4) begin
          ready_low_left = $urandom_range(400, 50);
          desc_ready = 1'b0;
        end else begin
          desc_ready = $urandom_range(99) < 60;
        end
      end
    endcase
  endfunction

  function automatic void sample_cycle();
    // The partition registers its reset, so it acts one edge after rst_n is sampled
    bit reset_acted = !previous_rst_n && !earlier_rst_n;

    // Outputs are not judged until the first reset has acted, because gate-level runs start at random.
    if (!monitor_on) begin
      previous_rst_n = rst_n;
      previous_bist  = bist_start;
      csr_req_1      = 1'b0;
      csr_req_2      = 1'b0;
      previous_stall = 1'b0;
      return;
    end

    // held by reset or BIST
    if (reset_acted || check_hold) begin
      if (s_axis_tready) fail("s_axis_tready high in reset or BIST");
      if (desc_valid) fail("desc_valid high in reset or BIST");
      if (csr_ack) fail("csr_ack high in reset or BIST");
    end
    if (check_not_ready && s_axis_tready) fail("s_axis_tready high with every lane disabled");
    if (check_done_held && (bist_done !== 1'b1 || bist_fail !== '0))
      fail($sformatf("BIST result changed: done %b fail %b", bist_done, bist_fail));

    // acknowledge two cycles after strobe
    if (csr_ack && !csr_req_2) fail("csr_ack without a strobe two cycles before");
    csr_req_2 = csr_req_1;
    csr_req_1 = csr_req;

    // descriptor stable while stalled
    if (previous_stall && previous_rst_n && !previous_bist) begin
      if (!desc_valid) fail("desc_valid fell before desc_ready");
      if (desc_data !== previous_desc) fail("desc_data changed while desc_valid high and desc_ready low");
    end
    if (rst_n && desc_valid && desc_ready) receive_descriptor(desc_data);
    previous_stall = rst_n && desc_valid && !desc_ready;
    if (previous_stall) stall_cycles++;
    previous_desc  = desc_data;

    // stream beat
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      int bytes = beat_bytes(beat_current.last, beat_current.keep);

      beat_taken = 1'b1;
      beats_accepted++;
      bytes_accepted += bytes;
      tally_bytes += bytes;
      last_accept_cycle = cycle;
      beats_in_message++;
      if (beat_current.last) begin
        message_finished(int'($signed(beat_current.tag)), beats_in_message);
        beats_in_message = 0;
        if (stop_after_tlast) check_not_ready = 1'b1;
      end
    end

    // The steady-state window runs from a tenth of the bytes to the last beat.
    if (measure) begin
      if (window_start_cycle < 0 && bytes_accepted * 10 >= measure_total) begin
        window_start_cycle = cycle;
        window_start_bytes = bytes_accepted;
      end
      if (window_end_cycle < 0 && beat_queue.size() == 0 && (!beat_presented || beat_taken)) begin
        window_end_cycle = cycle;
        window_end_bytes = bytes_accepted;
      end
    end

    earlier_rst_n  = previous_rst_n;
    previous_rst_n = rst_n;
    previous_bist  = bist_start;
  endfunction

  initial begin : cycle_loop
    forever begin
      @(posedge clk);
      cycle++;
      #(quarter_ns);
      drive_cycle();
      #(half_ns);
      sample_cycle();
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // The main thread runs 1 ps after the cycle loop drives, so that its
  // changes to the driver state never race with drive_cycle.
  task automatic next_cycle();
    @(posedge clk);
    #(quarter_ns + 0.001);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_sample();
    #(half_ns);
  endtask

  // single register access
  task automatic csr_access(input logic write, input logic [8:0] address, input logic [31:0] data,
                            input bit acknowledged, output logic [31:0] read_data);
    csr_req   = 1'b1;
    csr_we    = write;
    csr_addr  = address;
    csr_wdata = data;
    next_cycle();
    csr_req   = 1'b0;
    csr_we    = 1'($urandom);
    csr_addr  = 9'($urandom);
    csr_wdata = $urandom;
    next_cycle();
    wait_sample();
    read_data = csr_rdata;
    if (acknowledged && !csr_ack) fail($sformatf("no csr_ack two cycles after strobe to %03h", address));
    if (!acknowledged && csr_ack) fail($sformatf("csr_ack to %03h in reset or BIST", address));
    if (acknowledged && write && csr_rdata != '0) fail($sformatf("csr_rdata %08h for a write", csr_rdata));
    next_cycle();
  endtask

  task automatic csr_read(input logic [8:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, 1'b1, data);
  endtask

  task automatic csr_write(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, 1'b1, ignored);
  endtask

  task automatic csr_expect(input logic [8:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== expected) fail($sformatf("%s read %08h, expected %08h", what, data, expected));
  endtask

  int          lanes;
  logic [31:0] all_lanes;

  // LANES is taken from the reset value of LANE_ENABLE.
  task automatic reset_partition(input int hold_cycles);
    rst_n = 1'b0;
    clear_tally();
    mark_droppable();
    beats_in_message = 0;
    wait_cycles(hold_cycles);
    rst_n = 1'b1;

    // out of reset one edge after rst_n is sampled high
    next_cycle();
  endtask

  task automatic start_up();
    logic [31:0] data;

    rst_n = 1'b0;
    wait_cycles(3);
    monitor_on = 1'b1;
    wait_cycles(7);
    rst_n = 1'b1;
    wait_cycles(2);
    csr_read(AddrLaneEnable, data);
    lanes = 0;
    while (lanes < 32 && data[lanes]) lanes++;
    all_lanes = (32'd1 << lanes) - 1;
    if (lanes < 6 || lanes > MaxLanes || data != all_lanes)
      fail($sformatf("LANE_ENABLE reset value %08h is not 6 to 10 low bits", data));
    $display("LANES %0d", lanes);
    csr_expect(AddrMessages, 0, "MESSAGES after reset");
    csr_expect(AddrBytes, 0, "BYTES after reset");
    csr_expect(AddrTruncated, 0, "TRUNCATED after reset");
    csr_expect(AddrInvalid, 0, "INVALID after reset");
    csr_expect(AddrLaneBusy, 0, "LANE_BUSY after reset");
    if (bist_done !== 1'b0 || bist_fail !== '0) fail("BIST status not clear after reset");
  endtask

  // wait for all descriptors
  task automatic wait_drained(input int limit);
    int waited = 0;

    while (beat_queue.size() > 0 || beat_presented || pending_expected() > 0) begin
      next_cycle();
      waited++;
      if (waited > limit)
        fail($sformatf("%0d descriptors still missing, %0d beats unsent after %0d cycles",
                       pending_expected(), beat_queue.size(), limit));
    end
  endtask

  task automatic check_counters();
    csr_expect(AddrMessages, tally_messages, "MESSAGES");
    csr_expect(AddrBytes, 32'(tally_bytes), "BYTES");
    csr_expect(AddrTruncated, tally_truncated, "TRUNCATED");
    csr_expect(AddrInvalid, tally_invalid, "INVALID");
  endtask

  // A case sent once without interruption must also match meta.hex.
  task automatic check_case_counters();
    if (tally_bytes != meta[16] || tally_messages != meta[20] || tally_truncated != meta[24] ||
        tally_invalid != meta[28])
      fail($sformatf("traffic sent (%0d bytes, %0d messages, %0d truncated, %0d invalid) differs from meta.hex",
                     tally_bytes, tally_messages, tally_truncated, tally_invalid));
    check_counters();
  endtask

  // wait for middle of message
  task automatic wait_mid_message();
    int guard = 0;

    forever begin
      bit last_near = beat_presented && beat_current.last;

      for (int index = 0; index < 5 && index < beat_queue.size(); index++)
        if (beat_queue[index].last) last_near = 1'b1;
      if (beats_in_message >= 2 && beat_presented && !last_near && beat_queue.size() >= 5) break;
      if (beat_queue.size() == 0) fail("stream ran dry before the middle of a message");
      next_cycle();
      guard++;
      if (guard > 20000) fail("stream never reached the middle of a long message");
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    load_case("parser_workload");
    push_case(0, message_count);
    measure_total = meta[16];
    measure = 1'b1;
    wait_drained(200000);
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle) fail("no throughput window");
    $display("FIGURE bytes_per_kcycle %0d",
             (window_end_bytes - window_start_bytes) * 1000 / (window_end_cycle - window_start_cycle));
    check_case_counters();
  endtask

  task automatic test_corner();
    load_case("parser_corner");
    push_case(0, message_count);
    wait_drained(200000);
    check_case_counters();
  endtask

  task automatic test_backpressure();
    load_case("parser_corner");
    push_case(0, message_count);
    gap_percent = 20;
    ready_mode  = ReadyRandom;
    wait_drained(400000);
    check_case_counters();
  endtask

  task automatic test_lanes();
    logic [31:0] data;
    logic [31:0] enable;
    longint      start_cycle;

    load_case("parser_workload");

    // all lanes busy: a lane holds up to three messages and the merger one more
    ready_mode = ReadyNever;
    push_case(0, 4 * lanes);
    start_cycle = cycle;
    while (cycle - last_accept_cycle < 300 || beats_in_message != 0) begin
      next_cycle();
      if (cycle - start_cycle > 30000) fail("stream never stalled with desc_ready low");
    end
    if (s_axis_tready) fail("s_axis_tready high with every lane holding a message");
    csr_expect(AddrLaneBusy, all_lanes, "LANE_BUSY with every lane holding a message");
    ready_mode = ReadyAlways;
    wait_drained(100000);
    csr_expect(AddrLaneBusy, 0, "LANE_BUSY after draining");

    // two lanes enabled
    enable = 32'b101 << (lanes - 3);
    push_case(4 * lanes, 20);
    wait_cycles(200);
    csr_write(AddrLaneEnable, enable);
    csr_expect(AddrLaneEnable, enable, "LANE_ENABLE");
    wait_cycles(3000);
    for (int poll = 0; poll < 20; poll++) begin
      csr_read(AddrLaneBusy, data);
      if ((data & ~enable) != 0) fail($sformatf("LANE_BUSY %08h with LANE_ENABLE %08h", data, enable));
      wait_cycles(50);
    end
    wait_drained(100000);

    // Every lane is disabled in a message. It completes, and the stream stops at its tlast.
    push_case(4 * lanes + 20, 20);
    wait_mid_message();
    csr_write(AddrLaneEnable, 0);
    stop_after_tlast = 1'b1;
    start_cycle = cycle;
    while (!check_not_ready) begin
      next_cycle();
      if (cycle - start_cycle > 5000) fail("message in flight did not complete after its lane was disabled");
    end
    wait_cycles(3000);
    csr_expect(AddrLaneBusy, 0, "LANE_BUSY with every lane disabled");
    if (pending_expected() != 0) fail("messages taken before every lane was disabled did not complete");
    stop_after_tlast = 1'b0;
    check_not_ready  = 1'b0;
    csr_write(AddrLaneEnable, all_lanes);
    wait_drained(100000);

    // lanes enabled again
    push_case(4 * lanes + 40, 10);
    wait_drained(50000);
    check_counters();
  endtask

  // A read samples LANE_BUSY in one cycle of its three, so each pass starts
  // its reads one cycle later than the one before
  localparam int LaneBusyPasses = 12;

  // LANE_BUSY read back to back from the first beat of the message until
  // span cycles after it. With until_desc set the watch also ends once the
  // descriptor has left the lane for desc_data, and a read that returns 0 as
  // it leaves is accepted.
  task automatic watch_lane_busy(input int lane, input int message, input int delay, input int span,
                                 input bit until_desc);
    logic [31:0] data;
    longint      first_cycle;
    longint      strobe_cycle;
    int          guard = 0;

    push_message(message);
    while (beats_in_message == 0) begin
      next_cycle();
      guard++;
      if (guard > 2000) fail($sformatf("message %0d not taken within 2,000 cycles", message));
    end
    first_cycle = last_accept_cycle;

    wait_cycles(delay);
    while (cycle - first_cycle < span && !(until_desc && desc_valid === 1'b1)) begin
      strobe_cycle = cycle;
      csr_read(AddrLaneBusy, data);
      if (!data[lane] && !(until_desc && desc_valid === 1'b1))
        fail($sformatf("LANE_BUSY %08h with lane %0d holding message %0d, read %0d cycles after its first beat",
                       data, lane, message, strobe_cycle - first_cycle));
    end
  endtask

  task automatic wait_desc_valid();
    int guard = 0;

    while (desc_valid !== 1'b1) begin
      next_cycle();
      guard++;
      if (guard > 5000) fail("no descriptor within 5,000 cycles");
    end
  endtask

  task automatic release_descriptors();
    ready_mode = ReadyAlways;
    wait_drained(20000);
    ready_mode = ReadyNever;
  endtask

  task automatic test_lane_busy();
    int          first  = 29;
    int          second = 30;
    int          span;
    logic [31:0] data;

    load_case("parser_corner");
    ready_mode = ReadyNever;

    // The second result waits in its lane behind the first descriptor,
    // past the end of parsing.
    span = 9 * message_beats[second] + 100;
    for (int pass = 0; pass < LaneBusyPasses; pass++) begin
      int lane = (pass + 1) % lanes;

      csr_write(AddrLaneEnable, 32'd1 << (pass % lanes));
      push_message(first);
      wait_desc_valid();
      csr_write(AddrLaneEnable, 32'd1 << lane);
      watch_lane_busy(lane, second, pass, span, 1'b0);
      release_descriptors();
    end

    // Alone in the partition, the descriptor leaves its lane for desc_data
    // as soon as it is captured, and waits there with desc_ready low.
    span = 9 * message_beats[first] + 200;
    for (int pass = 0; pass < LaneBusyPasses; pass++) begin
      int lane = pass % lanes;

      csr_write(AddrLaneEnable, 32'd1 << lane);
      watch_lane_busy(lane, first, pass, span, 1'b1);
      if (desc_valid !== 1'b1) fail($sformatf("no descriptor %0d cycles after the first beat", span));
      csr_read(AddrLaneBusy, data);
      if (data[lane]) fail($sformatf("LANE_BUSY %08h with the descriptor of lane %0d at desc_data", data, lane));
      release_descriptors();
    end

    csr_write(AddrLaneEnable, all_lanes);
    csr_expect(AddrLaneBusy, 0, "LANE_BUSY with every descriptor taken");
    check_counters();
  endtask

  // These messages hold quoted and bracketed separators, an ignored header
  // name with a space, compact and mixed-case names, HT separators, LF-only
  // lines and non-ASCII SDP bytes. Their descriptors come from the hashes of
  // the chosen values.
  localparam string Crlf = "\015\012";
  localparam string Tab  = "\011";
  localparam string High = "\211";

  task automatic push_directed();
    descriptor_t fields;

    fields = '{call_id: "call-1@atlanta.example.com", from_tag: "ft1", to_tag: "", via_branch: "z9hG4bKq1",
               has_cseq: 1'b1, cseq_number: 7, cseq_method: 1, request_method: 1, status_code: 0,
               is_response: 1'b0, start_valid: 1'b1, c_addr: crc32({"fe80::1", High, "a", Tab, "b"}), c_ipv6: 1'b1,
               c_present: 1'b1, m_port: 4000, m_present: 1'b1, sdp: 1'b1};
    push_text({"INVITE sip:bob@biloxi.example.com SIP/2.0", Crlf,
               "Via: SIP/2.0/UDP pc.example.com;x=\"a<b,c;d\";y=<e;branch=no,f>;branch=z9hG4bKq1,SIP/2.0/UDP other;branch=z9hG4bKq2", Crlf,
               "From: \"A;<b\" <sip:a@x;tag=no>;tag=ft1", Crlf,
               "To x: <sip:junk@x>;tag=bad", Crlf,
               "To: <sip:bob@biloxi.example.com>", Crlf,
               "Call-ID:", Tab, "call-1@atlanta.example.com", Crlf,
               "CSeq: 7", Tab, "INVITE", Crlf,
               "Content-Type: application/sdp", Crlf,
               Crlf,
               "v=0", Crlf,
               "c=IN IP6 fe80::1", High, "a", Tab, "b", Crlf,
               "m=aud", High, "io 4000 RTP/AVP 0", Crlf}, fields);

    fields = '{call_id: "resp-2@biloxi", from_tag: "ft2", to_tag: "tt2", via_branch: "z9hG4bKr2",
               has_cseq: 1'b1, cseq_number: 32'hffff_ffff, cseq_method: 1, request_method: 0, status_code: 180,
               is_response: 1'b1, start_valid: 1'b1, c_addr: 32'h0a14_1e28, c_ipv6: 1'b0, c_present: 1'b1,
               m_port: 16'hffff, m_present: 1'b1, sdp: 1'b1};
    push_text({"SIP/2.0 180 Ringing", Crlf,
               "v: SIP/2.0/UDP pc.example.com;BRANCH=z9hG4bKr2", Crlf,
               "f: <sip:a@x>;TAG=ft2", Crlf,
               "t: \"Bob\" <sip:b@y>;tag=tt2", Crlf,
               "i: resp-2@biloxi", Crlf,
               "cseq: 4294967296 INVITE", Crlf,
               "c: Application/SDP;charset=x", Crlf,
               Crlf,
               "c=IN IP4 10.20.30.40/127", Crlf,
               "m=video 70000 RTP/AVP 31", Crlf}, fields);

    fields = '{call_id: "", from_tag: "", to_tag: "", via_branch: "", has_cseq: 1'b0, cseq_number: 0,
               cseq_method: 0, request_method: 6, status_code: 0, is_response: 1'b0, start_valid: 1'b1, c_addr: 0,
               c_ipv6: 1'b0, c_present: 1'b0, m_port: 0, m_present: 1'b0, sdp: 1'b1};
    push_text({"OPTIONS sip:x SIP/2.0", Crlf,
               "Content-Type: application/sdp", Crlf,
               Crlf,
               "c=IN IP4 10.1.1.1", High, Crlf,
               "m=audio 4000", High, Crlf}, fields);

    fields = '{call_id: "lower-3", from_tag: "", to_tag: "", via_branch: "", has_cseq: 1'b0, cseq_number: 0,
               cseq_method: 0, request_method: 0, status_code: 0, is_response: 1'b0, start_valid: 1'b0, c_addr: 0,
               c_ipv6: 1'b0, c_present: 1'b0, m_port: 0, m_present: 1'b0, sdp: 1'b0};
    push_text({"invite sip:x SIP/2.0\012",
               "Call-ID: lower-3\012",
               "CSeq: 12\012"}, fields);
  endtask

  // Each message is steered into one lane by LANE_ENABLE, and the lane
  // rotates by one on every pass, so every lane parses every message
  task automatic test_lane_sweep();
    int passes;

    load_case("parser_corner");
    if (!$value$plusargs("passes=%d", passes)) passes = lanes;
    for (int pass = 0; pass < passes; pass++) begin
      for (int message = 0; message < message_count; message++) begin
        while (beat_queue.size() > 0 || beat_presented) next_cycle();
        csr_write(AddrLaneEnable, 32'd1 << ((message + pass) % lanes));
        push_message(message);
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      while (beat_queue.size() > 0 || beat_presented) next_cycle();
      csr_write(AddrLaneEnable, 32'd1 << lane);
      push_directed();
    end
    wait_drained(400000);
    csr_write(AddrLaneEnable, all_lanes);
    check_counters();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] patterns [4] = '{32'ha5a5_5a5a, 32'hffff_ffff, 32'h0000_0000, 32'h1234_5678};
    logic [8:0]  missing  [8] = '{9'h007, 9'h008, 9'h00f, 9'h010, 9'h080, 9'h0ff, 9'h100, 9'h1ff};

    // read-write registers
    foreach (patterns[index]) begin
      csr_write(AddrScratch, patterns[index]);
      csr_expect(AddrScratch, patterns[index], "SCRATCH");
    end
    csr_write(AddrLaneEnable, 32'h0000_0155 & all_lanes);
    csr_expect(AddrLaneEnable, 32'h0000_0155 & all_lanes, "LANE_ENABLE");
    csr_write(AddrLaneEnable, 32'h0000_02aa & all_lanes);
    csr_expect(AddrLaneEnable, 32'h0000_02aa & all_lanes, "LANE_ENABLE");
    csr_write(AddrLaneEnable, all_lanes);
    csr_expect(AddrScratch, 32'h1234_5678, "SCRATCH after LANE_ENABLE writes");

    // missing addresses
    foreach (missing[index]) begin
      csr_write(missing[index], 32'hdead_beef);
      csr_expect(missing[index], 0, $sformatf("missing address %03h", missing[index]));
    end
    csr_expect(AddrScratch, 32'h1234_5678, "SCRATCH after writes to missing addresses");
    csr_expect(AddrLaneEnable, all_lanes, "LANE_ENABLE after writes to missing addresses");

    // counters and read-only writes
    load_case("parser_corner");
    push_case(0, message_count);
    wait_drained(200000);
    check_case_counters();
    for (logic [8:0] address = AddrMessages; address <= AddrLaneBusy; address++) begin
      csr_write(address, 32'h5555_aaaa);
    end
    check_counters();
    csr_expect(AddrLaneBusy, 0, "LANE_BUSY when idle");
  endtask

  task automatic test_reset();
    logic [31:0] data;

    load_case("parser_workload");
    push_case(0, 150);
    wait_cycles(400);
    csr_write(AddrLaneEnable, all_lanes & ~32'h1);
    wait_cycles(1000);

    // The stream keeps presenting through this reset, so the rest of the message arrives as a fragment.
    wait_mid_message();
    mark_fragment();
    reset_partition(10);
    csr_read(AddrLaneEnable, data);
    if (data != all_lanes) fail($sformatf("LANE_ENABLE %08h in the first cycle after reset", data));
    wait_cycles(1500);

    // The rest of the message is dropped here, so the next message must parse in full.
    wait_mid_message();
    rst_n = 1'b0;
    drop_message_rest();
    clear_tally();
    mark_droppable();
    beats_in_message = 0;
    wait_cycles(12);
    rst_n = 1'b1;
    next_cycle();
    csr_expect(AddrMessages, 0, "MESSAGES in the first cycle after reset");
    wait_drained(200000);
    check_counters();
  endtask

  longint bist_start_cycle;

  task automatic start_bist();
    bist_start       = 1'b1;
    bist_start_cycle = cycle;
    check_done_held  = 1'b0;
    wait_cycles(4);
    check_hold = 1'b1;
  endtask

  // Strobes sent while waiting for bist_done must stay unanswered.
  task automatic finish_bist(input longint from_cycle);
    logic [31:0] data;
    longint      elapsed;

    forever begin
      wait_sample();
      if (bist_done === 1'b1) break;
      next_cycle();
      if (cycle - from_cycle > 4000) fail("bist_done did not rise within 4,000 cycles");
      if ((cycle - from_cycle) % 400 == 200) csr_access(1'b0, AddrScratch, '0, 1'b0, data);
    end
    elapsed = cycle - from_cycle;
    next_cycle();
    $display("BIST done %0d cycles after start", elapsed);
    if (elapsed < 2550 || elapsed > 2720) fail($sformatf("bist_done rose %0d cycles after the run started", elapsed));
    if (bist_fail !== '0) fail($sformatf("bist_fail %b", bist_fail));

    // still held until bist_start falls
    check_done_held = 1'b1;
    wait_cycles(20);
    bist_start = 1'b0;
    check_hold = 1'b0;
  endtask

  task automatic test_bist();
    longint start_cycle;

    load_case("parser_corner");

    // run during traffic
    push_case(0, message_count);
    wait_cycles(300);
    wait_mid_message();
    start_bist();
    mark_fragment();
    mark_droppable();
    beats_in_message = 0;
    finish_bist(bist_start_cycle);
    start_cycle = cycle;
    while (last_accept_cycle < start_cycle) begin
      next_cycle();
      if (cycle - start_cycle > 100) fail("no beat taken within 100 cycles after bist_start fell");
    end
    wait_drained(200000);

    // second run
    start_bist();
    finish_bist(bist_start_cycle);

    // reset restarts a run
    start_bist();
    wait_cycles(1000);
    reset_partition(10);
    finish_bist(cycle);

    // reset clears the result
    check_done_held = 1'b0;
    reset_partition(10);
    wait_cycles(2);
    if (bist_done !== 1'b0 || bist_fail !== '0) fail("BIST status not cleared by reset");
    push_case(0, 5);
    wait_drained(50000);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    #(1.0);
    next_cycle();
    start_up();
    case (test_name)
      "workload":     test_workload();
      "corner":       test_corner();
      "backpressure": test_backpressure();
      "lanes":        test_lanes();
      "lane_busy":    test_lane_busy();
      "registers":    test_registers();
      "lane_sweep":   test_lane_sweep();
      "reset":        test_reset();
      "bist":         test_bist();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (pending_expected() != 0) fail($sformatf("%0d descriptors missing", pending_expected()));
    $display("descriptors %0d compared, %0d lost to reset or BIST, %0d beats, %0d stalled cycles",
             descriptors_received, descriptors_dropped, beats_accepted, stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    longint limit_cycles = 400000;
    #(1.0);
    wait (period_ns > 0.0);
    #(limit_cycles * period_ns);
    fail("watchdog");
  end

endmodule

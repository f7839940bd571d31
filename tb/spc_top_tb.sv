// ============================================================================
// spc_top_tb.sv
// Self-checking testbench of the dialog-correlator top
// ============================================================================

`timescale 1ns/1ps

module spc_top_tb;

  import spc_sip_tb_pkg::*;

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int Streams     = 4;
  localparam int MaxBeats    = 32768;
  localparam int MaxMessages = 8192;
  localparam int MaxRecords  = 4096;
  localparam int MaxLanes    = 10;
  localparam int TagFragment = -1;
  localparam int TagDirected = -2;

  // partition registers, at region p
  localparam logic [8:0]  RegLaneEnable = 9'h000;
  localparam logic [8:0]  RegMessages   = 9'h001;
  localparam logic [8:0]  RegBytes      = 9'h002;
  localparam logic [8:0]  RegTruncated  = 9'h003;
  localparam logic [8:0]  RegInvalid    = 9'h004;
  localparam logic [8:0]  RegLaneBusy   = 9'h005;
  localparam logic [8:0]  RegPartScratch = 9'h006;

  // top registers
  localparam logic [11:0] RegId         = 12'h800;
  localparam logic [11:0] RegScratch    = 12'h801;
  localparam logic [11:0] RegLookups    = 12'h802;
  localparam logic [11:0] RegIgnored    = 12'h808;
  localparam logic [11:0] RegExported   = 12'h809;
  localparam logic [11:0] RegQueueLevel = 12'h80a;
  localparam logic [31:0] IdValue       = 32'h5350_4331;

  // TAP
  localparam logic [3:0]  IrIdcode     = 4'b0001;
  localparam logic [3:0]  IrScan       = 4'b0010;
  localparam logic [3:0]  IrBistRun    = 4'b0100;
  localparam logic [3:0]  IrBistStatus = 4'b0101;
  localparam logic [3:0]  IrBypass     = 4'b1111;
  localparam logic [3:0]  IrCapture    = 4'b0101;
  localparam logic [31:0] IdcodeValue  = 32'h1535_0001;

  localparam string CounterNames [7] = '{"LOOKUPS", "HITS", "INSERTS", "CLOSES", "EVICTIONS", "MISSES", "IGNORED"};

  function automatic logic [11:0] partition_address(input int partition, input logic [8:0] offset);
    return {3'(partition), offset};
  endfunction

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real    period_ns;
  real    quarter_ns;
  real    half_ns;
  string  test_name;
  string  case_root;
  int     seed;
  logic   clk = 1'b0;
  logic   reg_clk = 1'b0;
  logic   tck = 1'b0;
  bit     tck_running = 1'b1;
  longint tck_edge = 0;
  longint cycle = 0;
  bit     failed = 1'b0;
  longint watchdog_cycles = 600000;

  initial begin : main_clock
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

  // reg_clk and tck start at offsets that keep their first edges off the clk grid.
  initial begin : register_clock
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // A stopped tck stays low and keeps its phase.
  initial begin : test_clock
    #7.7;
    forever begin
      if (tck_running) begin
        tck_edge++;
        tck = 1'b1;
        #10.0;
        tck = 1'b0;
        #10.0;
      end else begin
        #20.0;
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n    = 1'b0;
  logic [63:0]  s_tdata  [Streams];
  logic [7:0]   s_tkeep  [Streams];
  logic         s_tlast  [Streams];
  logic         s_tvalid [Streams];
  logic         s_tready [Streams];
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [11:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [55:0]  scan_out;

  initial begin
    for (int stream = 0; stream < Streams; stream++) begin
      s_tdata[stream]  = '0;
      s_tkeep[stream]  = '0;
      s_tlast[stream]  = 1'b0;
      s_tvalid[stream] = 1'b0;
    end
  end

  spc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (56'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, cycle %0d, %0.1f ns)", reason, test_name, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string record_differences(input logic [255:0] seen, input logic [255:0] expected);
    string names [13] = '{"signature", "invite_cseq", "from_tag", "to_tag", "caller_addr", "caller_port",
                          "callee_addr", "callee_port", "status_code", "reason", "stream", "answered", "valid"};
    int    low   [13] = '{0, 64, 96, 120, 144, 176, 192, 224, 240, 250, 252, 254, 255};
    int    high  [13] = '{63, 95, 119, 143, 175, 191, 223, 239, 249, 251, 253, 254, 255};
    string text = "";

    for (int field = 0; field < 13; field++) begin
      bit differs = 1'b0;
      for (int bit_index = low[field]; bit_index <= high[field]; bit_index++)
        if (seen[bit_index] !== expected[bit_index]) differs = 1'b1;
      if (differs) text = {text, " ", names[field]};
    end
    return text;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  typedef struct packed {
    logic [31:0] tag;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  logic [31:0]  meta          [0:32];
  logic [79:0]  load_beats    [0:MaxBeats-1];
  logic [255:0] load_words    [0:MaxMessages-1];
  logic [255:0] record_file   [0:MaxRecords-1];
  bit           desc_truncated [Streams][MaxMessages];
  bit           desc_invalid   [Streams][MaxMessages];
  beat_t        case_beats     [Streams][$];
  string        case_name;

  task automatic load_case(input string name);
    string directory;

    case_name = name;
    directory = {case_root, "/", name};
    $readmemh({directory, "/meta.hex"}, meta);
    if (!meta[32][1]) fail($sformatf("case %s is not a top-level case", name));
    if (meta[8] > MaxRecords) fail($sformatf("case %s has %0d records", name, meta[8]));

    for (int stream = 0; stream < Streams; stream++) begin
      int beat_count = int'(meta[stream]);
      int messages   = 0;

      if (beat_count > MaxBeats || meta[4 + stream] > MaxMessages)
        fail($sformatf("case %s stream %0d is larger than the bench holds", name, stream));
      $readmemh({directory, $sformatf("/s%0d.hex", stream)}, load_beats);
      $readmemh({directory, $sformatf("/d%0d.hex", stream)}, load_words);
      case_beats[stream].delete();
      for (int beat = 0; beat < beat_count; beat++) begin
        case_beats[stream].push_back({32'(messages), load_beats[beat][72], load_beats[beat][71:64],
                                      load_beats[beat][63:0]});
        if (load_beats[beat][72]) messages++;
      end
      if (beat_count > 0 && !load_beats[beat_count - 1][72])
        fail($sformatf("case %s stream %0d ends without tlast", name, stream));
      if (messages != int'(meta[4 + stream]))
        fail($sformatf("case %s stream %0d has %0d messages but %0d descriptors", name, stream, messages,
                       meta[4 + stream]));
      for (int message = 0; message < messages; message++) begin
        desc_truncated[stream][message] = load_words[message][244];
        desc_invalid[stream][message]   = !load_words[message][187];
      end
    end
    $readmemh({directory, "/export.hex"}, record_file);
    $display("case %s: beats %0d %0d %0d %0d, %0d records in %s order", name, meta[0], meta[1], meta[2], meta[3],
             meta[8], meta[32][0] ? "fixed" : "any");
  endtask

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  beat_t beat_queue       [Streams][$];
  beat_t beat_current     [Streams];
  bit    beat_presented   [Streams];
  bit    beat_taken       [Streams];
  int    beats_in_message [Streams];
  int    gap_percent = 0;

  initial begin
    for (int stream = 0; stream < Streams; stream++) begin
      beat_presented[stream]   = 1'b0;
      beat_taken[stream]       = 1'b0;
      beats_in_message[stream] = 0;
    end
  end

  function automatic void push_case_streams();
    for (int stream = 0; stream < Streams; stream++)
      foreach (case_beats[stream][index]) beat_queue[stream].push_back(case_beats[stream][index]);
  endfunction

  function automatic void push_text(input int stream, input string text, input int tag = TagDirected);
    int length = text.len();
    int beats  = length == 0 ? 1 : (length + 7) / 8;

    for (int beat = 0; beat < beats; beat++) begin
      beat_t entry;
      int    kept = length - 8 * beat > 8 ? 8 : length - 8 * beat;

      entry.tag  = 32'(tag);
      entry.last = beat == beats - 1;
      entry.keep = entry.last ? 8'((16'd1 << kept) - 1) : 8'hff;
      entry.data = '0;
      for (int index = 0; index < kept; index++) entry.data[8 * index +: 8] = text[8 * beat + index];
      beat_queue[stream].push_back(entry);
    end
  endfunction

  function automatic void stop_streams();
    for (int stream = 0; stream < Streams; stream++) begin
      beat_queue[stream].delete();
      beat_presented[stream] = 1'b0;
    end
  endfunction

  // rest of message as fragment
  function automatic void mark_fragment(input int stream);
    if (beat_presented[stream]) begin
      beat_current[stream].tag = 32'(TagFragment);
      if (beat_current[stream].last) return;
    end
    for (int index = 0; index < beat_queue[stream].size(); index++) begin
      beat_queue[stream][index].tag = 32'(TagFragment);
      if (beat_queue[stream][index].last) break;
    end
  endfunction

  function automatic int beat_bytes(input logic last, input logic [7:0] keep);
    int count = 0;

    if (!last) return 8;
    while (count < 8 && keep[count]) count++;
    return count;
  endfunction

  function automatic bit streams_empty();
    for (int stream = 0; stream < Streams; stream++)
      if (beat_queue[stream].size() > 0 || (beat_presented[stream] && !beat_taken[stream])) return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Expected records and counters
  // ==========================================================================

  bit           record_ordered = 1'b1;
  bit           record_subset  = 1'b0;
  logic [255:0] record_queue [$];
  int           record_bag [string];
  int           records_outstanding = 0;
  int           records_received    = 0;

  // counters since rst_n
  longint expected_top    [7];
  int     tally_messages  [Streams];
  longint tally_bytes     [Streams];
  int     tally_truncated [Streams];
  int     tally_invalid   [Streams];
  int     tally_exported;

  function automatic void clear_tally();
    for (int index = 0; index < 7; index++) expected_top[index] = 0;
    for (int stream = 0; stream < Streams; stream++) begin
      tally_messages[stream]  = 0;
      tally_bytes[stream]     = 0;
      tally_truncated[stream] = 0;
      tally_invalid[stream]   = 0;
    end
    tally_exported = 0;
  endfunction

  function automatic void add_top(input int lookups, input int hits, input int inserts, input int closes,
                                  input int evictions, input int misses, input int ignored);
    expected_top[0] += lookups;
    expected_top[1] += hits;
    expected_top[2] += inserts;
    expected_top[3] += closes;
    expected_top[4] += evictions;
    expected_top[5] += misses;
    expected_top[6] += ignored;
  endfunction

  function automatic void clear_records(input bit ordered);
    record_queue.delete();
    record_bag.delete();
    records_outstanding = 0;
    record_ordered      = ordered;
    record_subset       = 1'b0;
  endfunction

  function automatic void expect_record(input logic [255:0] record);
    string key = $sformatf("%064h", record);

    if (record_ordered) record_queue.push_back(record);
    else if (record_bag.exists(key)) record_bag[key]++;
    else record_bag[key] = 1;
    records_outstanding++;
  endfunction

  function automatic void expect_case(input bit counters);
    clear_records(meta[32][0]);
    for (int index = 0; index < int'(meta[8]); index++) expect_record(record_file[index]);
    if (counters) add_top(meta[9], meta[10], meta[11], meta[12], meta[13], meta[14], meta[15]);
  endfunction

  logic [255:0] record_log [$];
  bit           record_logging = 1'b0;

  function automatic void receive_record(input logic [255:0] record);
    string key = $sformatf("%064h", record);

    if (record_logging) record_log.push_back(record);
    tally_exported++;
    records_received++;
    if (record_ordered) begin
      if (record_queue.size() == 0) fail($sformatf("record %064h with none expected", record));
      if (record !== record_queue[0]) begin
        $display("expected %064h", record_queue[0]);
        $display("seen     %064h", record);
        fail($sformatf("record %0d differs in%s", records_received - 1, record_differences(record, record_queue[0])));
      end
      void'(record_queue.pop_front());
    end else begin
      if (!record_bag.exists(key) || record_bag[key] == 0) fail($sformatf("record %s not expected", key));
      record_bag[key]--;
    end
    records_outstanding--;
  endfunction

  function automatic void message_finished(input int stream, input int tag, input int beats);
    tally_messages[stream]++;
    if (tag == TagFragment) begin
      tally_invalid[stream]++;
      if (beats > 256) tally_truncated[stream]++;
    end else if (tag >= 0) begin
      if (desc_invalid[stream][tag]) tally_invalid[stream]++;
      if (desc_truncated[stream][tag]) tally_truncated[stream]++;
    end
  endfunction

  // ==========================================================================
  // Per-cycle driving and checking
  // ==========================================================================

  typedef enum {ExportAlways, ExportNever, ExportRandom} export_mode_t;

  export_mode_t export_mode     = ExportAlways;
  int           export_low_left = 0;
  bit           check_quiet     = 1'b0;
  bit           disturbed       = 1'b1;
  bit           hold_registers  = 1'b0;
  bit           monitor_on      = 1'b0;
  longint       stall_cycles    = 0;
  bit           previous_stall  = 1'b0;
  logic [255:0] previous_record = '0;
  longint       beats_accepted    [Streams];
  longint       bytes_accepted    [Streams];
  longint       last_accept_cycle [Streams];

  // throughput window
  bit     measure            = 1'b0;
  longint measure_total      = 0;
  longint window_start_cycle = -1;
  longint window_start_bytes = 0;
  longint window_end_cycle   = -1;
  longint window_end_bytes   = 0;

  initial begin
    for (int stream = 0; stream < Streams; stream++) begin
      beats_accepted[stream]    = 0;
      bytes_accepted[stream]    = 0;
      last_accept_cycle[stream] = 0;
    end
    clear_tally();
  end

  function automatic longint total_bytes();
    longint sum = 0;

    for (int stream = 0; stream < Streams; stream++) sum += bytes_accepted[stream];
    return sum;
  endfunction

  function automatic void drive_cycle();
    for (int stream = 0; stream < Streams; stream++) begin
      if (beat_taken[stream]) begin
        beat_presented[stream] = 1'b0;
        beat_taken[stream]     = 1'b0;
      end
      if (!beat_presented[stream] && beat_queue[stream].size() > 0) begin
        if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
          beat_current[stream]   = beat_queue[stream].pop_front();
          beat_presented[stream] = 1'b1;
        end
      end
      s_tvalid[stream] = beat_presented[stream];
      s_tdata[stream]  = beat_presented[stream] ? beat_current[stream].data : {$urandom, $urandom};
      s_tkeep[stream]  = beat_presented[stream] ? beat_current[stream].keep : 8'($urandom);
      s_tlast[stream]  = beat_presented[stream] ? beat_current[stream].last : 1'($urandom);
    end

    case (export_mode)
      ExportAlways: m_axis_tready = 1'b1;
      ExportNever:  m_axis_tready = 1'b0;
      default: begin
        if (export_low_left > 0) begin
          export_low_left--;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(999) < 3) begin
          export_low_left = $urandom_range(300, 40);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = $urandom_range(99) < 50;
        end
      end
    endcase
  endfunction

  function automatic void sample_cycle();
    // Outputs are not judged until the first reset has acted, because gate-level runs start at random.
    if (!monitor_on) return;

    // held by reset or BIST
    if (check_quiet) begin
      for (int stream = 0; stream < Streams; stream++)
        if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in reset or BIST", stream));
      if (m_axis_tvalid) fail("m_axis_tvalid high in reset or BIST");
    end

    // export stream
    if (m_axis_tvalid && m_axis_tlast !== 1'b1) fail("m_axis_tlast low with m_axis_tvalid");
    if (previous_stall && !disturbed) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before m_axis_tready");
      if (m_axis_tdata !== previous_record) fail("m_axis_tdata changed while m_axis_tvalid high and m_axis_tready low");
    end
    if (m_axis_tvalid && m_axis_tready) receive_record(m_axis_tdata);
    previous_stall  = m_axis_tvalid && !m_axis_tready;
    if (previous_stall) stall_cycles++;
    previous_record = m_axis_tdata;

    // input streams
    for (int stream = 0; stream < Streams; stream++) begin
      if (s_tvalid[stream] && s_tready[stream]) begin
        int bytes = beat_bytes(beat_current[stream].last, beat_current[stream].keep);

        beat_taken[stream] = 1'b1;
        beats_accepted[stream]++;
        bytes_accepted[stream] += bytes;
        tally_bytes[stream] += bytes;
        last_accept_cycle[stream] = cycle;
        beats_in_message[stream]++;
        if (beat_current[stream].last) begin
          message_finished(stream, int'($signed(beat_current[stream].tag)), beats_in_message[stream]);
          beats_in_message[stream] = 0;
        end
      end
    end

    // The steady-state window runs from a tenth of the bytes until the first stream runs dry.
    if (measure) begin
      if (window_start_cycle < 0 && total_bytes() * 10 >= measure_total) begin
        window_start_cycle = cycle;
        window_start_bytes = total_bytes();
      end
      if (window_end_cycle < 0) begin
        for (int stream = 0; stream < Streams; stream++) begin
          if (beat_queue[stream].size() == 0 && (!beat_presented[stream] || beat_taken[stream])) begin
            window_end_cycle = cycle;
            window_end_bytes = total_bytes();
          end
        end
      end
    end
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
  // Register port monitor
  // ==========================================================================

  bit          previous_ack = 1'b0;
  logic [31:0] previous_rdata;

  initial begin : register_monitor
    forever begin
      @(posedge reg_clk);
      #7.5;
      if (reg_rst_n && reg_ack && !previous_ack) begin
        if (!reg_req) fail("reg_ack rose without reg_req");
        if (hold_registers) fail("register access acknowledged during BIST");
      end
      if (reg_rst_n && reg_ack && previous_ack && reg_rdata !== previous_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack high", previous_rdata, reg_rdata));
      previous_ack   = reg_rst_n && reg_ack;
      previous_rdata = reg_rdata;
    end
  end

  // ==========================================================================
  // Register relay timing
  // ==========================================================================

  // reg_clk edges from reg_req first sampled high to reg_ack high, and
  // between two rises of reg_ack
  localparam int AckLatency = 3;
  localparam int AckPeriod  = 6;

  bit     relay_timed      = 1'b0;
  longint reg_cycle        = 0;
  longint request_cycle    = -1;
  longint ack_rise_cycle   = -1;
  bit     request_previous = 1'b0;
  bit     ack_previous     = 1'b0;

  // Inputs change 2.5 ns or 8 ns after an edge, so the value read at the
  // edge is the value that the edge samples.
  initial begin : relay_timing
    forever begin
      @(posedge reg_clk);
      reg_cycle++;
      if (reg_req && !request_previous) request_cycle = reg_cycle;
      request_previous = reg_req;
      #7.5;
      if (reg_ack && !ack_previous) begin
        longint expected;

        expected = request_cycle + AckLatency;
        if (ack_rise_cycle >= 0 && ack_rise_cycle + AckPeriod > expected) expected = ack_rise_cycle + AckPeriod;
        if (relay_timed && reg_cycle != expected)
          fail($sformatf("reg_ack rose %0d cycles after reg_req was sampled and %0d after its last rise, not %0d",
                         reg_cycle - request_cycle, reg_cycle - ack_rise_cycle, expected - request_cycle));
        ack_rise_cycle = reg_cycle;
      end
      ack_previous = reg_ack;
    end
  end

  // ==========================================================================
  // TAP monitor
  // ==========================================================================

  int trst_pulses = 0;

  always @(negedge trst_n) trst_pulses++;

  initial begin : tdo_monitor
    forever begin
      logic tdo_early;
      int   pulses;

      @(negedge tck);
      #9.0;
      tdo_early = tdo;
      pulses    = trst_pulses;
      @(posedge tck);
      #1.0;
      if (trst_n && pulses == trst_pulses && tdo !== tdo_early) fail("tdo changed at the rising edge of tck");
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // The main thread acts 1 ps after the cycle loop drives, so that its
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

  // register port

  task automatic reg_edge();
    @(posedge reg_clk);
    #2.5;
  endtask

  task automatic reg_raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data, input logic [11:0] address);
    int waited = 0;

    forever begin
      #5.0;
      if (reg_ack) break;
      reg_edge();
      waited++;
      if (waited > 3000) fail($sformatf("no reg_ack for %03h within 3,000 reg_clk cycles", address));
    end
    data = reg_rdata;
  endtask

  task automatic reg_release();
    int waited = 0;

    reg_edge();
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    forever begin
      #5.0;
      if (!reg_ack) break;
      reg_edge();
      waited++;
      if (waited > 100) fail("reg_ack stayed high after reg_req fell");
    end
  endtask

  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    reg_edge();
    reg_raise(write, address, data);
    reg_wait_ack(read_data, address);
    reg_release();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (%03h) read %08h, expected %08h", what, address, data, expected));
  endtask

  // The fastest legal host answers within the reg_clk cycle in which it
  // sees reg_ack change, so the next reg_req follows the fall of reg_ack by
  // one edge. Sampling is at 8 ns, after the monitor, and inputs change
  // there with 2 ns of setup left. Start on reg_edge() and chain the calls.
  task automatic reg_back_to_back(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    int waited = 0;

    reg_raise(write, address, data);
    forever begin
      @(posedge reg_clk);
      #8.0;
      if (reg_ack) break;
      waited++;
      if (waited > 3000) fail($sformatf("no reg_ack for %03h within 3,000 reg_clk cycles", address));
    end
    read_data = reg_rdata;

    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 12'($urandom);
    reg_wdata = $urandom;
    waited    = 0;
    forever begin
      @(posedge reg_clk);
      #8.0;
      if (!reg_ack) break;
      waited++;
      if (waited > 100) fail("reg_ack stayed high after reg_req fell");
    end
  endtask

  // TAP

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(posedge tck);
    #5.0;
    tms = tms_value;
    tdi = tdi_value;
    #10.0;
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    bit ignored;
    repeat (count) tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    bit ignored;
    repeat (5) tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // Scans start and end in Run-Test/Idle.
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit ignored;

    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) tap_clock(index == 3, instruction[index], captured[index]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit ignored;

    data_out = '0;
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) tap_clock(index == length - 1, data_in[index], data_out[index]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_load(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== IrCapture) fail($sformatf("IR captured %b, expected %b", captured, IrCapture));
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'($urandom), data);
    if (data[31:0] !== IdcodeValue) fail($sformatf("IDCODE %08h %s", data[31:0], what));
  endtask

  // tms is low as trst_n rises, so the first edge after it already moves to Run-Test/Idle.
  task automatic tap_trst(input int tck_cycles);
    @(posedge tck);
    #5.0;
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (tck_cycles) @(posedge tck);
    #5.0;
    trst_n = 1'b1;
    tms    = 1'b0;
  endtask

  // resets and phases

  int          lanes;
  logic [31:0] all_lanes;

  task automatic wait_streams_ready(input int limit);
    int waited = 0;

    forever begin
      bit ready = 1'b1;

      wait_sample();
      for (int stream = 0; stream < Streams; stream++) if (!s_tready[stream]) ready = 1'b0;
      next_cycle();
      if (ready) break;
      waited++;
      if (waited > limit) fail($sformatf("streams not ready within %0d cycles", limit));
    end
  endtask

  // The quiet window starts six cycles after rst_n falls, when the synchronizer has surely acted.
  task automatic main_reset(input int hold_cycles, input int fragment_stream);
    next_cycle();
    rst_n     = 1'b0;
    disturbed = 1'b1;
    if (fragment_stream >= 0) mark_fragment(fragment_stream);
    wait_cycles(6);
    check_quiet = 1'b1;
    clear_tally();
    for (int stream = 0; stream < Streams; stream++) beats_in_message[stream] = 0;
    wait_cycles(hold_cycles);
    rst_n = 1'b1;
    next_cycle();
    check_quiet = 1'b0;
    next_cycle();
    disturbed = 1'b0;
  endtask

  // The streams are sampled just before the fourth edge after rst_n falls.
  // Only a bypassed synchronizer (test mode) shows the reset there, because
  // the top's reset register and the partition's add one edge each in every
  // mode. Callers
  // let tck run for two cycles after an instruction update first, because the
  // TAP may register its decode of SCAN.
  task automatic reset_shows_early(output bit early);
    wait_streams_ready(2000);
    rst_n     = 1'b0;
    disturbed = 1'b1;
    wait_sample();
    next_cycle();
    wait_sample();
    next_cycle();
    wait_sample();
    next_cycle();
    wait_sample();
    early = 1'b0;
    for (int stream = 0; stream < Streams; stream++) if (!s_tready[stream]) early = 1'b1;
    next_cycle();
    wait_cycles(10);
    clear_tally();
    rst_n = 1'b1;
    wait_cycles(2);
    disturbed = 1'b0;
    wait_streams_ready(2000);
  endtask

  task automatic wait_streams_empty(input int limit);
    int waited = 0;

    while (!streams_empty()) begin
      next_cycle();
      waited++;
      if (waited > limit) fail($sformatf("streams not drained within %0d cycles", limit));
    end
  endtask

  // Every message is looked up or ignored once.
  task automatic wait_table_done();
    logic [31:0] lookups;
    logic [31:0] ignored;
    int          messages = 0;

    for (int stream = 0; stream < Streams; stream++) messages += tally_messages[stream];
    if (expected_top[0] + expected_top[6] != messages)
      fail($sformatf("bench expects %0d lookups and %0d ignored for %0d messages", expected_top[0],
                     expected_top[6], messages));
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(RegLookups, lookups);
      reg_read(RegIgnored, ignored);
      if (lookups + ignored == messages) return;
      if (lookups + ignored > messages) break;
    end
    fail($sformatf("LOOKUPS %0d and IGNORED %0d for %0d messages", lookups, ignored, messages));
  endtask

  task automatic wait_records(input int limit);
    int waited = 0;

    next_cycle();
    while (records_outstanding > 0) begin
      next_cycle();
      waited++;
      if (waited > limit) fail($sformatf("%0d records missing after %0d cycles", records_outstanding, limit));
    end
  endtask

  task automatic check_counters();
    for (int index = 0; index < 7; index++)
      reg_expect(RegLookups + 12'(index), 32'(expected_top[index]), CounterNames[index]);
    for (int stream = 0; stream < Streams; stream++) begin
      reg_expect(partition_address(stream, RegMessages), tally_messages[stream], $sformatf("MESSAGES %0d", stream));
      reg_expect(partition_address(stream, RegBytes), 32'(tally_bytes[stream]), $sformatf("BYTES %0d", stream));
      reg_expect(partition_address(stream, RegTruncated), tally_truncated[stream], $sformatf("TRUNCATED %0d", stream));
      reg_expect(partition_address(stream, RegInvalid), tally_invalid[stream], $sformatf("INVALID %0d", stream));
    end
    reg_expect(RegExported, tally_exported, "EXPORTED");
    reg_expect(RegQueueLevel, 0, "QUEUE_LEVEL");
  endtask

  // A case sent once without interruption must also match meta.hex.
  task automatic check_case_tally();
    for (int stream = 0; stream < Streams; stream++) begin
      if (tally_bytes[stream] != meta[16 + stream] || tally_messages[stream] != meta[20 + stream] ||
          tally_truncated[stream] != meta[24 + stream] || tally_invalid[stream] != meta[28 + stream])
        fail($sformatf("stream %0d traffic (%0d bytes, %0d messages, %0d truncated, %0d invalid) differs from meta.hex",
                       stream, tally_bytes[stream], tally_messages[stream], tally_truncated[stream],
                       tally_invalid[stream]));
    end
    if (tally_exported != meta[8]) fail($sformatf("%0d records exported, meta.hex has %0d", tally_exported, meta[8]));
  endtask

  task automatic finish_phase(input bit whole_case);
    wait_streams_empty(400000);
    wait_table_done();
    wait_records(20000);
    wait_cycles(50);
    if (whole_case) check_case_tally();
    check_counters();
  endtask

  task automatic start_up();
    logic [31:0] data;

    // all resets held
    #100.0;
    next_cycle();
    monitor_on  = 1'b1;
    check_quiet = 1'b1;
    #100.0;
    @(posedge tck);
    #5.0;
    trst_n = 1'b1;
    reg_edge();
    reg_rst_n = 1'b1;
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
    check_quiet = 1'b0;
    next_cycle();
    disturbed = 1'b0;
    tap_idle(1);

    // LANES from LANE_ENABLE
    reg_read(partition_address(0, RegLaneEnable), data);
    lanes = 0;
    while (lanes < 32 && data[lanes]) lanes++;
    all_lanes = (32'd1 << lanes) - 1;
    if (lanes < 6 || lanes > MaxLanes || data != all_lanes)
      fail($sformatf("LANE_ENABLE reset value %08h is not 6 to 10 low bits", data));
    $display("LANES %0d", lanes);
    reg_expect(RegId, IdValue, "ID");
    next_cycle();
  endtask

  // ==========================================================================
  // Directed scenarios
  // ==========================================================================

  // The 486 after a long INVITE finishes parsing first but must be released second.
  task automatic scenario_long_invite(input int stream);
    string call_id = "4f2c9e1b77@client.example.com";
    string invite  = sip_request("INVITE", call_id, 1, "7a31f0", "", sdp_body("10.1.2.3", 40000), 1500);
    string busy    = sip_response(486, call_id, 1, "INVITE", "7a31f0", "c0ffee", "");

    if (invite.len() < 1700 || invite.len() > 2040) fail($sformatf("directed INVITE of %0d bytes", invite.len()));
    push_text(stream, invite);
    push_text(stream, busy);
    expect_record(make_record(call_id, 1, "7a31f0", "", ipv4(10, 1, 2, 3), 40000, 0, 0, 486, ReasonFailed,
                              stream, 1'b0));
    add_top(2, 1, 1, 1, 0, 0, 0);
  endtask

  // failed call, then Call-ID reused
  task automatic scenario_reuse(input int stream);
    string call_id = "reuse-81d3a6@client.example.com";

    push_text(stream, sip_request("INVITE", call_id, 1, "aa01", "", sdp_body("192.0.2.10", 5004), 0));
    push_text(stream, sip_response(486, call_id, 1, "INVITE", "aa01", "bb01", ""));
    expect_record(make_record(call_id, 1, "aa01", "", ipv4(192, 0, 2, 10), 5004, 0, 0, 486, ReasonFailed,
                              stream, 1'b0));

    push_text(stream, sip_request("INVITE", call_id, 1, "aa02", "", sdp_body("192.0.2.11", 5006), 0));
    push_text(stream, sip_response(180, call_id, 1, "INVITE", "aa02", "bb02", sdp_body("198.51.100.1", 7000)));
    push_text(stream, sip_response(200, call_id, 1, "INVITE", "aa02", "bb02", ""));
    push_text(stream, sip_request("ACK", call_id, 1, "aa02", "bb02", "", 0));
    push_text(stream, sip_request("BYE", call_id, 2, "aa02", "bb02", "", 0));
    push_text(stream, sip_response(200, call_id, 2, "BYE", "aa02", "bb02", ""));
    expect_record(make_record(call_id, 1, "aa02", "bb02", ipv4(192, 0, 2, 11), 5006, ipv4(198, 51, 100, 1), 7000,
                              200, ReasonCompleted, stream, 1'b1));
    add_top(8, 6, 2, 2, 0, 0, 0);
  endtask

  // Start lines of the wrong form make every stream's messages ignored, with
  // Call-ID and CSeq present. Each counts as an invalid descriptor.
  task automatic scenario_invalid_start();
    string starts [4] = '{"SIP/2.0 700 Weird", "SIP/2.0 099 Early", "invite sip:callee@example.net SIP/2.0",
                          "INVITE sip:callee@example.net"};

    for (int stream = 0; stream < Streams; stream++)
      foreach (starts[index])
        push_text(stream, {starts[index], Crlf, $sformatf("Call-ID: invalid-%0d-%0d@client.example.com", stream, index),
                           Crlf, "CSeq: 1 INVITE", Crlf, Crlf}, TagFragment);
    add_top(0, 0, 0, 0, 0, 0, 4 * Streams);
  endtask

  // A 200 without CSeq does nothing, so the 486 still closes the dialog as failed.
  task automatic scenario_no_cseq(input int stream);
    string call_id = "nocseq-2b7e@client.example.com";

    push_text(stream, sip_request("INVITE", call_id, 1, "nc01", "", sdp_body("192.0.2.50", 5010), 0));
    push_text(stream, {"SIP/2.0 200 OK", Crlf,
                       "From: <sip:caller@example.com>;tag=nc01", Crlf,
                       "To: <sip:callee@example.net>;tag=nc02", Crlf,
                       "Call-ID: ", call_id, Crlf, Crlf});
    push_text(stream, sip_response(486, call_id, 1, "INVITE", "nc01", "nc02", ""));
    expect_record(make_record(call_id, 1, "nc01", "", ipv4(192, 0, 2, 50), 5010, 0, 0, 486, ReasonFailed,
                              stream, 1'b0));
    add_top(3, 2, 1, 1, 0, 0, 0);
  endtask

  // retransmitted 407 for old CSeq
  task automatic scenario_retransmission(input int stream);
    string call_id = "retx-5e0c47@client.example.com";
    string body    = sdp_body("203.0.113.5", 6000);

    push_text(stream, sip_request("INVITE", call_id, 1, "cc01", "", body, 0));
    push_text(stream, sip_response(407, call_id, 1, "INVITE", "cc01", "dd01", ""));
    push_text(stream, sip_request("INVITE", call_id, 2, "cc01", "", body, 0));
    push_text(stream, sip_response(407, call_id, 1, "INVITE", "cc01", "dd01", ""));
    push_text(stream, sip_response(486, call_id, 2, "INVITE", "cc01", "dd02", ""));
    expect_record(make_record(call_id, 1, "cc01", "", ipv4(203, 0, 113, 5), 6000, 0, 0, 407, ReasonFailed,
                              stream, 1'b0));
    expect_record(make_record(call_id, 2, "cc01", "", ipv4(203, 0, 113, 5), 6000, 0, 0, 486, ReasonFailed,
                              stream, 1'b0));
    add_top(5, 3, 2, 2, 0, 0, 0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    relay_timed = 1'b1;

    load_case("top_workload");
    expect_case(1'b1);
    measure_total = meta[16] + meta[17] + meta[18] + meta[19];
    push_case_streams();
    measure = 1'b1;
    wait_streams_empty(400000);
    if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle) fail("no throughput window");
    $display("FIGURE bytes_per_kcycle %0d",
             (window_end_bytes - window_start_bytes) * 1000 / (window_end_cycle - window_start_cycle));
    finish_phase(1'b1);
  endtask

  task automatic test_dialogs();
    load_case("top_dialogs");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b1);

    main_reset(10, -1);
    clear_records(1'b1);
    scenario_invalid_start();
    scenario_long_invite(1);
    finish_phase(1'b0);
    scenario_reuse(0);
    scenario_retransmission(0);
    scenario_no_cseq(0);
    finish_phase(1'b0);

    main_reset(10, -1);
    load_case("top_evict");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b1);
  endtask

  task automatic test_backpressure();
    logic [31:0] level;
    longint      start_cycle;

    relay_timed = 1'b1;
    load_case("top_backpressure");
    expect_case(1'b1);
    push_case_streams();
    gap_percent = 10;
    export_mode = ExportRandom;
    wait_cycles(1500);

    // export stalled until streams stop
    export_mode = ExportNever;
    start_cycle = cycle;
    forever begin
      bit stopped = 1'b1;

      wait_cycles(100);
      for (int stream = 0; stream < Streams; stream++) begin
        if (cycle - last_accept_cycle[stream] < 600) stopped = 1'b0;
        if (beat_queue[stream].size() == 0) fail("case too short to fill the export queue");
      end
      if (stopped) break;
      if (cycle - start_cycle > 30000) fail("streams still accepting 30,000 cycles after m_axis_tready fell");
    end
    reg_read(RegQueueLevel, level);
    if (level != 64) fail($sformatf("QUEUE_LEVEL %0d with the queue stalled", level));
    next_cycle();
    if (!m_axis_tvalid) fail("m_axis_tvalid low with a full queue");
    export_mode = ExportRandom;
    finish_phase(1'b1);
  endtask

  // Fill dialogs close while the export queue fills, backlog dialogs close
  // behind them, so every partition has descriptors waiting when
  // m_axis_tready rises. Each close gives one record, and the records leave
  // in the order in which the table took the descriptors.
  task automatic test_arbitration();
    int          fill    = 16;
    int          backlog = lanes;
    int          passed_over [Streams];
    int          waiting [Streams];
    logic [31:0] level;
    int          polls = 0;

    relay_timed = 1'b1;
    clear_records(1'b0);

    // dialogs, cseq 1 to fill and cseq 2 for the backlog
    for (int round = 0; round < fill + backlog; round++) begin
      for (int stream = 0; stream < Streams; stream++) begin
        int    cseq    = round < fill ? 1 : 2;
        string call_id = $sformatf("arb-%0d-%0d@client.example.com", stream, round);
        string tag     = $sformatf("f%0d%02d", stream, round);
        string address = $sformatf("10.%0d.%0d.9", stream, round);

        push_text(stream, sip_request("INVITE", call_id, cseq, tag, "", sdp_body(address, 4000 + 2 * round), 0));
        expect_record(make_record(call_id, cseq, tag, "", ipv4(10, stream, round, 9), 4000 + 2 * round, 0, 0, 486,
                                  ReasonFailed, stream, 1'b0));
        add_top(1, 0, 1, 0, 0, 0, 0);
      end
    end
    wait_streams_empty(100000);
    wait_table_done();

    // queue filled
    export_mode = ExportNever;
    add_top(Streams * (fill + backlog), Streams * (fill + backlog), 0, Streams * (fill + backlog), 0, 0, 0);
    for (int round = 0; round < fill; round++)
      for (int stream = 0; stream < Streams; stream++)
        push_text(stream, sip_response(486, $sformatf("arb-%0d-%0d@client.example.com", stream, round), 1, "INVITE",
                                       $sformatf("f%0d%02d", stream, round), "t1", ""));
    do begin
      reg_read(RegQueueLevel, level);
      polls++;
      if (polls > 2000) fail($sformatf("QUEUE_LEVEL %0d after the fill closes", level));
    end while (level != 64);

    // backlog waiting in every partition
    for (int round = fill; round < fill + backlog; round++)
      for (int stream = 0; stream < Streams; stream++)
        push_text(stream, sip_response(486, $sformatf("arb-%0d-%0d@client.example.com", stream, round), 2, "INVITE",
                                       $sformatf("f%0d%02d", stream, round), "t2", ""));
    wait_streams_empty(20000);
    wait_cycles(3000);
    reg_read(RegQueueLevel, level);
    if (level != 64) fail($sformatf("QUEUE_LEVEL %0d with the backlog waiting", level));

    // release
    record_log.delete();
    record_logging = 1'b1;
    export_mode    = ExportAlways;
    wait_records(20000);
    record_logging = 1'b0;

    // A partition with a descriptor waiting is passed over at most three times.
    for (int stream = 0; stream < Streams; stream++) begin
      passed_over[stream] = 0;
      waiting[stream]     = backlog;
    end
    foreach (record_log[index]) begin
      int stream = int'(record_log[index][253:252]);

      if (record_log[index][95:64] != 2) continue;
      for (int other = 0; other < Streams; other++) begin
        if (other == stream || waiting[other] == 0) continue;
        passed_over[other]++;
        if (passed_over[other] > 3)
          fail($sformatf("partition %0d passed over %0d times with a descriptor waiting", other, passed_over[other]));
      end
      passed_over[stream] = 0;
      waiting[stream]--;
    end
    finish_phase(1'b0);
  endtask

  // Call-ID triples found with the model's hash. The first shares bank 0
  // row 71 in half A and bank 3 row 10 in half B, the second bank 1 row 215
  // and bank 2 row 184.
  localparam string AgeCallIds [2][3] = '{
    '{"age-18015@sbc1.voice.example.net", "age-20357@sbc1.voice.example.net", "age-22888@sbc1.voice.example.net"},
    '{"age-18005@sbc1.voice.example.net", "age-20347@sbc1.voice.example.net", "age-22898@sbc1.voice.example.net"}
  };
  localparam int    AgeBanks   [2][2] = '{'{0, 3}, '{1, 2}};

  // Ages count exactly below AgeExact lookups and saturate at AgeLimit.
  // In between the table may count in coarse steps, so two unequal ages
  // have a defined victim only if they differ by 1/AgeTolerance of the
  // greater.
  localparam longint AgeExact     = 64'd1 << 19;
  localparam longint AgeLimit     = 64'd1 << 43;
  localparam longint AgeTolerance = 4000;
  localparam int     MissBatch    = 8192;

  function automatic logic [17:0] candidate_slots(input string call_id);
    logic [63:0] key = crc64(call_id);
    logic [31:0] mix = key[63:32] ^ key[31:0];

    return {mix[16], mix[24:17], mix[0], mix[8:1]};
  endfunction

  // Call-IDs of the misses. Those of set 1 all have their half A candidate
  // in bank 0, so that bank 1 is free at every issue.
  localparam int MissIds [2][Streams] = '{'{0, 1, 2, 3}, '{2, 3, 6, 7}};

  // OPTIONS requests that miss, spread over the four streams
  task automatic push_misses(input int count, input int set = 0);
    for (int index = 0; index < count; index++)
      push_text(index % Streams, {"OPTIONS sip:p SIP/2.0", Crlf, $sformatf("i:f%0d", MissIds[set][index % Streams]), Crlf,
                                  Crlf});
    add_top(count, 0, 0, 0, 0, count, 0);
  endtask

  task automatic wait_looked_up();
    wait_streams_empty(100000);
    wait_table_done();
  endtask

  // in batches, to keep the beat queues short on long runs
  task automatic run_misses(input int count, input int set = 0);
    for (int done = 0; done < count; done += MissBatch) begin
      push_misses((count - done < MissBatch) ? count - done : MissBatch, set);
      wait_streams_empty(100000);
    end
    wait_table_done();
  endtask

  function automatic longint capped_age(input longint lookups);
    return (lookups < AgeLimit) ? lookups : AgeLimit;
  endfunction

  // 0 for half A, 1 for half B, -1 where the ages leave it open
  function automatic int age_victim(input longint age_a, input longint age_b);
    longint older      = (age_a > age_b) ? age_a : age_b;
    longint difference = (age_a > age_b) ? age_a - age_b : age_b - age_a;

    if (age_a != age_b && older >= AgeExact && difference * AgeTolerance < older) return -1;
    return (age_b > age_a) ? 1 : 0;
  endfunction

  // K0 and K1 of a triple are inserted at s = 0 and 1, one of them is hit
  // after before_hit more lookups, and K2 evicts after after_hit more. The
  // older is expected out. With K2 at s = 4,100, 12,292 or 20,484, the
  // difference of the 12-bit sequence numbers alone would give the idle
  // key an age of 3 or 4, so it stays the older only if the table keeps
  // ages across the wrap.
  task automatic evict_age_sequence(input int triple, input int hit_key, input int before_hit,
                                    input int after_hit);
    string  addresses [3] = '{"192.0.2.20", "192.0.2.21", "192.0.2.22"};
    int     evict_at      = before_hit + after_hit + 3;
    longint ages      [2];
    int     victim;

    main_reset(10, -1);
    clear_records(1'b1);
    for (int key = 0; key < 2; key++) begin
      push_text(0, sip_request("INVITE", AgeCallIds[triple][key], 1, $sformatf("a%0d", key), "",
                               sdp_body(addresses[key], 5020 + 2 * key), 0));
      add_top(1, 0, 1, 0, 0, 0, 0);
      wait_looked_up();
    end

    run_misses(before_hit);
    push_text(0, sip_request("OPTIONS", AgeCallIds[triple][hit_key], 2, $sformatf("a%0d", hit_key), "", "", 0));
    add_top(1, 1, 0, 0, 0, 0, 0);
    wait_looked_up();
    run_misses(after_hit);

    // expected victim
    for (int key = 0; key < 2; key++)
      ages[key] = capped_age((key == hit_key) ? after_hit + 1 : evict_at - key);
    victim = age_victim(ages[0], ages[1]);
    if (victim < 0) fail($sformatf("ages %0d and %0d have no defined victim", ages[0], ages[1]));

    push_text(0, sip_request("INVITE", AgeCallIds[triple][2], 1, "a2", "", sdp_body(addresses[2], 5024), 0));
    add_top(1, 0, 1, 0, 1, 0, 0);
    expect_record(make_record(AgeCallIds[triple][victim], 1, $sformatf("a%0d", victim), "",
                              ipv4(192, 0, 2, 20 + victim), 5020 + 2 * victim, 0, 0, 0, ReasonEvicted, 0, 1'b0));
    $display("evict_age: banks %0d and %0d, K2 at s = %0d, K%0d hit at s = %0d, ages %0d and %0d, K%0d evicted",
             AgeBanks[triple][0], AgeBanks[triple][1], evict_at, hit_key, before_hit + 2, ages[0], ages[1], victim);
    finish_phase(1'b0);
  endtask

  task automatic check_age_triples();
    for (int triple = 0; triple < 2; triple++) begin
      logic [17:0] slots = candidate_slots(AgeCallIds[triple][0]);

      if (int'(slots[8]) != AgeBanks[triple][0] || 2 + int'(slots[17]) != AgeBanks[triple][1])
        fail($sformatf("Call-ID %s is not on banks %0d and %0d", AgeCallIds[triple][0], AgeBanks[triple][0],
                       AgeBanks[triple][1]));
      for (int key = 1; key < 3; key++)
        if (candidate_slots(AgeCallIds[triple][key]) != slots)
          fail($sformatf("Call-ID %s does not share both candidates with %s", AgeCallIds[triple][key],
                         AgeCallIds[triple][0]));
    end
  endtask

  task automatic test_evict_age();
    check_age_triples();

    // both idle past 2,048 lookups, K0 hit since, so K1 is the older
    evict_age_sequence(0, 0, 2100, 2100);
    evict_age_sequence(1, 0, 2100, 2100);
    evict_age_sequence(0, 0, 5000, 4000);
    evict_age_sequence(1, 0, 5000, 4000);

    // banks 0 and 3, K1 hit recently
    evict_age_sequence(0, 1, 4048, 49);
    evict_age_sequence(0, 1, 4048 + 8192, 49);

    // K1 hit 8,242 lookups before K2, K0 idle for 20,484
    evict_age_sequence(0, 1, 4048 + 8192, 49 + 8192);

    // banks 1 and 2, K1 hit recently
    evict_age_sequence(1, 1, 4048, 49);
    evict_age_sequence(1, 1, 4048 + 8192, 49);

    // K0 hit instead, so the idle entry is in half B
    evict_age_sequence(0, 0, 4048 + 8192, 49);
    evict_age_sequence(1, 0, 4048 + 8192, 49);
  endtask

  // The idle key is 2^21 + 4 lookups old and the hit key 530 fewer, just
  // over 1/4,000 of the greater age. A count that wraps at 2^19, 2^20 or
  // 2^21 lookups leaves the idle key 4 old and evicts the other. Each
  // sequence takes about four million cycles.
  task automatic test_evict_age_long();
    watchdog_cycles = 16000000;
    check_age_triples();

    // K1 idle in half B
    evict_age_sequence(0, 0, 529, (1 << 21) - 527);

    // K0 idle in half A
    evict_age_sequence(1, 1, 528, (1 << 21) - 527);
  endtask

  // --------------------------------------------------------------------------
  // Age stamp moves
  // --------------------------------------------------------------------------

  // Every candidate that the scrub must check is in rows 0 to 10, which it
  // checks within about 11,300 lookups of the sweep, and no bank row is a
  // candidate of two K2. The bank models plant a dialog of another Call-ID
  // in each candidate (+plant_sram) after the sweep. Except where noted
  // below, the one in bank AgeMoveOlderBanks[key] is 1,036,000 lookups old
  // at s = 0 and the other 2^19 + 1,000. The first is kept below
  // 2^19 + 512,512, because an older stamp with bit 20 clear would already
  // have been moved. Row 5 is the last row that a scrub at one row every
  // 2,002 lookups reaches before such a stamp wraps at 2^20. At the
  // evictions it is past 2^20 lookups old, so it is the older only if the
  // scrub of that bank moved its stamp.
  // The fifth K2 has both entries at scale 7. The one in bank 1 has 2^16 steps
  // and counts as 2^43 lookups, the other 3 * 2^14 steps. The scrub rewrites
  // the first with 2^16 steps, so a moved stamp with a wrong bit 15 leaves it
  // the younger.
  // The sixth K2's bank-1 entry is in row 5, after the empty row 4, and the
  // misses leave bank 1 free at every issue. A scrub that reads a row in the
  // cycle in which the previous check ends applies the check to the next
  // row, so an entry there wraps unmoved or its move lands on the row after
  // it. Bank 1 rows 6 to 10 therefore alternate between entries 2^19 + 1,000
  // old, which are due for a move, and entries 2^18 old, whose other
  // candidate is 400,000 old. A neighbour's move on one of the latter makes
  // it the older.
  localparam int     AgeMoveKeys       = 11;
  localparam string  AgeMoveCallIds [AgeMoveKeys][3] = '{
    '{"age-move-a354@sbc1.voice.example.net", "age-move-b319@sbc1.voice.example.net",
      "age-move-126561@sbc1.voice.example.net"},
    '{"age-move-a138@sbc1.voice.example.net", "age-move-b907@sbc1.voice.example.net",
      "age-move-27120@sbc1.voice.example.net"},
    '{"age-move-a202@sbc1.voice.example.net", "age-move-b831@sbc1.voice.example.net",
      "age-move-22404@sbc1.voice.example.net"},
    '{"age-move-a1210@sbc1.voice.example.net", "age-move-b4@sbc1.voice.example.net",
      "age-move-215818@sbc1.voice.example.net"},
    '{"age-move-a487@sbc1.voice.example.net", "age-move-b348@sbc1.voice.example.net",
      "age-move-15447@sbc1.voice.example.net"},
    '{"age-move-a1251@sbc1.voice.example.net", "age-move-b519@sbc1.voice.example.net",
      "age-move-96030@sbc1.voice.example.net"},
    '{"age-move-a283@sbc1.voice.example.net", "age-move-b112@sbc1.voice.example.net",
      "age-move-409@sbc1.voice.example.net"},
    '{"age-move-a179@sbc1.voice.example.net", "age-move-b80@sbc1.voice.example.net",
      "age-move-2204@sbc1.voice.example.net"},
    '{"age-move-a799@sbc1.voice.example.net", "age-move-b541@sbc1.voice.example.net",
      "age-move-31@sbc1.voice.example.net"},
    '{"age-move-a215@sbc1.voice.example.net", "age-move-b186@sbc1.voice.example.net",
      "age-move-14062@sbc1.voice.example.net"},
    '{"age-move-a759@sbc1.voice.example.net", "age-move-b51@sbc1.voice.example.net",
      "age-move-796@sbc1.voice.example.net"}
  };
  localparam int     AgeMoveBanks      [AgeMoveKeys][2] = '{'{0, 3}, '{1, 2}, '{1, 2}, '{1, 3}, '{1, 2}, '{1, 3},
                                                          '{1, 2}, '{1, 2}, '{1, 3}, '{1, 3}, '{1, 2}};
  localparam int     AgeMoveRows       [AgeMoveKeys][2] = '{'{1, 0}, '{2, 1}, '{1, 0}, '{0, 1}, '{3, 2}, '{5, 4},
                                                          '{6, 114}, '{7, 5}, '{8, 235}, '{9, 5}, '{10, 137}};
  localparam int     AgeMoveOlderBanks [AgeMoveKeys]    = '{0, 1, 2, 3, 1, 1, 2, 2, 3, 3, 2};
  localparam bit     AgeMoveNeighbours [AgeMoveKeys]    = '{0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 1};
  localparam int     AgeMoveLastScale  = 4;
  localparam longint AgeMoveOlderAge   = 1036000;
  localparam longint AgeMoveYoungerAge = (64'd1 << 19) + 1000;
  localparam longint AgeMoveMiddleAge  = 400000;
  localparam longint AgeMoveNewerAge   = 64'd1 << 18;
  localparam int     AgeMoveOlderSteps = 1 << 16;
  localparam int     AgeMoveYoungSteps = 3 << 14;
  localparam int     AgeMoveMisses     = 14000;
  localparam real    AgeMovePlantNs    = 1500.0;

  function automatic int age_move_older_half(input int key);
    return AgeMoveOlderBanks[key] / 2;
  endfunction

  function automatic logic [255:0] age_move_record(input int key, input int half, input int reason);
    if (half == 0)
      return make_record(AgeMoveCallIds[key][0], 1, "pa", "", ipv4(192, 0, 2, 30 + 2 * key), 5030 + 4 * key,
                         0, 0, 0, reason, 0, 1'b0);
    return make_record(AgeMoveCallIds[key][1], 7, "pb", "qb", ipv4(192, 0, 2, 31 + 2 * key), 5032 + 4 * key,
                       ipv4(198, 51, 100, 31 + 2 * key), 6032 + 4 * key, 0, reason, 0, 1'b1);
  endfunction

  // Scale 7 counts steps of 2^27 lookups, and the run stays below 2^27.
  function automatic longint age_move_age(input int key, input int half);
    bit older = (half == age_move_older_half(key));

    if (key == AgeMoveLastScale)
      return capped_age(longint'(older ? AgeMoveOlderSteps : AgeMoveYoungSteps) << 27);
    if (AgeMoveNeighbours[key])
      return older ? AgeMoveMiddleAge : AgeMoveNewerAge;
    return older ? AgeMoveOlderAge : AgeMoveYoungerAge;
  endfunction

  function automatic logic [20:0] age_move_stamp(input int key, input int half);
    bit older = (half == age_move_older_half(key));

    if (key == AgeMoveLastScale)
      return {1'b1, 3'd7, 17'(-(older ? AgeMoveOlderSteps : AgeMoveYoungSteps))};
    return {1'b0, 20'(-age_move_age(key, half))};
  endfunction

  // A planted entry carries its stamp in last_seen and in the signature bits that its row implies.
  function automatic logic [255:0] age_move_entry(input int key, input int half);
    logic [255:0] word  = age_move_record(key, half, 0);
    logic [20:0]  stamp = age_move_stamp(key, half);

    word[251:240] = stamp[20:9];
    if (half == 0) word[8:0] = stamp[8:0];
    else word[24:16] = stamp[8:0];
    return word;
  endfunction

  function automatic string age_move_plants();
    string items = "";

    for (int key = 0; key < AgeMoveKeys; key++)
      for (int half = 0; half < 2; half++)
        items = {items, (items.len() > 0) ? "," : "", $sformatf("g_bank[%0d]:%0d:%064h", AgeMoveBanks[key][half],
                                                                AgeMoveRows[key][half], age_move_entry(key, half))};
    return items;
  endfunction

  task automatic test_age_move();
    string       expected = age_move_plants();
    string       planted;
    real         plant_ns;
    bit          used [string];
    logic [17:0] slots;
    longint      ages [2];

    // plusargs
    if (!$value$plusargs("plant_sram=%s", planted) || planted != expected)
      fail($sformatf("age_move needs +plant_sram=%s", expected));
    if (!$value$plusargs("plant_ns=%f", plant_ns) || plant_ns != AgeMovePlantNs)
      fail($sformatf("age_move needs +plant_ns=%0.0f", AgeMovePlantNs));

    // candidates and ages
    for (int key = 0; key < AgeMoveKeys; key++) begin
      slots = candidate_slots(AgeMoveCallIds[key][2]);
      if (slots != {1'(AgeMoveBanks[key][1] - 2), 8'(AgeMoveRows[key][1]), 1'(AgeMoveBanks[key][0]),
                    8'(AgeMoveRows[key][0])})
        fail($sformatf("Call-ID %s is not on bank %0d row %0d and bank %0d row %0d", AgeMoveCallIds[key][2],
                       AgeMoveBanks[key][0], AgeMoveRows[key][0], AgeMoveBanks[key][1], AgeMoveRows[key][1]));
      if (candidate_slots(AgeMoveCallIds[key][0]) % 512 != slots % 512 ||
          candidate_slots(AgeMoveCallIds[key][1]) / 512 != slots / 512)
        fail($sformatf("Call-IDs %s and %s do not share the candidates of %s", AgeMoveCallIds[key][0],
                       AgeMoveCallIds[key][1], AgeMoveCallIds[key][2]));
      if (AgeMoveBanks[key][age_move_older_half(key)] != AgeMoveOlderBanks[key])
        fail($sformatf("Call-ID %s has no candidate in bank %0d", AgeMoveCallIds[key][2], AgeMoveOlderBanks[key]));

      for (int half = 0; half < 2; half++) begin
        string place = $sformatf("%0d:%0d", AgeMoveBanks[key][half], AgeMoveRows[key][half]);

        if (age_move_age(key, half) == AgeMoveOlderAge && AgeMoveRows[key][half] > 5)
          fail($sformatf("Call-ID %s has a candidate %0d old past row 5", AgeMoveCallIds[key][2], AgeMoveOlderAge));
        if (used.exists(place)) fail($sformatf("bank and row %s planted twice", place));
        used[place] = 1'b1;
        ages[half]  = capped_age(age_move_age(key, half) + AgeMoveMisses + key);
      end
      if ((!AgeMoveNeighbours[key] && ages[age_move_older_half(key)] <= 64'd1 << 20) ||
          age_victim(ages[0], ages[1]) != age_move_older_half(key))
        fail($sformatf("ages %0d and %0d of %s do not evict a dialog past 2^20 lookups in bank %0d", ages[0], ages[1],
                       AgeMoveCallIds[key][2], AgeMoveOlderBanks[key]));
    end

    // plant after the sweep
    wait_cycles(300);
    if ($realtime + 2.0 * period_ns > plant_ns)
      fail($sformatf("plant at %0.1f ns, but the sweep may run until %0.1f ns", plant_ns, $realtime));
    while ($realtime < plant_ns) next_cycle();
    wait_cycles(4);

    // misses, then one K2 for each bank
    clear_records(1'b1);
    run_misses(AgeMoveMisses, 1);
    for (int key = 0; key < AgeMoveKeys; key++) begin
      int older = age_move_older_half(key);

      push_text(0, sip_request("INVITE", AgeMoveCallIds[key][2], 1, "k2", "", "", 0));
      add_top(1, 0, 1, 0, 1, 0, 0);
      expect_record(age_move_record(key, older, ReasonEvicted));
      $display("age_move: %s at s = %0d, ages %0d and %0d, half %s expected out of bank %0d", AgeMoveCallIds[key][2],
               AgeMoveMisses + key, capped_age(age_move_age(key, 0) + AgeMoveMisses + key),
               capped_age(age_move_age(key, 1) + AgeMoveMisses + key), older ? "B" : "A", AgeMoveOlderBanks[key]);
    end
    finish_phase(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Dialog table rate
  // --------------------------------------------------------------------------

  // A lane is busy for L/8 + L + 10 cycles with a message of L bytes, so the
  // messages are kept to 26 bytes or less. With six lanes in each partition
  // the streams then deliver about 0.61 descriptors a cycle, ahead of the
  // table's 0.5. At 35 bytes they would deliver only 0.49.
  localparam string RateMiss    = {"OPTIONS a SIP/2.0", Crlf, "i:m", Crlf, Crlf};
  localparam string RateInvite  = {"INVITE a SIP/2.0", Crlf, "i:d", Crlf, Crlf};
  localparam string RateHit     = {"ACK a SIP/2.0", Crlf, "i:d", Crlf, Crlf};
  localparam int    FeedBeats   = 64;
  localparam int    RateWarmup  = 2000;
  localparam int    RateWindow  = 4000;
  localparam int    RateLong    = 40000;

  bit    feed_on = 1'b0;
  bit    feed_hits;
  string feed_text;

  // Keeps every stream valid while feed_on is set.
  initial begin : stream_feeder
    forever begin
      wait (feed_on);
      while (feed_on) begin
        for (int stream = 0; stream < Streams; stream++)
          while (beat_queue[stream].size() < FeedBeats) begin
            push_text(stream, feed_text);
            add_top(1, int'(feed_hits), 0, 0, 0, int'(!feed_hits), 0);
          end
        next_cycle();
      end
    end
  end

  task automatic read_lookups(output logic [31:0] lookups, output longint raised);
    reg_edge();
    raised = cycle;
    reg_raise(1'b0, RegLookups, '0);
    reg_wait_ack(lookups, RegLookups);
    reg_release();
  endtask

  // The clk side takes LOOKUPS a fixed number of clk edges after reg_req is
  // raised, give or take one edge for the phase of reg_clk, and a window at
  // one lookup every two cycles gains or loses one more cycle by its own
  // phase. A window of W cycles between the two raises must therefore hold
  // between (W - 2) / 2 and (W + 2) / 2 lookups.
  task automatic measure_rate(input string phase, inout string failures);
    logic [31:0] counts [3];
    longint      raised [3];
    int          windows [3] = '{0, RateWindow, RateLong};
    string       names [3] = '{"", "", "_long"};

    feed_on = 1'b1;
    wait_cycles(RateWarmup);
    for (int read = 0; read < 3; read++) begin
      while (read > 0 && cycle < raised[0] + windows[read]) next_cycle();
      read_lookups(counts[read], raised[read]);
    end

    for (int read = 1; read < 3; read++) begin
      longint lookups = longint'(counts[read] - counts[0]);
      longint width   = raised[read] - raised[0];
      real    rate    = real'(lookups) / real'(width);

      $display("FIGURE lookups_per_cycle_%s%s %0.4f", phase, names[read], rate);
      $display("lookup_rate %s: %0d lookups in %0d cycles", phase, lookups, width);
      if (2 * lookups < width - 2 || 2 * lookups > width + 2)
        failures = {failures, $sformatf(" %s %0d lookups in %0d cycles (%0.4f a cycle, 0.5 expected);", phase,
                                        lookups, width, rate)};
    end
    feed_on = 1'b0;
    wait_looked_up();
  endtask

  task automatic test_lookup_rate();
    string failures = "";
    real   capacity;

    relay_timed = 1'b1;
    clear_records(1'b1);
    capacity = real'(Streams * lanes) / (RateMiss.len() / 8.0 + RateMiss.len() + 10.0);
    if (capacity < 0.55)
      fail($sformatf("lanes deliver %0.3f descriptors a cycle, too few to keep the table busy", capacity));

    // misses that change nothing
    feed_text = RateMiss;
    feed_hits = 1'b0;
    measure_rate("miss", failures);

    // hits on one dialog
    push_text(0, RateInvite);
    add_top(1, 0, 1, 0, 0, 0, 0);
    wait_looked_up();
    feed_text = RateHit;
    feed_hits = 1'b1;
    measure_rate("hit", failures);

    finish_phase(1'b0);
    if (failures != "") fail({"table rate:", failures});
  endtask

  task automatic test_reset_main();
    logic [31:0] data;
    realtime     started;
    realtime     latency;
    string       invite;

    // access latency
    started = $realtime;
    reg_read(RegId, data);
    latency = $realtime - started;
    next_cycle();

    // workload cut by reset
    load_case("top_workload");
    expect_case(1'b0);
    record_subset = 1'b1;
    push_case_streams();
    wait_cycles(2500);

    // reads around rst_n
    for (int step = 0; step < 6; step++) begin
      logic [11:0] address  = step % 2 == 0 ? RegId : partition_address(step % 4, RegLaneEnable);
      logic [31:0] expected = step % 2 == 0 ? IdValue : all_lanes;
      realtime     delay    = latency * real'(step + 1) / 5.0;

      fork
        reg_read(address, data);
        begin
          #(delay);
          if (step == 0) begin
            next_cycle();
            stop_streams();
          end
          main_reset(10, -1);
        end
      join
      if (data !== expected)
        fail($sformatf("read of %03h around rst_n returned %08h, expected %08h", address, data, expected));
      next_cycle();
    end
    clear_records(1'b1);

    // The rest of this INVITE arrives after rst_n as a fragment carrying Call-ID and CSeq.
    reg_write(partition_address(0, RegLaneEnable), all_lanes & ~32'h1);
    next_cycle();
    invite = sip_request("INVITE", "frag-93b1@client.example.com", 1, "ee01", "", sdp_body("10.9.8.7", 9000), 200);
    push_text(0, invite);
    while (beats_in_message[0] < 8) next_cycle();

    // read in first cycle after rst_n
    fork
      main_reset(10, 0);
      begin
        @(posedge rst_n);
        reg_expect(partition_address(0, RegLaneEnable), all_lanes, "LANE_ENABLE in the first cycle after rst_n");
      end
    join
    next_cycle();
    push_text(0, sip_response(486, "frag-93b1@client.example.com", 1, "INVITE", "ee01", "ff01", ""));
    add_top(1, 0, 0, 0, 0, 1, 1);
    finish_phase(1'b0);

    // full case after resets
    load_case("top_dialogs");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b0);
  endtask

  task automatic reg_reset(input int hold_cycles);
    reg_edge();
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) reg_edge();
    #5.0;
    if (reg_ack) fail("reg_ack high three cycles into reg_rst_n");
    repeat (hold_cycles) reg_edge();
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] scratch [Streams];
    int          sweep_edges;
    int          taken = 0;

    load_case("top_backpressure");
    expect_case(1'b1);
    push_case_streams();
    for (int stream = 0; stream < Streams; stream++) begin
      scratch[stream] = 32'h4400_0000 | (32'(stream) << 8) | 32'h5a;
      reg_write(partition_address(stream, RegPartScratch), scratch[stream]);
    end
    reg_write(RegScratch, 32'h1111_1111);

    // write acknowledged before reset
    reg_edge();
    reg_raise(1'b1, RegScratch, 32'h2222_2222);
    reg_wait_ack(data, RegScratch);
    reg_reset(10);
    reg_raise(1'b0, RegScratch, '0);
    reg_wait_ack(data, RegScratch);
    reg_release();
    if (data !== 32'h2222_2222) fail($sformatf("SCRATCH %08h after a write acknowledged before reg_rst_n", data));

    // writes cut by reset
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] old_value = 32'h3333_0000 | offset;
      logic [31:0] new_value = 32'h5555_0000 | offset;

      reg_write(RegScratch, old_value);
      reg_edge();
      reg_raise(1'b1, RegScratch, new_value);
      repeat (offset) reg_edge();
      reg_reset(8);
      reg_raise(1'b0, RegScratch, '0);
      reg_wait_ack(data, RegScratch);
      reg_release();
      if (data !== old_value && data !== new_value)
        fail($sformatf("SCRATCH %08h after a write of %08h cut by reg_rst_n (old %08h)", data, new_value, old_value));
    end

    // A read cut at any point must leave no stale acknowledge for the next one.
    for (int offset = 0; offset < 12; offset++) begin
      reg_edge();
      reg_raise(1'b0, RegId, '0);
      repeat (offset) reg_edge();
      reg_reset(8);
      reg_raise(1'b0, partition_address(offset % 4, RegPartScratch), '0);
      reg_wait_ack(data, partition_address(offset % 4, RegPartScratch));
      reg_release();
      if (data !== scratch[offset % 4])
        fail($sformatf("partition %0d SCRATCH read %08h after a read cut by reg_rst_n", offset % 4, data));
    end

    // traffic untouched
    next_cycle();
    finish_phase(1'b1);

    // writes held through the sweep and cut as they are served
    sweep_edges = int'(256.0 * period_ns / 10.0) - 3;
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] new_value = 32'h7777_0000 | offset;
      logic [31:0] bus_value = 32'h8888_0000 | offset;

      fork
        main_reset(30, -1);
        begin
          wait (check_quiet);
          reg_edge();
          reg_raise(1'b1, RegScratch, new_value);
        end
      join

      // The host resets its side with reg_rst_n and drives other write
      // data at once. A write the clk side takes after that must still
      // carry the data of its request.
      repeat (sweep_edges + offset) reg_edge();
      reg_rst_n = 1'b0;
      reg_req   = 1'b0;
      reg_wdata = bus_value;
      repeat (8) reg_edge();
      reg_rst_n = 1'b1;

      reg_read(RegScratch, data);
      if (data !== 32'd0 && data !== new_value)
        fail($sformatf("SCRATCH %08h after a write of %08h cut by reg_rst_n at the end of the sweep", data, new_value));
      if (data === new_value) taken++;
    end
    $display("reset_reg: %0d of 6 writes cut at the end of the sweep were taken", taken);
    finish_phase(1'b0);
  endtask

  task automatic test_reset_tap();
    bit          early;
    bit          ignored;
    logic [63:0] data;

    load_case("top_backpressure");
    expect_case(1'b1);
    push_case_streams();

    // trst_n in a DR scan
    tap_load(IrScan);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    repeat (10) tap_clock(1'b0, 1'($urandom), ignored);
    fork
      tap_trst(8);
      reg_expect(RegId, IdValue, "ID read across trst_n");
    join
    tap_idle(1);
    tap_expect_idcode("after trst_n in a DR scan");
    next_cycle();
    finish_phase(1'b1);

    // SCAN raises test mode
    tap_load(IrScan);
    tap_idle(2);
    next_cycle();
    reset_shows_early(early);
    if (!early) fail("rst_n not acting directly with SCAN selected");

    // trst_n with tck stopped
    tck_running = 1'b0;
    #100.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    #50.0;
    next_cycle();
    wait_cycles(300);
    for (int stream = 0; stream < Streams; stream++)
      if (!s_tready[stream]) fail($sformatf("s%0d_axis_tready low after trst_n with tck stopped", stream));
    reset_shows_early(early);
    if (early) fail("test mode still on after trst_n with tck stopped");
    tck_running = 1'b1;
    tap_idle(1);
    tap_expect_idcode("after trst_n with tck stopped");

    // The run started by BIST_RUN ends after trst_n with tck stopped, and no
    // BIST request may stay behind to hold the streams.
    tap_load(IrBistRun);
    tap_idle(2);
    tck_running = 1'b0;
    #100.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    #4000.0;
    next_cycle();
    wait_streams_ready(3000);
    repeat (1000) begin
      wait_sample();
      for (int stream = 0; stream < Streams; stream++)
        if (!s_tready[stream]) fail($sformatf("s%0d_axis_tready low after BIST_RUN was cut by trst_n", stream));
      next_cycle();
    end
    tck_running = 1'b1;
    tap_idle(1);
    check_bist_status("after a run cut by trst_n");
    tap_load(IrIdcode);

    // traffic after TAP resets
    next_cycle();
    load_case("top_dialogs");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] scratch [Streams];
    logic [31:0] patterns [4] = '{32'ha5a5_5a5a, 32'hffff_ffff, 32'h0000_0000, 32'h1234_5678};
    logic [11:0] missing [16] = '{12'h007, 12'h0ff, 12'h207, 12'h3ff, 12'h407, 12'h5ff, 12'h60a, 12'h80b,
                                  12'h80f, 12'h9ff, 12'ha00, 12'ha06, 12'hc01, 12'hc06, 12'he08, 12'hfff};

    relay_timed = 1'b1;

    // top registers
    reg_expect(RegId, IdValue, "ID");
    for (int index = 0; index < 7; index++) reg_expect(RegLookups + 12'(index), 0, CounterNames[index]);
    reg_expect(RegExported, 0, "EXPORTED");
    reg_expect(RegQueueLevel, 0, "QUEUE_LEVEL");
    foreach (patterns[index]) begin
      reg_write(RegScratch, patterns[index]);
      reg_expect(RegScratch, patterns[index], "SCRATCH");
    end
    reg_write(RegId, 32'h0);
    reg_expect(RegId, IdValue, "ID after a write");

    // partition registers
    for (int stream = 0; stream < Streams; stream++) begin
      reg_expect(partition_address(stream, RegLaneEnable), all_lanes, $sformatf("LANE_ENABLE %0d", stream));
      for (logic [8:0] offset = RegMessages; offset <= RegLaneBusy; offset++)
        reg_expect(partition_address(stream, offset), 0, $sformatf("partition %0d register %0d", stream, offset));
      scratch[stream] = 32'h5100_005a | (32'(stream) << 8);
      reg_write(partition_address(stream, RegPartScratch), scratch[stream]);
    end
    for (int stream = 0; stream < Streams; stream++)
      reg_expect(partition_address(stream, RegPartScratch), scratch[stream], $sformatf("SCRATCH %0d", stream));

    // missing registers and empty regions
    foreach (missing[index]) begin
      reg_write(missing[index], 32'hdead_beef);
      reg_expect(missing[index], 0, "missing register");
    end
    for (int stream = 0; stream < Streams; stream++)
      reg_expect(partition_address(stream, RegPartScratch), scratch[stream], $sformatf("SCRATCH %0d", stream));
    reg_expect(RegScratch, 32'h1234_5678, "SCRATCH after writes to missing registers");

    // back-to-back accesses
    begin
      logic [11:0] scratch_addresses [5];
      logic [31:0] chain_values [5];
      logic [31:0] ignored;

      scratch_addresses[0] = RegScratch;
      for (int stream = 0; stream < Streams; stream++)
        scratch_addresses[stream + 1] = partition_address(stream, RegPartScratch);
      for (int round = 0; round < 3; round++) begin
        reg_edge();
        foreach (scratch_addresses[index]) begin
          chain_values[index] = {4'(round), 4'(index), 24'($urandom)};
          reg_back_to_back(1'b1, scratch_addresses[index], chain_values[index], ignored);
        end
        foreach (scratch_addresses[index]) begin
          reg_back_to_back(1'b0, scratch_addresses[index], '0, data);
          if (data !== chain_values[index])
            fail($sformatf("back-to-back read of %03h gave %08h, expected %08h",
                           scratch_addresses[index], data, chain_values[index]));
        end
        reg_back_to_back(1'b0, RegId, '0, data);
        if (data !== IdValue) fail($sformatf("back-to-back read of ID gave %08h", data));
      end
    end

    // region decode
    for (int stream = 0; stream < Streams; stream++) begin
      reg_write(partition_address(stream, RegLaneEnable), 0);
      next_cycle();
      wait_cycles(20);
      wait_sample();
      for (int other = 0; other < Streams; other++)
        if (s_tready[other] !== (other != stream))
          fail($sformatf("s%0d_axis_tready %b with partition %0d disabled", other, s_tready[other], stream));
      reg_write(partition_address(stream, RegLaneEnable), all_lanes);
    end

    // counters and read-only writes
    next_cycle();
    load_case("top_dialogs");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b1);
    for (int stream = 0; stream < Streams; stream++)
      for (logic [8:0] offset = RegMessages; offset <= RegLaneBusy; offset++)
        reg_write(partition_address(stream, offset), 32'h7777_7777);
    for (logic [11:0] address = RegLookups; address <= RegQueueLevel; address++) reg_write(address, 32'h7777_7777);
    check_counters();
  endtask

  task automatic test_tap();
    logic [63:0] data;
    logic [63:0] pattern;
    logic [3:0]  unused_codes [10] = '{4'b0000, 4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011,
                                       4'b1100, 4'b1110};
    bit          early;
    bit          ignored;
    logic [3:0]  captured;

    // IDCODE and IR capture
    tap_expect_idcode("after trst_n");
    tap_load(IrBypass);

    // BYPASS and unused codes
    pattern = {$urandom, $urandom};
    tap_dr(40, pattern, data);
    if (data[0] !== 1'b0 || data[39:1] !== pattern[38:0])
      fail($sformatf("BYPASS shifted %010h for %010h", data[39:0], pattern[39:0]));
    foreach (unused_codes[index]) begin
      tap_load(unused_codes[index]);
      pattern = {$urandom, $urandom};
      tap_dr(24, pattern, data);
      if (data[0] !== 1'b0 || data[23:1] !== pattern[22:0])
        fail($sformatf("code %b is not BYPASS: shifted %06h for %06h", unused_codes[index], data[23:0],
                       pattern[23:0]));
    end

    // five tms=1 clocks from Shift-DR
    tap_load(IrIdcode);
    tap_expect_idcode("loaded");
    tap_load(IrBypass);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    repeat (3) tap_clock(1'b0, 1'b1, ignored);
    tap_reset_by_tms();
    tap_expect_idcode("after five tms=1 clocks");

    // pause states
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, IrIdcode[0], captured[0]);
    tap_clock(1'b1, IrIdcode[1], captured[1]);
    repeat (2) tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, IrIdcode[2], captured[2]);
    tap_clock(1'b1, IrIdcode[3], captured[3]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    if (captured !== IrCapture) fail($sformatf("IR captured %b through Pause-IR", captured));
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int index = 0; index < 32; index++) begin
      tap_clock(index == 11 || index == 31, 1'b0, data[index]);
      if (index == 11) begin
        repeat (3) tap_clock(1'b0, 1'b0, ignored);
        tap_clock(1'b1, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
      end
    end
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    if (data[31:0] !== IdcodeValue) fail($sformatf("IDCODE %08h through Pause-DR", data[31:0]));

    // Capture-DR straight to Exit1-DR
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_expect_idcode("after Capture-DR to Exit1-DR");

    // BIST status after reset
    tap_load(IrBistStatus);
    tap_dr(64, {$urandom, $urandom}, data);
    if (data !== '0) fail($sformatf("BIST_STATUS %016h before any run", data));

    // Test mode from SCAN is seen as rst_n acting without its synchronizer.
    next_cycle();
    reset_shows_early(early);
    if (early) fail("rst_n acting directly without test mode");
    tap_load(IrScan);
    tap_idle(2);
    next_cycle();
    reset_shows_early(early);
    if (!early) fail("rst_n not acting directly with SCAN selected");
    tap_load(IrBypass);
    tap_idle(2);
    next_cycle();
    reset_shows_early(early);
    if (early) fail("test mode still on after SCAN was left");

    // traffic after probes
    next_cycle();
    load_case("top_dialogs");
    expect_case(1'b1);
    push_case_streams();
    finish_phase(1'b1);
  endtask

  task automatic check_bist_status(input string what);
    logic [63:0] data;
    logic [63:0] expected = 64'h3f;

    tap_load(IrBistStatus);
    tap_dr(64, {$urandom, $urandom}, data);
    if (data !== expected) fail($sformatf("BIST_STATUS %016h %s, expected %016h", data, what, expected));
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [63:0] status;
    bit          read_done;
    longint      bist_cycle;

    tap_load(IrBistStatus);
    tap_dr(64, '0, status);
    if (status !== '0) fail($sformatf("BIST_STATUS %016h before any run", status));

    // BIST_RUN during traffic
    next_cycle();
    load_case("top_workload");
    expect_case(1'b0);
    record_subset = 1'b1;
    push_case_streams();
    wait_cycles(3000);
    tap_load(IrBistRun);
    next_cycle();
    bist_cycle = cycle;
    disturbed  = 1'b1;
    stop_streams();
    wait_cycles(60);
    check_quiet    = 1'b1;
    hold_registers = 1'b1;
    clear_records(1'b1);

    // A register read waits for the run, and trst_n in the run must not stop it.
    read_done = 1'b0;
    fork
      begin
        reg_read(RegId, data);
        read_done = 1'b1;
      end
    join_none
    tap_idle(40);
    tap_trst(8);
    tap_idle(1);
    next_cycle();

    // The quiet window ends well before the 2,560-cycle run can have finished.
    while (cycle - bist_cycle < 2400) next_cycle();
    if (read_done) fail("register read served during BIST");
    check_quiet    = 1'b0;
    hold_registers = 1'b0;
    wait_streams_ready(3000);
    disturbed = 1'b0;
    wait (read_done);
    if (data !== IdValue) fail($sformatf("ID read %08h across BIST", data));
    check_bist_status("after a run during traffic");

    // traffic after BIST
    next_cycle();
    load_case("top_dialogs");
    expect_case(1'b0);
    push_case_streams();
    wait_streams_empty(100000);
    wait_records(20000);

    // rst_n in a run restarts it, and rst_n afterwards clears the status.
    tap_load(IrBistRun);
    #1000.0;
    next_cycle();
    main_reset(10, -1);
    #3500.0;
    tap_load(IrBypass);
    check_bist_status("after rst_n in a run");
    next_cycle();
    main_reset(10, -1);
    tap_load(IrBistStatus);
    tap_dr(64, '0, status);
    if (status !== '0) fail($sformatf("BIST_STATUS %016h after rst_n", status));
  endtask

  // --------------------------------------------------------------------------
  // BIST with stuck-at faults
  // --------------------------------------------------------------------------

  // The controllers make their first access at most four clk cycles after
  // the request edge: two synchronizer stages, the hold register, and the
  // start one cycle after the hold. Capture-DR loads the flags that the
  // status synchronizer sampled two tck edges earlier.
  localparam int  QueueDoneCycles = 641;
  localparam int  BankDoneCycles  = 2561;
  localparam int  StartCycles     = 4;
  localparam int  StatusLagEdges  = 2;
  localparam real TckNs           = 20.0;

  function automatic bit site_listed(input string sites, input string site);
    string list = {",", sites, ","};
    string item = {",", site, ","};

    for (int start = 0; start + item.len() <= list.len(); start++)
      if (list.substr(start, start + item.len() - 1) == item) return 1'b1;
    return 1'b0;
  endfunction

  task automatic bist_status_at(input longint sample_edge, input logic [63:0] expected, input logic [63:0] mask,
                                input string what);
    logic [63:0] status;

    // A scan from Run-Test/Idle captures at its fourth tck edge.
    if (tck_edge + 4 - StatusLagEdges > sample_edge)
      fail($sformatf("BIST_STATUS %s due at tck edge %0d, already at %0d", what, sample_edge, tck_edge));
    while (tck_edge + 4 - StatusLagEdges < sample_edge) tap_idle(1);
    tap_dr(64, {$urandom, $urandom}, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("BIST_STATUS %016h %s, expected %016h under mask %016h", status, what, expected, mask));
  endtask

  task automatic test_bist_fault();
    string       sites;
    int          listed;
    logic [63:0] fails = '0;
    logic [63:0] status;
    longint      request_edge;
    longint      early_edge;
    longint      queue_edge;
    longint      final_edge;
    real         start_ns;

    // expected fail bits from the models' fault list
    if (!$value$plusargs("stuck_sram=%s", sites)) fail("bist_fault needs +stuck_sram");
    listed = 1;
    for (int index = 0; index < sites.len(); index++) if (sites.substr(index, index) == ",") listed++;
    for (int bank = 0; bank < 4; bank++)
      if (site_listed(sites, $sformatf("g_bank[%0d]", bank))) begin
        fails[8 + bank] = 1'b1;
        listed--;
      end
    if (site_listed(sites, "u_queue")) begin
      fails[12] = 1'b1;
      listed--;
    end
    for (int partition = 0; partition < 4; partition++)
      for (int lane = 0; lane < lanes; lane++)
        if (site_listed(sites, $sformatf("u_parser%0d.g_lane[%0d]", partition, lane))) begin
          fails[16 + 10 * partition + lane] = 1'b1;
          listed--;
        end
    if (listed != 0) fail($sformatf("+stuck_sram=%s names a macro with no status bit", sites));

    // sample edges
    // The first sample is at the last tck edge a full period before the queue
    // can be done, because the specification does not name the edge from
    // which its 641 cycles count. A controller that cuts its last element
    // short is done 63 cycles sooner, about three tck periods, and shows there.
    // The later samples follow back to back, 69 edges per scan.
    start_ns   = StartCycles * period_ns;
    early_edge = longint'($floor((start_ns + QueueDoneCycles * period_ns - TckNs) / TckNs));
    queue_edge = early_edge + 69;
    final_edge = queue_edge + 69;
    if (early_edge * TckNs < start_ns + (QueueDoneCycles - 64) * period_ns + TckNs / 2.0 ||
        queue_edge * TckNs < start_ns + QueueDoneCycles * period_ns + TckNs ||
        queue_edge * TckNs > start_ns + BankDoneCycles * period_ns - TckNs ||
        final_edge * TckNs < start_ns + BankDoneCycles * period_ns + 2.0 * TckNs)
      fail($sformatf("status samples at edges %0d, %0d and %0d do not fit a %0.3f ns clock", early_edge,
                     queue_edge, final_edge, period_ns));

    // run
    tap_load(IrBistStatus);
    tap_dr(64, '0, status);
    if (status !== '0) fail($sformatf("BIST_STATUS %016h before any run", status));
    tap_load(IrBistRun);
    request_edge = tck_edge + 1;
    $display("BIST request at %0.1f ns, status sampled %0d, %0d and %0d tck periods later", $realtime + 5.0,
             early_edge, queue_edge, final_edge);
    tap_load(IrBistStatus);

    // status during and after the run
    bist_status_at(request_edge + early_edge, '0, ~fails, "before the queue can be done");
    bist_status_at(request_edge + queue_edge, fails | 64'h2, '1, "after the queue run");
    bist_status_at(request_edge + final_edge, fails | 64'h3f, '1, "after the run");
    wait_streams_ready(3000);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    start_up();
    case (test_name)
      "workload":       test_workload();
      "dialogs":        test_dialogs();
      "backpressure":   test_backpressure();
      "reset_main":     test_reset_main();
      "reset_reg":      test_reset_reg();
      "reset_tap":      test_reset_tap();
      "registers":      test_registers();
      "tap":            test_tap();
      "bist":           test_bist();
      "arbitration":    test_arbitration();
      "bist_fault":     test_bist_fault();
      "evict_age":      begin
                          test_age_move();
                          test_evict_age();
                        end
      "evict_age_long": test_evict_age_long();
      "lookup_rate":    test_lookup_rate();
      "age_move":       test_age_move();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (records_outstanding != 0 && !record_subset) fail($sformatf("%0d records missing", records_outstanding));
    $display("records %0d compared, %0d stalled cycles", records_received, stall_cycles);
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #2.0;
    forever begin
      #(1000.0 * period_ns);
      if (cycle > watchdog_cycles) fail("watchdog");
    end
  end

endmodule

// ============================================================================
// spc_parser_mix_tb.sv
// Partition throughput on one fixed message mix
// ============================================================================

`timescale 1ns/1ps

module spc_parser_mix_tb #(
  parameter int LANES = 6
);

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MaxBeats      = 8192;
  localparam int MaxMessages   = 1024;
  localparam int WarmupCycles  = 5000;
  localparam int MeasureCycles = 40000;

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  real    period_ns;
  real    quarter_ns;
  real    half_ns;
  string  mix_name;
  string  case_root;
  int     gap_percent;
  logic   clk = 1'b0;
  longint cycle = 0;
  bit     failed = 1'b0;

  initial begin
    int high_ps;
    int low_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("mix=%s", mix_name)) mix_name = "";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases/parser_mix";
    if (!$value$plusargs("gap_percent=%d", gap_percent)) gap_percent = 0;
    void'($urandom(1));
    quarter_ns = period_ns / 4.0;
    half_ns    = period_ns / 2.0;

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

  logic             rst_n = 1'b0;
  logic [63:0]      s_axis_tdata = '0;
  logic [7:0]       s_axis_tkeep = '0;
  logic             s_axis_tlast = 1'b0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tready;
  logic [255:0]     desc_data;
  logic             desc_valid;
  logic             csr_ack;
  logic [31:0]      csr_rdata;
  logic             bist_done;
  logic [LANES-1:0] bist_fail;
  logic [11:0]      scan_out;

  spc_parser #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .csr_req       (1'b0),
    .csr_we        (1'b0),
    .csr_addr      (9'd0),
    .csr_wdata     (32'd0),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (mix %s, LANES %0d, cycle %0d)", reason, mix_name, LANES, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta      [0:32];
  logic [79:0]  beat_file [0:MaxBeats-1];
  logic [255:0] desc_file [0:MaxMessages-1];
  int           beat_count;
  int           message_count;

  function automatic void require_file(input string path);
    int handle = $fopen(path, "r");

    if (handle == 0) fail($sformatf("%s is missing", path));
    $fclose(handle);
  endfunction

  task automatic load_mix();
    string directory = {case_root, "/", mix_name};

    if (mix_name == "") fail("no +mix given");
    require_file({directory, "/meta.hex"});
    require_file({directory, "/s0.hex"});
    require_file({directory, "/d0.hex"});
    $readmemh({directory, "/meta.hex"}, meta);
    beat_count    = int'(meta[0]);
    message_count = int'(meta[4]);
    if (beat_count == 0 || beat_count > MaxBeats || message_count == 0 || message_count > MaxMessages)
      fail($sformatf("mix %s has %0d beats and %0d messages", mix_name, beat_count, message_count));
    $readmemh({directory, "/s0.hex"}, beat_file);
    $readmemh({directory, "/d0.hex"}, desc_file);
    if (!beat_file[beat_count - 1][72]) fail($sformatf("mix %s ends without tlast", mix_name));
    $display("mix %s: %0d beats, %0d messages, LANES %0d", mix_name, beat_count, message_count, LANES);
  endtask

  function automatic int beat_bytes(input logic last, input logic [7:0] keep);
    int count = 0;

    if (!last) return 8;
    while (count < 8 && keep[count]) count++;
    return count;
  endfunction

  // ==========================================================================
  // Stream and descriptors
  // ==========================================================================

  // The mix is sent over and over, and descriptor n is compared with
  // message n modulo the message count.
  bit     running        = 1'b0;
  bit     presented      = 1'b0;
  int     next_beat      = 0;
  int     next_message   = 0;
  longint descriptors    = 0;
  longint window_bytes   = 0;
  longint window_cycles  = 0;
  longint run_cycle      = 0;

  function automatic void drive_cycle();
    if (running && !presented && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) presented = 1'b1;
    s_axis_tvalid = presented;
    s_axis_tdata  = beat_file[next_beat][63:0];
    s_axis_tkeep  = beat_file[next_beat][71:64];
    s_axis_tlast  = beat_file[next_beat][72];
  endfunction

  function automatic void sample_cycle();
    bit in_window;

    if (!running) return;
    run_cycle++;
    in_window = run_cycle > WarmupCycles && run_cycle <= WarmupCycles + MeasureCycles;
    if (in_window) window_cycles++;

    if (s_axis_tvalid && s_axis_tready) begin
      if (in_window) window_bytes += beat_bytes(s_axis_tlast, s_axis_tkeep);
      next_beat = (next_beat + 1) % beat_count;
      presented = 1'b0;
    end

    if (desc_valid) begin
      if (desc_data !== desc_file[next_message]) begin
        $display("expected %064h", desc_file[next_message]);
        $display("seen     %064h", desc_data);
        fail($sformatf("descriptor %0d (message %0d of the mix) differs", descriptors, next_message));
      end
      descriptors++;
      next_message = (next_message + 1) % message_count;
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
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    #(1.0);
    load_mix();
    repeat (10) @(posedge clk);
    #(quarter_ns);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(quarter_ns);
    running = 1'b1;
    wait (run_cycle >= WarmupCycles + MeasureCycles);

    if (window_cycles != MeasureCycles) fail($sformatf("window of %0d cycles", window_cycles));
    if (descriptors < message_count) fail($sformatf("only %0d descriptors", descriptors));
    $display("descriptors %0d compared, %0d bytes in %0d cycles", descriptors, window_bytes, window_cycles);
    $display("FIGURE bytes_per_kcycle %0d", window_bytes * 1000 / window_cycles);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    #(1.0);
    wait (period_ns > 0.0);
    #((WarmupCycles + MeasureCycles + 2000) * period_ns);
    fail("watchdog");
  end

endmodule

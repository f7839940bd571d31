// ============================================================================
// spc_tap_static_check.sv
// SCAN test mode changes only at Update-IR, logic idle
// ============================================================================

`timescale 1ns/1ps

module spc_tap_static_check (
  input  logic       clk,
  input  logic       tck,
  input  logic       trst_n,
  input  logic [3:0] tap_state,
  input  logic       scan_held,
  input  logic       segment_shift,
  input  logic [3:0] stream_valid,
  input  logic [3:0] stream_ready,
  input  logic [3:0] stream_last,
  input  logic [3:0] partition_rst_n,
  input  logic [3:0] partition_bist_start,
  input  logic [3:0] desc_valid,
  input  logic       export_valid,
  input  logic       reg_req,
  input  logic       reg_ack,
  input  logic       bist_request,
  input  logic       bist_start,
  input  logic       bist_hold,
  input  logic       clk_reset_settled,
  input  logic       reg_reset_settled
);

  localparam logic [3:0] UpdateIr     = 4'hd;
  localparam int         PrintedLimit = 20;

  function automatic string state_name(input logic [3:0] code);
    case (code)
      4'h0:    return "Exit2-DR";
      4'h1:    return "Exit1-DR";
      4'h2:    return "Shift-DR";
      4'h3:    return "Pause-DR";
      4'h4:    return "Select-IR-Scan";
      4'h5:    return "Update-DR";
      4'h6:    return "Capture-DR";
      4'h7:    return "Select-DR-Scan";
      4'h8:    return "Exit2-IR";
      4'h9:    return "Exit1-IR";
      4'ha:    return "Shift-IR";
      4'hb:    return "Pause-IR";
      4'hc:    return "Run-Test/Idle";
      4'hd:    return "Update-IR";
      4'he:    return "Capture-IR";
      4'hf:    return "Test-Logic-Reset";
      default: return $sformatf("state %b", code);
    endcase
  endfunction

  // ==========================================================================
  // Expectation of the run
  // ==========================================================================

  // +tap_static_scan=1 for a test that loads SCAN, 0 for one that never does
  int expect_scan = -1;

  initial begin
    if (!$value$plusargs("tap_static_scan=%d", expect_scan)) expect_scan = -1;
  end

  // ==========================================================================
  // Idle functional logic
  // ==========================================================================

  // The logic is idle when all of the following hold:
  //   no stream offers a beat (tvalid) or has a message open
  //   no partition offers a descriptor (desc_valid)
  //   the export is not valid (m_axis_tvalid)
  //   no register access is in progress (reg_req and reg_ack low)
  //   no BIST run is requested or running (bist_request, bist_start, bist_hold)
  //   rst_n and reg_rst_n have settled in their synchronizers
  // A message is open from its first accepted beat to its tlast beat, and is
  // dropped when its partition is reset or starts BIST.

  longint     clk_cycle = 0;
  logic [3:0] message_open = '0;

  always @(posedge clk) begin
    clk_cycle++;
    for (int stream = 0; stream < 4; stream++) begin
      if (!partition_rst_n[stream] || partition_bist_start[stream]) begin
        message_open[stream] <= 1'b0;
      end else if (stream_valid[stream] && stream_ready[stream]) begin
        message_open[stream] <= !stream_last[stream];
      end
    end
  end

  function automatic string busy_terms();
    string text = "";

    if (stream_valid != 0)  text = {text, $sformatf(" tvalid %b", stream_valid)};
    if (message_open != 0)  text = {text, $sformatf(" open %b", message_open)};
    if (desc_valid != 0)    text = {text, $sformatf(" desc_valid %b", desc_valid)};
    if (export_valid)       text = {text, " m_axis_tvalid"};
    if (reg_req || reg_ack) text = {text, $sformatf(" reg_req %b reg_ack %b", reg_req, reg_ack)};
    if (bist_request)       text = {text, " bist_request"};
    if (bist_start)         text = {text, " bist_start"};
    if (bist_hold)          text = {text, " bist_hold"};
    if (!clk_reset_settled) text = {text, " rst_n in its synchronizer"};
    if (!reg_reset_settled) text = {text, " reg_rst_n in its synchronizer"};
    return text;
  endfunction

  // ==========================================================================
  // Snapshot before each TAP edge
  // ==========================================================================

  // Sampled before the TAP's own flops update, so these hold the values that
  // launched any change of scan_held in the same time step
  real        rise_ns = -1.0;
  real        fall_ns = -1.0;
  logic [3:0] rise_state;
  logic       rise_shift;
  string      rise_busy;
  logic [3:0] fall_state;

  always @(posedge tck or negedge trst_n) begin
    if (tck && trst_n) begin
      rise_ns    = $realtime;
      rise_state = tap_state;
      rise_shift = segment_shift;
    end
    rise_busy = busy_terms();
  end

  always @(negedge tck) begin
    fall_ns    = $realtime;
    fall_state = tap_state;
  end

  // ==========================================================================
  // Changes of scan_held
  // ==========================================================================

  bit   armed      = 1'b0;
  int   changes    = 0;
  int   rises      = 0;
  int   violations = 0;
  logic held_previous;

  function automatic void violation(input string reason);
    violations++;
    if (violations <= PrintedLimit)
      $display("TAP STATIC FAIL: %s (clk cycle %0d, %0.3f ns)", reason, clk_cycle, $realtime);
    else if (violations == PrintedLimit + 1)
      $display("TAP STATIC FAIL: further violations not printed");
  endfunction

  // The first release of trst_n arms the check, and scan_held must be 0 then
  always @(posedge trst_n) begin
    if (!armed) begin
      armed = 1'b1;
      if (scan_held !== 1'b0) violation($sformatf("scan_held is %b after trst_n", scan_held));
    end
  end

  // ir takes the new instruction on the falling edge in Update-IR, and
  // scan_held follows at the next rising edge, which leaves Update-IR. With
  // trst_n high and the segment not shifting, that is the only edge allowed.
  always @(scan_held) begin
    string direction;
    bit    on_rise;
    string busy;

    if (armed) begin
      direction = scan_held === 1'b1 ? "rose" : scan_held === 1'b0 ? "fell" : "went unknown";
      on_rise   = rise_ns == $realtime;
      busy      = (on_rise || !trst_n) ? rise_busy : busy_terms();
      changes++;
      if (scan_held === 1'b1) rises++;

      if (!(on_rise && rise_shift)) begin
        if (scan_held !== 1'b0 && scan_held !== 1'b1) begin
          violation($sformatf("scan_held %s from %b", direction, held_previous));
        end else if (trst_n && on_rise && rise_state != UpdateIr) begin
          violation($sformatf("scan_held %s on the rising tck edge that left %s, not Update-IR", direction,
                              state_name(rise_state)));
        end else if (trst_n && !on_rise && fall_ns == $realtime) begin
          violation($sformatf("scan_held %s on a falling tck edge in %s", direction, state_name(fall_state)));
        end else if (trst_n && !on_rise) begin
          violation($sformatf("scan_held %s between tck edges (last rising edge at %0.3f ns)", direction, rise_ns));
        end

        if (busy != "") violation($sformatf("scan_held %s while the logic is not idle:%s", direction, busy));
      end
    end
    held_previous = scan_held;
  end

  // ==========================================================================
  // Verdict of the run
  // ==========================================================================

  final begin
    if (expect_scan != 0 && expect_scan != 1) violation("no +tap_static_scan=0 or =1 given");
    if (!armed) violation("trst_n never released");
    if (expect_scan == 1 && changes == 0) violation("a test that loads SCAN shows no change of scan_held");
    if (expect_scan == 0 && changes != 0)
      violation($sformatf("a test without SCAN shows %0d changes of scan_held", changes));
    $display("TAP STATIC CHECK %s: %0d changes of scan_held (%0d rising), %0d violations",
             violations == 0 ? "PASS" : "FAIL", changes, rises, violations);
    if (violations != 0) $error("TAP static check failed");
  end

endmodule

bind spc_top spc_tap_static_check u_tap_static_check (
  .clk                  (clk),
  .tck                  (tck),
  .trst_n               (trst_n),
  .tap_state            (u_tap.state),
  .scan_held            (u_tap.scan_held),
  .segment_shift        (u_tap.segment_shift),
  .stream_valid         ({s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid}),
  .stream_ready         ({s3_axis_tready, s2_axis_tready, s1_axis_tready, s0_axis_tready}),
  .stream_last          ({s3_axis_tlast, s2_axis_tlast, s1_axis_tlast, s0_axis_tlast}),
  .partition_rst_n      (partition_rst_n),
  .partition_bist_start (partition_bist_start),
  .desc_valid           (desc_valid),
  .export_valid         (m_axis_tvalid),
  .reg_req              (reg_req),
  .reg_ack              (reg_ack),
  .bist_request         (bist_request),
  .bist_start           (bist_start),
  .bist_hold            (bist_hold),
  .clk_reset_settled    (u_clk_reset_sync.held == rst_n),
  .reg_reset_settled    (u_reg_reset_sync.held == reg_rst_n)
);

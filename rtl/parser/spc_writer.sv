// ============================================================================
// spc_writer.sv
// Stream intake and lane buffer writes
// ============================================================================

module spc_writer #(
  parameter int LANES     = 8,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [63:0]          s_axis_tdata,
  input  logic [7:0]           s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  input  logic [LANES-1:0]     lane_enable,
  input  logic [LANES-1:0]     lane_idle,
  input  logic [LANES-1:0]     lane_parse_idle,
  output logic [LANES-1:0]     lane_owned,

  output logic [LANES-1:0]     write_lane,
  output logic [7:0]           write_address,
  output logic [63:0]          write_data,

  output logic [LANES-1:0]     finish_lane,
  output logic                 finish_valid,
  output logic [LANE_BITS-1:0] finish_index,
  output logic [11:0]          finish_bytes,
  output logic                 finish_truncated,
  output logic [9:0]           finish_beats,

  output logic [3:0]           count_bytes,
  output logic                 count_truncated
);

  // --------------------------------------------------------------------------
  // Lane allocation
  // --------------------------------------------------------------------------
  // s_axis_tready is the lane_held flop itself, and the next lane is chosen in
  // the cycle that takes a tlast beat, so messages follow without a gap.

  logic                 lane_held;
  logic [LANES-1:0]     current_lane;
  logic                 message_started;

  logic                 accept;
  logic                 last_accept;
  logic                 current_enabled;
  logic [LANES-1:0]     free_lanes;
  logic [LANES-1:0]     pick;
  logic                 any_free;

  logic                 beat_valid;
  logic [LANES-1:0]     beat_lane;

  assign s_axis_tready = lane_held;

  assign accept      = s_axis_tvalid & lane_held;
  assign last_accept = accept & s_axis_tlast;

  assign current_enabled = |(current_lane & lane_enable);

  assign free_lanes = lane_idle
                    & lane_enable
                    & ~(lane_held ? current_lane : '0)
                    & ~(beat_valid ? beat_lane : '0);

  // Lanes that can start the message at once come first
  logic [LANES-1:0] preferred;
  logic [LANES-1:0] candidates;

  assign preferred  = free_lanes & lane_parse_idle;
  assign candidates = (|preferred) ? preferred : free_lanes;

  always_comb begin
    pick = '0;

    for (int l = LANES - 1; l >= 0; l--) begin
      if (candidates[l]) begin
        pick = '0;
        pick[l] = 1'b1;
      end
    end
  end

  assign any_free = |free_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_held       <= 1'b0;
      message_started <= 1'b0;
    end else if (!lane_held || last_accept) begin
      lane_held       <= any_free;
      message_started <= 1'b0;
    end else if (accept) begin
      message_started <= 1'b1;
    end else if (!message_started && !current_enabled) begin
      lane_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_held || last_accept) begin
      current_lane <= pick;
    end
  end

  // --------------------------------------------------------------------------
  // Beat count
  // --------------------------------------------------------------------------

  logic [9:0] beat_count;
  logic [9:0] beat_count_next;

  assign beat_count_next = (beat_count == 10'd1023) ? beat_count : beat_count + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= s_axis_tlast ? 10'd0 : beat_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [7:0]  beat_address;
  logic        beat_stored;
  logic [9:0]  beat_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data    <= s_axis_tdata;
    beat_keep    <= s_axis_tkeep;
    beat_last    <= s_axis_tlast;
    beat_lane    <= current_lane;
    beat_address <= beat_count[7:0];
    beat_stored  <= (beat_count[9:8] == 2'd0);
    beat_total   <= beat_count_next;
  end

  // Kept bytes of a last beat
  logic [3:0] kept;

  always_comb begin
    kept = 4'd8;

    for (int b = 7; b >= 0; b--) begin
      if (!beat_keep[b]) begin
        kept = 4'(b);
      end
    end
  end

  logic [3:0] beat_bytes;
  logic       beat_dropped;

  assign beat_bytes   = beat_last ? kept : 4'd8;
  assign beat_dropped = beat_valid & ~beat_stored & (beat_bytes != 4'd0);

  // --------------------------------------------------------------------------
  // Buffer write
  // --------------------------------------------------------------------------

  assign write_lane    = (beat_valid & beat_stored) ? beat_lane : '0;
  assign write_address = beat_address;
  assign write_data    = beat_data;

  // --------------------------------------------------------------------------
  // Message end
  // --------------------------------------------------------------------------

  logic message_truncated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_truncated <= 1'b0;
    end else if (beat_valid && beat_last) begin
      message_truncated <= 1'b0;
    end else if (beat_dropped) begin
      message_truncated <= 1'b1;
    end
  end

  assign finish_valid     = beat_valid & beat_last;
  assign finish_lane      = finish_valid ? beat_lane : '0;
  assign finish_bytes     = beat_stored ? ({1'b0, beat_address, 3'd0} + 12'(kept)) : 12'd2048;
  assign finish_truncated = message_truncated | beat_dropped;
  assign finish_beats     = beat_total;

  always_comb begin
    finish_index = '0;

    for (int l = 0; l < LANES; l++) begin
      if (beat_lane[l]) begin
        finish_index = LANE_BITS'(l);
      end
    end
  end

  // Register events
  assign count_bytes     = beat_valid ? beat_bytes : 4'd0;
  assign count_truncated = finish_valid & finish_truncated;

  assign lane_owned = ((lane_held & message_started) ? current_lane : '0)
                    | (beat_valid ? beat_lane : '0);

endmodule

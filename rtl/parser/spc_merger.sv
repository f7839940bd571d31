// ============================================================================
// spc_merger.sv
// Descriptor release in message arrival order
// ============================================================================

module spc_merger #(
  parameter int LANES     = 8,
  parameter int LANE_BITS = $clog2(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    push,
  input  logic [LANE_BITS-1:0]    push_lane,

  input  logic [LANES-1:0][255:0] results,
  input  logic [LANES-1:0]        result_valid,
  output logic [LANES-1:0]        result_release,

  output logic [255:0]            desc_data,
  output logic                    desc_valid,
  input  logic                    desc_ready,

  output logic                    count_invalid
);

  // A lane holds at most three messages (a result, one in its parse units
  // and one waiting in its buffer), so three entries per lane suffice
  localparam int DEPTH        = 3 * LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // --------------------------------------------------------------------------
  // Order queue
  // --------------------------------------------------------------------------

  logic [LANE_BITS-1:0]    order [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   level;

  logic [LANE_BITS-1:0]    head;
  logic [LANES-1:0]        head_lane;
  logic                    head_ready;
  logic                    take;

  assign head = order[read_pointer];

  always_comb begin
    head_lane = '0;

    for (int l = 0; l < LANES; l++) begin
      if (head == LANE_BITS'(l)) begin
        head_lane[l] = 1'b1;
      end
    end
  end

  assign head_ready = (level != '0) & |(head_lane & result_valid);
  assign take       = head_ready & (~desc_valid | desc_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end

      level <= level + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(take);
    end
  end

  // The entries are cleared by reset, so that the head read of an empty
  // queue never returns an unwritten entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        order[entry] <= '0;
      end
    end else if (push) begin
      order[write_pointer] <= push_lane;
    end
  end

  assign result_release = take ? head_lane : '0;

  // --------------------------------------------------------------------------
  // Descriptor register
  // --------------------------------------------------------------------------

  logic [255:0] selected;

  always_comb begin
    selected = '0;

    for (int l = 0; l < LANES; l++) begin
      selected = selected | (head_lane[l] ? results[l] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (take) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      desc_data <= selected;
    end
  end

  // The count event is registered because desc_ready arrives late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_invalid <= 1'b0;
    end else begin
      count_invalid <= desc_valid & desc_ready & ~desc_data[187];
    end
  end

endmodule

// ============================================================================
// spc_top_regs.sv
// Top identification, scratch and dialog counters
// ============================================================================

module spc_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  // relayed register bus
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [8:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // events
  input  logic        event_lookup,
  input  logic        event_hit,
  input  logic        event_insert,
  input  logic        event_close,
  input  logic        event_evict,
  input  logic        event_miss,
  input  logic        event_ignore,
  input  logic        event_export,
  input  logic [6:0]  queue_level
);

  localparam logic [31:0] ID_VALUE      = 32'h53504331;
  localparam logic [8:0]  ADDR_ID       = 9'h000;
  localparam logic [8:0]  ADDR_SCRATCH  = 9'h001;
  localparam logic [8:0]  ADDR_COUNTERS = 9'h002;
  localparam logic [8:0]  ADDR_LEVEL    = 9'h00a;

  // ==========================================================================
  // Counters, LOOKUPS (0x802) to EXPORTED (0x809)
  // ==========================================================================

  logic [7:0]       events;
  logic [7:0][31:0] counters;

  assign events = {event_export, event_ignore, event_miss, event_evict,
                   event_close, event_insert, event_hit, event_lookup};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (events[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Access, acknowledged two cycles after the strobe
  // ==========================================================================

  logic        access;
  logic        access_we;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] scratch;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      access_we    <= csr_we;
      access_addr  <= csr_addr;
      access_wdata <= csr_wdata;
    end
  end

  always_comb begin
    read_value = '0;
    if (access_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (access_addr == ADDR_SCRATCH) begin
      read_value = scratch;
    end else if (access_addr == ADDR_LEVEL) begin
      read_value = {25'd0, queue_level};
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (access_addr == ADDR_COUNTERS + 9'(i)) begin
          read_value = counters[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
      scratch   <= '0;
    end else begin
      csr_ack   <= access;
      csr_rdata <= (access && !access_we) ? read_value : 32'd0;
      if (access && access_we && (access_addr == ADDR_SCRATCH)) begin
        scratch <= access_wdata;
      end
    end
  end

endmodule

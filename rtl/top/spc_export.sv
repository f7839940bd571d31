// ============================================================================
// spc_export.sv
// Export queue and AXI4-Stream record master
// ============================================================================

module spc_export (
  input  logic         clk,
  input  logic         rst_n,

  // records from the dialog table
  input  logic         record_valid,
  input  logic [255:0] record_data,
  output logic [6:0]   queue_level,
  output logic         record_sent,

  // queue SRAM
  output logic         queue_ce,
  output logic         queue_we,
  output logic [5:0]   queue_addr,
  output logic [255:0] queue_wdata,
  input  logic [255:0] queue_rdata,

  // export stream
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ==========================================================================
  // Queue SRAM port
  // ==========================================================================

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic       read_issue;
  logic       read_pending;
  logic       skid_valid;
  logic [1:0] buffered;

  // Record writes take the port first. They come at most every other
  // cycle, which leaves half of the cycles to the prefetch.
  assign buffered   = {1'b0, m_axis_tvalid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign read_issue = ~record_valid & (stored != 7'd0) & (buffered < 2'd2);

  assign queue_ce    = record_valid | read_issue;
  assign queue_we    = record_valid;
  assign queue_addr  = record_valid ? write_pointer : read_pointer;
  assign queue_wdata = record_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_issue;
      stored       <= stored + {6'd0, record_valid} - {6'd0, read_issue};
      if (record_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic         transfer;
  logic         head_free;
  logic [255:0] skid_data;

  assign transfer  = m_axis_tvalid & m_axis_tready;
  assign head_free = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (head_free) begin
      m_axis_tvalid <= skid_valid | read_pending;
      skid_valid    <= skid_valid & read_pending;
    end else begin
      skid_valid <= skid_valid | read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (read_pending) begin
        m_axis_tdata <= queue_rdata;
      end
    end
    if (read_pending && (skid_valid || !head_free)) begin
      skid_data <= queue_rdata;
    end
  end

  // every record is one transfer
  assign m_axis_tlast = m_axis_tvalid;

  // ==========================================================================
  // Queue level
  // ==========================================================================

  // The level drops one cycle after a transfer, from the registered event,
  // because m_axis_tready arrives late in the cycle. The table then sees at
  // most one record too many for one cycle, which only delays an issue.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_level <= '0;
      record_sent <= 1'b0;
    end else begin
      queue_level <= queue_level + {6'd0, record_valid} - {6'd0, record_sent};
      record_sent <= transfer;
    end
  end

endmodule

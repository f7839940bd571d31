// ============================================================================
// spc_reg_relay.sv
// Register port front end and relay to clk
// ============================================================================

module spc_reg_relay (
  // register port, reg_clk domain
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  // relayed bus, region 4 is the top
  input  logic                clk,
  input  logic                rst_n,
  input  logic                serve_enable,
  output logic [4:0]          csr_req,
  output logic                csr_we,
  output logic [8:0]          csr_addr,
  output logic [31:0]         csr_wdata,
  input  logic [4:0]          csr_ack,
  input  logic [4:0][31:0]    csr_rdata
);

  logic        request_level;
  logic        acknowledge_level;
  logic [31:0] read_data;

  // ==========================================================================
  // reg_clk front end
  // ==========================================================================

  logic        acknowledge_seen;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        request_start;

  spc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (reg_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_seen)
  );

  // A new request is raised only after the clk side has dropped its
  // acknowledge of the previous one, which also covers a reg_rst_n that
  // arrived while the clk side still held it.
  assign request_start = reg_req & ~reg_ack & ~request_level & ~acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
    end else begin
      if (request_start) begin
        request_level <= 1'b1;
      end else if (acknowledge_seen) begin
        request_level <= 1'b0;
      end

      if (request_level && acknowledge_seen) begin
        reg_ack   <= 1'b1;
        reg_rdata <= read_data;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held stable while the request level is high
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  logic        request_seen;
  logic        serve;
  logic [1:0]  step;
  logic [2:0]  region;
  logic [4:0]  region_select;
  logic [31:0] selected_data;

  spc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // one service for each request level
  assign serve = request_seen & ~acknowledge_level & (step == 2'd0) & serve_enable;

  for (genvar r = 0; r < 5; r++) begin : g_region
    assign region_select[r] = (hold_addr[11:9] == 3'(r));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_level <= 1'b0;
      step              <= '0;
      csr_req           <= '0;
    end else begin
      csr_req <= serve ? region_select : 5'd0;

      if (serve) begin
        step <= 2'd1;
      end else if (step != 2'd0) begin
        step <= step + 2'd1;
      end

      if (step == 2'd3) begin
        acknowledge_level <= 1'b1;
      end else if (!request_seen) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      csr_we    <= hold_we;
      csr_addr  <= hold_addr[8:0];
      csr_wdata <= hold_wdata;
      region    <= hold_addr[11:9];
    end
  end

  // The partition answers exactly two cycles after its strobe. The result
  // is taken at that cycle whether or not an acknowledge came, so an empty
  // region or an ignored strobe completes with zero.
  always_comb begin
    selected_data = '0;
    for (int r = 0; r < 5; r++) begin
      if ((region == 3'(r)) && csr_ack[r]) begin
        selected_data = csr_rdata[r];
      end
    end
  end

  // not reset, to keep the data of an acknowledge raised before rst_n
  always_ff @(posedge clk) begin
    if (step == 2'd3) begin
      read_data <= selected_data;
    end
  end

endmodule

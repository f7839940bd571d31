// ============================================================================
// spc_parser_regs.sv
// Partition counters and configuration registers
// ============================================================================

module spc_parser_regs #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             csr_req,
  input  logic             csr_we,
  input  logic [8:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  input  logic             count_message,
  input  logic [3:0]       count_bytes,
  input  logic             count_truncated,
  input  logic             count_invalid,
  input  logic [LANES-1:0] lane_busy,
  output logic [LANES-1:0] lane_enable
);

  localparam logic [8:0] LANE_ENABLE = 9'h000;
  localparam logic [8:0] MESSAGES    = 9'h001;
  localparam logic [8:0] BYTES       = 9'h002;
  localparam logic [8:0] TRUNCATED   = 9'h003;
  localparam logic [8:0] INVALID     = 9'h004;
  localparam logic [8:0] LANE_BUSY   = 9'h005;
  localparam logic [8:0] SCRATCH     = 9'h006;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_write;
  logic [8:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= csr_we;
    request_address <= csr_addr;
    request_data    <= csr_wdata;
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] messages;
  logic [31:0] bytes;
  logic [31:0] truncated;
  logic [31:0] invalid;
  logic [31:0] scratch;

  logic        write;

  assign write = request & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      scratch     <= '0;
    end else if (write) begin
      if (request_address == LANE_ENABLE) begin
        lane_enable <= request_data[LANES-1:0];
      end

      if (request_address == SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      messages  <= '0;
      bytes     <= '0;
      truncated <= '0;
      invalid   <= '0;
    end else begin
      messages  <= messages + 32'(count_message);
      bytes     <= bytes + 32'(count_bytes);
      truncated <= truncated + 32'(count_truncated);
      invalid   <= invalid + 32'(count_invalid);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (request_address)
      LANE_ENABLE: read_value = 32'(lane_enable);
      MESSAGES:    read_value = messages;
      BYTES:       read_value = bytes;
      TRUNCATED:   read_value = truncated;
      INVALID:     read_value = invalid;
      LANE_BUSY:   read_value = 32'(lane_busy);
      SCRATCH:     read_value = scratch;
      default:     read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack   <= request;
      csr_rdata <= (request & ~request_write) ? read_value : '0;
    end
  end

endmodule

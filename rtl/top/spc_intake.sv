// ============================================================================
// spc_intake.sv
// Descriptor intake, arbitration and key hash
// ============================================================================

module spc_intake (
  input  logic                 clk,
  input  logic                 rst_n,

  // partition ports
  input  logic [3:0][255:0]    port_data,
  input  logic [3:0]           port_valid,
  output logic [3:0]           port_ready,

  // dialog table
  input  logic                 table_sweeping,
  input  logic                 table_issue,
  output logic                 desc_valid,
  output logic                 desc_lookup,
  output logic [63:0]          desc_key,
  output logic [23:0]          desc_from_tag,
  output logic [23:0]          desc_to_tag,
  output logic                 desc_has_to_tag,
  output logic [31:0]          desc_cseq_number,
  output logic [3:0]           desc_cseq_method,
  output logic [3:0]           desc_request_method,
  output logic [9:0]           desc_status_code,
  output logic                 desc_is_response,
  output logic [31:0]          desc_c_addr,
  output logic                 desc_c_present,
  output logic [15:0]          desc_m_port,
  output logic                 desc_m_present,
  output logic                 desc_sdp,
  output logic [1:0]           desc_stream,
  output logic                 desc_bank_a,
  output logic [7:0]           desc_row_a,
  output logic                 desc_bank_b,
  output logic [7:0]           desc_row_b
);

  // Only the fields that the table reads are carried. start_valid and
  // has_call_id are folded into one lookup flag at the port register.
  localparam int FIELD_BITS = 216;

  // ==========================================================================
  // Partition port registers (cycle 1)
  // ==========================================================================

  logic [3:0]                 port_full;
  logic [3:0]                 port_load;
  logic [3:0]                 port_drain;
  logic [3:0]                 port_full_next;
  logic [3:0][FIELD_BITS-1:0] port_fields;

  assign port_load      = port_valid & port_ready;
  assign port_full_next = (port_full & ~port_drain) | port_load;

  // desc_ready comes from a flop. It stays low through the sweep to hold
  // descriptors in the partitions until the table is clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_full  <= '0;
      port_ready <= '0;
    end else begin
      port_full  <= port_full_next;
      port_ready <= ~port_full_next & {4{~table_sweeping}};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (port_load[p]) begin
        port_fields[p] <= {port_data[p][187] & port_data[p][239],
                           port_data[p][245],
                           port_data[p][241],
                           port_data[p][238:237],
                           port_data[p][235:188],
                           port_data[p][186:136],
                           port_data[p][111:64],
                           port_data[p][63:0]};
      end
    end
  end

  // ==========================================================================
  // Transport registers on the spine (cycle 2)
  // ==========================================================================

  logic [3:0]                 transport_full;
  logic [3:0]                 transport_load;
  logic [3:0]                 transport_drain;
  logic [3:0][FIELD_BITS-1:0] transport_fields;

  assign transport_load = port_full & ~transport_full;
  assign port_drain     = transport_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_full <= '0;
    end else begin
      transport_full <= (transport_full & ~transport_drain) | transport_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (transport_load[p]) begin
        transport_fields[p] <= port_fields[p];
      end
    end
  end

  // ==========================================================================
  // Pairwise arbitration, north 0/1 and south 2/3 (cycle 3)
  // ==========================================================================

  logic [1:0]                 pair_full;
  logic [1:0]                 pair_load;
  logic [1:0]                 pair_drain;
  logic [1:0]                 pair_pick_odd;
  logic [1:0]                 pair_favor_odd;
  logic [1:0]                 pair_member;
  logic [1:0][FIELD_BITS-1:0] pair_fields;

  for (genvar q = 0; q < 2; q++) begin : g_pair
    assign pair_pick_odd[q] = transport_full[2*q+1] & (~transport_full[2*q] | pair_favor_odd[q]);
    assign pair_load[q]     = ~pair_full[q] & (transport_full[2*q] | transport_full[2*q+1]);

    assign transport_drain[2*q]   = pair_load[q] & ~pair_pick_odd[q];
    assign transport_drain[2*q+1] = pair_load[q] & pair_pick_odd[q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_full      <= '0;
      pair_favor_odd <= '0;
    end else begin
      pair_full <= (pair_full & ~pair_drain) | pair_load;
      for (int q = 0; q < 2; q++) begin
        if (pair_load[q]) begin
          pair_favor_odd[q] <= ~pair_pick_odd[q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      if (pair_load[q]) begin
        pair_member[q] <= pair_pick_odd[q];
        pair_fields[q] <= pair_pick_odd[q] ? transport_fields[2*q+1] : transport_fields[2*q];
      end
    end
  end

  // ==========================================================================
  // Central arbitration and key hash (cycle 4)
  // ==========================================================================

  logic                  central_load;
  logic                  central_pick_south;
  logic                  central_favor_south;
  logic [FIELD_BITS-1:0] chosen_fields;
  logic [8:0]            hash_a;
  logic [8:0]            hash_b;
  logic [FIELD_BITS-1:0] central_fields;

  // The central register loads only while empty and is issued in the next
  // cycle, which limits the table to one descriptor every two cycles.
  assign central_pick_south = pair_full[1] & (~pair_full[0] | central_favor_south);
  assign central_load       = ~desc_valid & (pair_full[0] | pair_full[1]);
  assign pair_drain         = {central_load & central_pick_south, central_load & ~central_pick_south};

  assign chosen_fields = central_pick_south ? pair_fields[1] : pair_fields[0];

  // m[8:0] for half A and m[24:16] for half B, with m the XOR of the key halves
  assign hash_a = chosen_fields[8:0] ^ chosen_fields[40:32];
  assign hash_b = chosen_fields[24:16] ^ chosen_fields[56:48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid          <= 1'b0;
      central_favor_south <= 1'b0;
    end else begin
      desc_valid <= (desc_valid & ~table_issue) | central_load;
      if (central_load) begin
        central_favor_south <= ~central_pick_south;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (central_load) begin
      central_fields <= chosen_fields;
      desc_stream    <= {central_pick_south, central_pick_south ? pair_member[1] : pair_member[0]};
      desc_bank_a    <= hash_a[0];
      desc_row_a     <= hash_a[8:1];
      desc_bank_b    <= hash_b[0];
      desc_row_b     <= hash_b[8:1];
    end
  end

  // field split of the central register
  assign desc_key            = central_fields[63:0];
  assign desc_from_tag       = central_fields[87:64];
  assign desc_to_tag         = central_fields[111:88];
  assign desc_cseq_number    = central_fields[143:112];
  assign desc_cseq_method    = central_fields[147:144];
  assign desc_request_method = central_fields[151:148];
  assign desc_status_code    = central_fields[161:152];
  assign desc_is_response    = central_fields[162];
  assign desc_c_addr         = central_fields[194:163];
  assign desc_m_port         = central_fields[210:195];
  assign desc_c_present      = central_fields[211];
  assign desc_m_present      = central_fields[212];
  assign desc_has_to_tag     = central_fields[213];
  assign desc_sdp            = central_fields[214];
  assign desc_lookup         = central_fields[215];

endmodule

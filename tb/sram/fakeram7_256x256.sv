// ============================================================================
// fakeram7_256x256.sv
// Plain-overwrite model of the dialog bank macro
// ============================================================================

module fakeram7_256x256 (
  output logic [255:0]       rd_out,
  input  logic [7:0]         addr_in,
  input  logic               we_in,
  input  logic [255:0]       wd_in,
  input  logic               clk,
  input  logic               ce_in
);

  localparam int Words = 256;
  localparam int Width = 256;

  logic [255:0] mem [256];

  // ==========================================================================
  // Stuck-at fault
  // ==========================================================================

  // +stuck_sram lists instance names separated by commas (g_bank[2],u_queue).
  // Each is matched against whole levels of this instance's path with
  // backslashes and spaces removed, because a netlist escapes flattened names.
  // The sign-off netlist simulation gives every instance of the flattened top
  // a u_ prefix (u_g_bank[2], u_u_parser1), so a site also matches with it.
  // A listed model reads bit +stuck_bit of word +stuck_address as +stuck_value.
  bit         stuck         = 1'b0;
  int         stuck_address = 0;
  int         stuck_bit     = 0;
  int         stuck_value   = 0;

  function automatic bit path_names(input string path, input string sites);
    string levels = ".";
    int    from   = 0;

    for (int index = 0; index < path.len(); index++)
      if (path.substr(index, index) != "\\" && path.substr(index, index) != " ") levels = {levels, path.substr(index, index)};
    levels = {levels, "."};

    for (int index = 0; index <= sites.len(); index++) begin
      if (index == sites.len() || sites.substr(index, index) == ",") begin
        string site    = {".", sites.substr(from, index - 1), "."};
        string renamed = {".u_", sites.substr(from, index - 1), "."};

        from = index + 1;
        if (site.len() > 2)
          for (int start = 0; start + site.len() <= levels.len(); start++) begin
            if (levels.substr(start, start + site.len() - 1) == site) return 1'b1;
            if (start + renamed.len() <= levels.len() &&
                levels.substr(start, start + renamed.len() - 1) == renamed) return 1'b1;
          end
      end
    end
    return 1'b0;
  endfunction

  initial begin : stuck_setup
    string sites;

    if ($value$plusargs("stuck_sram=%s", sites) && path_names($sformatf("%m"), sites)) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
          !$value$plusargs("stuck_value=%d", stuck_value))
        $error("%m: +stuck_sram needs +stuck_address, +stuck_bit and +stuck_value");
      if (stuck_address < 0 || stuck_address >= Words || stuck_bit < 0 || stuck_bit >= Width ||
          stuck_value < 0 || stuck_value > 1)
        $error("%m: no bit %0d of word %0d to hold at %0d", stuck_bit, stuck_address, stuck_value);
      stuck = 1'b1;
      $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_address, stuck_value);
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  // a write returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck && addr_in == stuck_address) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule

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

  // The plant time is given in ns, so the unit is fixed here rather than
  // left to the compile order.
  timeunit 1ns;
  timeprecision 1ps;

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
  // Backdoor plant
  // ==========================================================================

  // +plant_sram lists words as site:row:word items separated by commas
  // (g_bank[1]:0:<64 hex digits>), with each site matched as for +stuck_sram.
  // A listed model writes its words at the first clock edge at or after
  // +plant_ns, over any functional write in that edge.
  int           plant_count = 0;
  int           plant_rows  [Words];
  logic [255:0] plant_words [Words];
  longint       plant_ps    = 0;
  bit           planted     = 1'b0;

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // The plant time is read as a real inside an automatic function, so that
  // the module keeps no real variable: the power run's VCD reader takes
  // none (Error: stoll).
  function automatic longint plant_time();
    real nanoseconds;

    nanoseconds = 0.0;
    if (!$value$plusargs("plant_ns=%f", nanoseconds) || nanoseconds < 0.0)
      return -1;
    return longint'(nanoseconds * 1000.0);
  endfunction

  initial begin : plant_setup
    string path;
    string items;
    int    from;

    path = $sformatf("%m");
    from = 0;
    if ($value$plusargs("plant_sram=%s", items)) begin
      plant_ps = plant_time();
      if (plant_ps < 0)
        $error("%s: +plant_sram needs +plant_ns, a time in ns", path);

      for (int index = 0; index <= items.len(); index++) begin
        if (index == items.len() || items.substr(index, index) == ",") begin
          string        item;
          int           colons;
          int           first;
          int           second;
          int           row;
          logic [255:0] word;
          bit           good;

          // The block's variables are static, so they are set here, not where declared.
          item   = items.substr(from, index - 1);
          colons = 0;
          first  = 0;
          second = 0;
          row    = 0;
          word   = '0;
          from   = index + 1;
          for (int position = 0; position < item.len(); position++)
            if (item.substr(position, position) == ":") begin
              colons++;
              if (colons == 1) first = position;
              if (colons == 2) second = position;
            end

          // site, then a decimal row, then exactly 64 hex digits
          good = colons == 2 && first > 0 && second > first + 1 && second - first <= 4 &&
                 item.len() - second - 1 == Width / 4;
          if (good)
            for (int position = first + 1; position < second; position++) begin
              if (item[position] < "0" || item[position] > "9") good = 1'b0;
              row = 10 * row + (item[position] - "0");
            end
          if (good && row >= Words) good = 1'b0;
          if (good)
            for (int position = second + 1; position < item.len(); position++) begin
              if (hex_value(item[position]) < 0) good = 1'b0;
              word = {word[251:0], 4'(hex_value(item[position]))};
            end

          if (!good)
            $error("%s: +plant_sram item '%s' is not site:row:<%0d hex digits> with a row below %0d", path, item,
                   Width / 4, Words);
          else if (plant_count == Words)
            $error("%s: +plant_sram lists more than %0d words for one model", path, Words);
          else if (path_names(path, item.substr(0, first - 1))) begin
            plant_rows[plant_count]  = row;
            plant_words[plant_count] = word;
            plant_count++;
            $display("%s: word %0d to be planted at %0d ps", path, row, plant_ps);
          end
        end
      end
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

    if (plant_count > 0 && !planted && $realtime * 1000.0 >= plant_ps) begin
      for (int index = 0; index < Words; index++)
        if (index < plant_count) mem[plant_rows[index]] <= plant_words[index];
      planted <= 1'b1;
    end
  end

endmodule

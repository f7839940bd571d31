# ============================================================================
# spc_parser.common.tcl
# Partition constraints shared by every mode
# ============================================================================

# The mode file has created the clock, set its case analysis and named itself
# in sdc_mode (func, shift, capture, bist or flow).

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The lane buffer view is typical only, so its delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's registers.
# In shift every port gets 4 ns, the top's 3 ns plus its route to the pins.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

proc port_delay {functional} {
    expr {$::sdc_mode eq "shift" ? 4000 : $functional}
}

# Registered outputs to the top hold their value 20 ps past the clock edge
# (a minimum output delay of -20 ps), so that the partition hands the top a
# hold margin at its capture registers rather than none.
set out_hold_budget -20

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$clk_arrival -max [port_delay 500] $stream_inputs
set_input_delay  {*}$clk_arrival -min 0                $stream_inputs
set_output_delay {*}$clk_arrival -max [port_delay 510] $stream_outputs
set_output_delay {*}$clk_arrival -min 0                $stream_outputs

# ----------------------------------------------------------------------------
# Descriptor port
# ----------------------------------------------------------------------------
set desc_inputs  [get_ports desc_ready]
set desc_outputs [get_ports {desc_data* desc_valid}]

set_input_delay  {*}$clk_arrival -max [port_delay 300] $desc_inputs
set_input_delay  {*}$clk_arrival -min 0                $desc_inputs
set_output_delay {*}$clk_arrival -max [port_delay 250] $desc_outputs
set_output_delay {*}$clk_arrival -min $out_hold_budget  $desc_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set csr_inputs  [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]

set_input_delay  {*}$clk_arrival -max [port_delay 300] $csr_inputs
set_input_delay  {*}$clk_arrival -min 0                $csr_inputs
set_output_delay {*}$clk_arrival -max [port_delay 250] $csr_outputs
set_output_delay {*}$clk_arrival -min $out_hold_budget  $csr_outputs

# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------
set bist_inputs  [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]

set_input_delay  {*}$clk_arrival -max [port_delay 300] $bist_inputs
set_input_delay  {*}$clk_arrival -min 0                $bist_inputs
set_output_delay {*}$clk_arrival -max [port_delay 250] $bist_outputs
set_output_delay {*}$clk_arrival -min $out_hold_budget  $bist_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n comes from the top's reset synchronizer, so it is a clocked input
set_input_delay  {*}$clk_arrival -max [port_delay 400] [get_ports rst_n]
set_input_delay  {*}$clk_arrival -min 0                [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Outside shift the chain ends carry no data, and take the budgets of the other
# registered ports, which a chain's first and last flops meet with room.
set_input_delay  {*}$clk_arrival -max [port_delay 300] [get_ports scan_in*]
set_input_delay  {*}$clk_arrival -min 0                [get_ports scan_in*]
set_output_delay {*}$clk_arrival -max [port_delay 250] [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0                [get_ports scan_out*]

# scan_en changes only between shift and capture. Shift times it against
# its port budget, and every other mode holds it by case analysis.
set_input_delay {*}$clk_arrival -max [port_delay 300] [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0                [get_ports scan_en]

# Against the 941 ps clock of the flow, the setup of scan_en only costs
# repair effort on a net of thousands of loads, so the flow cuts it and
# keeps its hold through the scan multiplexers. The timing views keep the
# setup check, so that the top times it in shift.
if {$sdc_mode eq "flow" && ![info exists ::timing_views]} {
    set_false_path -setup -from [get_ports scan_en]
}

# test_mode also reaches the partition from the TAP's SCAN decode, a tck
# crossing that the top bounds to one main clock period. About 450 ps of it
# are spent crossing the top, so the flow holds the partition's share of the
# test_mode fanout to the rest.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$clk_arrival [port_delay 450] [get_ports test_mode]
}

# ============================================================================
# spc_top.common.tcl
# Top-level constraints shared by every mode
# ============================================================================

# The mode file has created the clocks, set its case analysis and named itself
# in sdc_mode (func, shift, capture, bist, tap or flow).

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

# The kit SRAM views are typical only, so their delays take 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]

# Each arc of the partition's views holds one table, taken from its late
# path. The early path is up to 5% shorter (view compare, 13.5 to 23.4 ps on
# the descriptor ports at SS), so the partitions take 5% more early derate
# to keep hold at their outputs from reading better than it is. Flat timing
# reads the partitions' netlists, which need no such derate.
set partition_views [get_lib_cells -quiet */spc_parser]
if {[llength $partition_views] > 0} {
    set_timing_derate -cell_delay -early 0.90 $partition_views
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the top's own registers. In
# shift every port but the register port gets 3 ns of the 10 ns cycle.
source /opt/signoff/sdc.tcl
set clk_arrival     [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]
set tck_arrival     [at_mean_arrival tck]

proc port_delay {functional} {
    expr {$::sdc_mode eq "shift" ? 3000 : $functional}
}

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tvalid}]
set stream_outputs [get_ports s*_axis_tready]

set_input_delay  {*}$clk_arrival -max [port_delay 425] $stream_inputs
set_input_delay  {*}$clk_arrival -min 0                $stream_inputs
set_output_delay {*}$clk_arrival -max [port_delay 425] $stream_outputs
set_output_delay {*}$clk_arrival -min 0                $stream_outputs

set export_inputs  [get_ports m_axis_tready]
set export_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

set_input_delay  {*}$clk_arrival -max [port_delay 380] $export_inputs
set_input_delay  {*}$clk_arrival -min 0                $export_inputs
set_output_delay {*}$clk_arrival -max [port_delay 380] $export_outputs
set_output_delay {*}$clk_arrival -min 0                $export_outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
set reg_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$reg_clk_arrival -max 5000 $reg_inputs
set_input_delay  {*}$reg_clk_arrival -min 0    $reg_inputs
set_output_delay {*}$reg_clk_arrival -max 5000 $reg_outputs
set_output_delay {*}$reg_clk_arrival -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------------
# tdo leaves on the falling edge of tck and is taken on the next rising edge
set_input_delay  {*}$tck_arrival -max [port_delay 5000] [get_ports {tms tdi}]
set_input_delay  {*}$tck_arrival -min 0                 [get_ports {tms tdi}]
set_output_delay {*}$tck_arrival -max [port_delay 5000] [get_ports tdo]
set_output_delay {*}$tck_arrival -min 0                 [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 7 starts with the TAP segment, so its input is referred to tck
set tap_chain_input [get_ports {scan_in[7]}]
set chain_inputs    {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[7\]"} {
        lappend chain_inputs $port
    }
}

set_input_delay  {*}$clk_arrival -max 3000 $chain_inputs
set_input_delay  {*}$clk_arrival -min 0    $chain_inputs
set_input_delay  {*}$tck_arrival -max 3000 $tap_chain_input
set_input_delay  {*}$tck_arrival -min 0    $tap_chain_input
set_output_delay {*}$clk_arrival -max 3000 [get_ports scan_out*]
set_output_delay {*}$clk_arrival -min 0    [get_ports scan_out*]

if {$sdc_mode ne "shift"} {
    # Chain ends carry data only in shift, which checks their setup at 10 ns. Elsewhere only their hold is kept, which the flow repairs.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to   [get_ports scan_out*]
}

# scan_en changes only between shift and capture. Shift times it against
# its port budget, and every other mode holds it by case analysis.
set_input_delay {*}$clk_arrival -max 3000 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0    [get_ports scan_en]

# In the flow test_mode is free, so that the scan paths it selects get hold
# repair. It is static on the tester, and is timed here only so that the
# flow buffers its fanout.
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$clk_arrival 0 [get_ports test_mode]
}

# Against the 941 ps clock of the flow, the setup of scan_en only costs
# repair effort on a net of thousands of loads, so the flow cuts it and
# keeps its hold through the scan multiplexers.
if {$sdc_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
# Each reset pin is referred to the clock of the logic it resets
set_input_delay {*}$clk_arrival     0 [get_ports rst_n]
set_input_delay {*}$reg_clk_arrival 0 [get_ports reg_rst_n]
set_input_delay {*}$tck_arrival     0 [get_ports trst_n]

# Each asynchronous reset pin enters a synchronizer or the TAP's own reset, so only a one-period bound applies
# The specification bounds every asynchronous input by one main clock
# period, reg_rst_n too, although all that it reaches is clocked by reg_clk.
# Without this bound (commit e8dd27c) sign-off's sdc and constrained checks
# failed on reg_rst_n.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# In shift the tester runs all three clocks in phase, so the paths between
# them are timed as ordinary paths and take no bound below.
if {$sdc_mode ne "shift"} {
    # The relay's request level and the address, data and write flag held under it cross into clk asynchronously
    set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

    # The relay's acknowledge level and the read data held under it cross into reg_clk asynchronously
    set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

    # The BIST request and test mode from the SCAN instruction cross into clk asynchronously
    set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

    # The BIST done and fail flags cross into their tck synchronizer asynchronously
    set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

    # Test mode from the SCAN instruction crosses into the register port's reset bypass asynchronously
    set_max_delay 941 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks reg_clk]
}

# The same crossings need no hold in the functional modes. The flow's own
# SDC keeps their hold as shift times it, so that its hold repair covers
# shift.
if {$sdc_mode ni {shift flow}} {
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks reg_clk]
}

# ============================================================================
# spc_top.shift.sdc
# Top-level constraints, scan shift
# ============================================================================

set sdc_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives all three clocks in phase at 100 MHz, so they are timed
# together and tdo has half a cycle from its falling edge
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 10000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is on and the reset pins act directly. scan_en stays free, so
# that shift times it as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] spc_top.common.tcl]

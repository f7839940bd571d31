# ============================================================================
# spc_parser.shift.sdc
# Partition constraints, scan shift
# ============================================================================

set sdc_mode shift

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester shifts at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Test mode is on. scan_en stays free, so that shift times it as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] spc_parser.common.tcl]

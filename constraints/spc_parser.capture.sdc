# ============================================================================
# spc_parser.capture.sdc
# Partition constraints, at-speed scan capture
# ============================================================================

set sdc_mode capture

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Launch-off-capture times the functional paths at speed, and test mode deselects BIST
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spc_parser.common.tcl]

# ============================================================================
# spc_top.capture.sdc
# Top-level constraints, at-speed scan capture
# ============================================================================

set sdc_mode capture

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 941   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Launch-off-capture times the functional paths at speed, with the reset
# synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spc_top.common.tcl]

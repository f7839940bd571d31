# ============================================================================
# spc_parser.func.sdc
# Partition constraints, functional mode
# ============================================================================

set sdc_mode func

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Functional operation keeps the scan multiplexers off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The lane buffers' BIST multiplexers are selected by the BIST controller's
# state register, not by a pin, so they are left free and both legs are timed.

source [file join [file dirname [info script]] spc_parser.common.tcl]

# ============================================================================
# spc_parser.bist.sdc
# Partition constraints, memory BIST at speed
# ============================================================================

set sdc_mode bist

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# March C- runs with test mode off, so the BIST multiplexers can be selected
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The multiplexer select comes from the controller's state register, not from
# a static pin, so no case analysis is set on it. Both legs stay timed, which
# covers the BIST address, data and compare paths at 941 ps.

source [file join [file dirname [info script]] spc_parser.common.tcl]

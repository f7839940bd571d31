# ============================================================================
# spc_top.bist.sdc
# Top-level constraints, memory BIST at speed
# ============================================================================

set sdc_mode bist

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# reg_clk keeps running during a run, since register accesses wait for it to end
create_clock -name clk     -period 941   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# March C- runs with test mode off, so the BIST multiplexers can be selected
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The multiplexer selects come from the controllers' state registers, not
# from a static pin, so no case analysis is set on them. Both legs stay
# timed, which covers the BIST address, data and compare paths at 941 ps.

source [file join [file dirname [info script]] spc_top.common.tcl]

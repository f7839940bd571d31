# ============================================================================
# spc_parser.flow.sdc
# Partition constraints for placement, tree and routing
# ============================================================================

set sdc_mode flow

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# test_mode and scan_en are left free, so that the flow sees the scan paths
# as well as the functional ones.

source [file join [file dirname [info script]] spc_parser.common.tcl]

# ============================================================================
# spc_top.flow.sdc
# Top-level constraints for placement, tree and routing
# ============================================================================

set sdc_mode flow

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 941   [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name tck     -period 20000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# test_mode, scan_en and trst_n are left free, so that the flow also sees the
# scan paths, the reset bypass and the TAP's requests.

source [file join [file dirname [info script]] spc_top.common.tcl]

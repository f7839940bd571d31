# ======================================================================
# route.tcl
# Global route, repair, antennas, detailed route and fill
# ======================================================================

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The router stops on overflow (GRT-0116) and lists each congested gcell
# in the congestion report, which gives the count
proc global_route_checked {args} {
  global out
  set report $out/reports/congestion.rpt
  file delete $report
  if {[catch {global_route -congestion_report_file $report {*}$args} message]} {
    set overflow 0
    if {[file exists $report]} {
      set handle [open $report]
      set overflow [regexp -all -line {^\s*violation type:} [read $handle]]
      close $handle
    }
    utl::error FLW 801 "global route failed with $overflow congested gcells: $message"
  }
  return 0
}

# ---- global route ----------------------------------------------------
pin_access
set overflow [global_route_checked -congestion_iterations 50]
estimate_parasitics -global_routing
set route_setup [slack_ps max]
set route_hold [slack_ps min]

# ---- repair on routed parasitics -------------------------------------
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
set repaired_setup [slack_ps max]
set repaired_hold [slack_ps min]

# ---- antennas --------------------------------------------------------
set antennas [check_antennas -report_file $out/reports/route_antennas_grt.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# ---- decap and fill --------------------------------------------------
# Decaps and fillers go in ahead of the router so that it routes around
# their M1. The single-site filler closes gaps that no decap fits.
# Each Vt flavour needs its own, since the rows carry the implant of the cells
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
global_connect

# ---- detailed route --------------------------------------------------
detailed_route \
  -output_drc $out/reports/route_drc.rpt \
  -output_maze $out/reports/route_maze.log \
  -verbose 1

set antennas [check_antennas -report_file $out/reports/route_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 3
  detailed_route \
    -output_drc $out/reports/route_drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $out/reports/route_antennas.txt]
}

# ---- supplies --------------------------------------------------------
global_connect
check_supply_pins

# ---- reports ---------------------------------------------------------
set drc_count 0
if {[file exists $out/reports/route_drc.rpt]} {
  set handle [open $out/reports/route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lassign [utilization] cells macro_area core_area plan_util signoff_util
set report [open $out/reports/route.txt w]
puts $report [format "%-30s %10s %10s" "" "global" "repaired"]
puts $report [format "%-30s %10s %10s" "setup WNS (ps)" $route_setup $repaired_setup]
puts $report [format "%-30s %10s %10s" "hold WNS (ps)" $route_hold $repaired_hold]
puts $report [format "%-30s %10d" "global route overflow" $overflow]
puts $report [format "%-30s %10d" "router violations" $drc_count]
puts $report [format "%-30s %10d" "antenna violations" $antennas]
puts $report [format "%-30s %10.1f" "cell area (um2)" $cells]
puts $report [format "%-30s %10.1f" "utilization, plan (%)" $plan_util]
puts $report [format "%-30s %10.1f" "utilization, signoff (%)" $signoff_util]
close $report
write_cell_mix $out/reports/route_cells.txt

# A database with router violations goes to the mend (flow/route_mend.tcl),
# which routes their nets again in a session of its own
file delete $out/8_route.odb $out/8_route.spef $out/8_route_drc.odb
if {$drc_count > 0} {
  write_stage 8_route_drc
  puts "route: $drc_count router violations left to the mend"
} else {
  write_stage 8_route
  source flow/route_spef.tcl
}

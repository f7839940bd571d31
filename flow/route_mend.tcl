# ======================================================================
# route_mend.tcl
# Nets with router violations routed again in a session of their own
# ======================================================================
# Run w3's top ended its detailed routing with one M2 spacing marker between
# _10762_ and the left edge of u_queue.u_macro (pin wd_in[127]). Routed
# again in the same session, from the same router state, the net kept the
# marker; from the written database in a new session (4 threads, 13 min) it
# routed clean. The route stage therefore writes a database with violations
# as 8_route_drc.odb, and this stage removes the wires of every net that the
# router's report names and runs the router again. Where the route stage
# wrote 8_route.odb, there is nothing to mend.

source flow/setup.tcl
source flow/threads.tcl
set report_path $out/reports/route_drc.rpt

if {![file exists $out/8_route_drc.odb]} {
  if {![file exists $out/8_route.odb]} {
    utl::error FLW 805 "the route stage wrote neither 8_route.odb nor 8_route_drc.odb"
  }
  puts "route mend: no router violation, nothing to mend"
  exit 0
}

proc count_violations {path} {
  if {![file exists $path]} {
    utl::error FLW 806 "the router wrote no violation report"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

set handle [open $report_path]
set nets {}
foreach {-> name} [regexp -all -inline -line {net:(\S+)} [read $handle]] {
  lappend nets $name
}
close $handle
set nets [lsort -unique $nets]
set before [count_violations $report_path]
if {![llength $nets]} {
  utl::error FLW 807 "the router's report names no net for its $before violations"
}

set ::clock_tree_built 1
load_stage 8_route_drc slow
set block [ord::get_db_block]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 804 "net $name of the router's report is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route mend: $before violations, [llength $nets] nets routed again: [join $nets { }]"
detailed_route -output_drc $report_path -verbose 1
global_connect
check_supply_pins
set after [count_violations $report_path]
set report [open $out/reports/route.txt a]
puts $report [format "%-30s %10d" "router violations, mended" $after]
close $report
if {$after > 0} {
  utl::error FLW 803 "$after router violations remain after the mend"
}
write_stage 8_route
source flow/route_spef.tcl
file delete $out/8_route_drc.odb

# ======================================================================
# place.tcl
# Detailed placement and timing repair at both corners
# ======================================================================

source flow/setup.tcl
source flow/reports.tcl
load_stage 5_gpl {slow fast}
set_route_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ---- electrical repair -----------------------------------------------
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
set start_setup [slack_ps max]
set start_hold [slack_ps min]

# ---- timing repair ---------------------------------------------------
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {![info exists mirroring_stage] || $mirroring_stage eq "place"} {
  optimize_mirroring
}
estimate_parasitics -placement

# ---- checks ----------------------------------------------------------
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 401 "$violations placement violations"
}
check_macros
global_connect
check_supply_pins

# ---- reports ---------------------------------------------------------
lassign [utilization] cells macro_area core_area plan_util signoff_util
set report [open $out/reports/place.txt w]
puts $report [format "%-30s %10s %10s" "" "legalized" "repaired"]
puts $report [format "%-30s %10s %10s" "setup WNS (ps)" $start_setup [slack_ps max]]
puts $report [format "%-30s %10s %10s" "setup TNS (ps)" "" [tns_ps max]]
puts $report [format "%-30s %10s %10s" "hold WNS (ps)" $start_hold [slack_ps min]]
puts $report [format "%-30s %10s %10s" "hold TNS (ps)" "" [tns_ps min]]
puts $report [format "%-30s %10.1f" "cell area (um2)" $cells]
puts $report [format "%-30s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-30s %10.1f" "core area (um2)" $core_area]
puts $report [format "%-30s %10.1f" "utilization, plan (%)" $plan_util]
puts $report [format "%-30s %10.1f" "utilization, signoff (%)" $signoff_util]
close $report
write_cell_mix $out/reports/place_cells.txt

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_drv.txt

write_stage 6_place

# ======================================================================
# finish.tcl
# Final database, DEF, netlist, parasitics and timing
# ======================================================================

source flow/setup.tcl
source flow/reports.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1

proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# M8 and M9 have no resistance in the platform, which stops drop analysis
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

proc write_slack_row {handle mode corner} {
  puts $handle [format "%-8s %-6s %10s %12s %10s %12s" $mode $corner \
    [slack_ps max] [tns_ps max] [slack_ps min] [tns_ps min]]
}

# ======================================================================
# One mode at one corner on the extracted parasitics
# ======================================================================
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_db $out/final.odb
  read_libraries $corner
  source $platform_dir/setRC.tcl
  if {$pdn_mesh} {
    set_upper_layer_rc
  }

  # The SDC's set_load changes port loads after the first read, so the
  # parasitics are read again once the constraints are in
  read_spef $out/final.spef
  read_sdc_strict $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef

  set path $out/reports/timing/final_${mode}_$corner
  file mkdir [file dirname $path]
  set report [open $path.txt w]
  puts $report [format "%-8s %-6s %10s %12s %10s %12s" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
  write_slack_row $report $mode $corner
  close $report
  write_worst_paths $path.worst.txt 40
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $path.setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 > $path.hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path.drv.txt
  exit
}

# ======================================================================
# Database, DEF and netlist
# ======================================================================
# The last routed stage of the level (FINISH_INPUT from make)
if {![info exists ::env(FINISH_INPUT)] || $::env(FINISH_INPUT) eq ""} {
  utl::error FLW 936 "FINISH_INPUT names no routed stage"
}
load_stage $::env(FINISH_INPUT) {slow fast}
set_propagated_clock [all_clocks]
if {$pdn_mesh} {
  set_upper_layer_rc
}
global_connect
check_supply_pins

# Extraction drops the router's patches, so every layout file is written first
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [physical_only_masters] $out/final.v

# ======================================================================
# Parasitics
# ======================================================================
# ASAP7 has one set of extraction rules, so one SPEF serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# ======================================================================
# Reports
# ======================================================================
set report [open $out/reports/final.txt w]
puts $report [format "%-8s %-6s %10s %12s %10s %12s" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
write_slack_row $report flow both
lassign [utilization] cells macro_area core_area plan_util signoff_util
puts $report ""
puts $report [format "%-30s %10.1f" "cell area (um2)" $cells]
puts $report [format "%-30s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-30s %10.1f" "core area (um2)" $core_area]
puts $report [format "%-30s %10.1f" "utilization, plan (%)" $plan_util]
puts $report [format "%-30s %10.1f" "utilization, signoff (%)" $signoff_util]
close $report
write_clock_report $out/reports/final_clocks.txt
write_cell_mix $out/reports/final_cells.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/final_hold_paths.txt

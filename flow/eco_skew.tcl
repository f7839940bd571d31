# ======================================================================
# eco_skew.tcl
# Useful skew for registers left short of setup
# ======================================================================

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
set ::clock_tree_built 1

load_stage 9_eco_vt {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_vt.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- registers to delay ----------------------------------------------
# Setup is read with the test pins held as the functional mode holds them.
# A register gets a later clock only where its own outputs and the hold at
# its input keep the same margin after the delay, and its clock net leaves
# the tree's other loads where they were.
set held_ports {}
foreach {port value} $eco_setup_case {
  set_case_analysis $value [get_ports $port]
  lappend held_ports $port
}
set start_setup [slack_ps max]
set start_hold [slack_ps min]

set groups [dict create]
set choice [open $out/reports/eco_skew_registers.txt w]
puts $choice [format "%-56s %9s %9s %9s  %s" register "D (ps)" "Q (ps)" "hold (ps)" decision]
# Endpoints are listed first, since a slack query of a pin can free the
# path ends that find_timing_paths returned
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $eco_skew_margin] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach entry $endpoints {
  lassign $entry pin_name slack
  set pin [get_pins $pin_name]
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
  set name [get_full_name $cell]

  set output_slack 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $output slack_max]
    if {$value ne "" && $value < $output_slack} {
      set output_slack $value
    }
  }
  set hold_slack [get_property $pin slack_min]
  set need [expr {$eco_skew_margin - $slack}]
  set stages [expr {int(ceil($need / $eco_skew_stage_ps))}]
  set most [expr {$stages * $eco_skew_stage_ps + $eco_skew_stage_spread}]
  set fits [expr {$output_slack - $most >= $eco_skew_margin && $hold_slack - $most >= $eco_skew_margin}]
  puts $choice [format "%-56s %9.1f %9.1f %9.1f  %s" $name $slack $output_slack $hold_slack \
    [expr {$fits ? "$stages stages" : "kept"}]]
  if {!$fits} continue

  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  set entry [expr {[dict exists $groups $key] ? [dict get $groups $key] : [list 0 {}]}]
  lassign $entry most_stages members
  dict set groups $key [list [expr {max($most_stages, $stages)}] [concat $members [list [$inst findITerm CLK]]]]
}
close $choice
unset_case_analysis [get_ports $held_ports]

# ---- delay stages ----------------------------------------------------
remove_fillers
global_route -start_incremental
set added {}
set si_stages 0
set touched [dict create]
dict for {net_name entry} $groups {
  lassign $entry stages members
  set input [$block findNet $net_name]
  set anchor [[lindex $members 0] getInst]
  lassign [$anchor getLocation] x y
  dict set touched $net_name $input
  foreach iterm $members {
    $iterm disconnect
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [odb::dbNet_create $block ${net_name}_skew$stage]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_skew_cell] \
      clkbuf_skew_${net_name}_$stage]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x - round((1.0 + $stage) * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    dict set touched [$output getName] $output
    set input $output
  }
  foreach iterm $members {
    $iterm connect $input
  }
  puts "ECO skew: [llength $members] registers on $net_name behind $stages stages"

  # The scan input of a delayed register comes from its chain neighbour on
  # the earlier clock, and the choice above reads hold at D alone. Each
  # delayed register's SI therefore gets the same stages as its clock, so
  # its shift hold keeps the margin that it had before the ECO.
  foreach iterm $members {
    set register [$iterm getInst]
    set scan_in [$register findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set input [$scan_in getNet]
    dict set touched [$input getName] $input
    $scan_in disconnect
    lassign [$register getLocation] rx ry
    regsub -all {[^A-Za-z0-9_]} [$register getName] _ register_name
    for {set stage 0} {$stage < $stages} {incr stage} {
      set output [odb::dbNet_create $block ${register_name}_si_skew$stage]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_skew_cell] \
        sibuf_skew_${register_name}_$stage]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$rx + round((1.0 + $stage) * $dbu)}] $ry
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      dict set touched [$output getName] $output
      set input $output
    }
    $scan_in connect $input
    incr si_stages $stages
  }
}

global_connect
set added_names [lmap inst $added {$inst getName}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---- routing ---------------------------------------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_9_eco_skew.rpt
set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
global_connect
detailed_route -output_drc $out/reports/eco_skew_drc.rpt -verbose 1
global_connect
check_supply_pins
if {![file exists $out/reports/eco_skew_drc.rpt]} {
  utl::error FLW 960 "the router wrote no violation report"
}
set handle [open $out/reports/eco_skew_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
  utl::error FLW 961 "$router_violations router violations after the skew ECO"
}

# ---- reports ---------------------------------------------------------
write_stage 9_eco_skew
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_eco_skew.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_skew.spef
}
foreach {port value} $eco_setup_case {
  set_case_analysis $value [get_ports $port]
}
set end_setup [slack_ps max]
unset_case_analysis [get_ports $held_ports]
set report [open $out/reports/eco_skew.txt w]
puts $report [format "%-36s %10s %10s" "" "Vt ECO" "skew ECO"]
puts $report [format "%-36s %10s %10s" "setup WNS, functional pins held (ps)" $start_setup $end_setup]
puts $report [format "%-36s %10s %10s" "hold WNS (ps)" $start_hold [slack_ps min]]
puts $report [format "%-36s %10d" "clock nets split" [dict size $groups]]
puts $report [format "%-36s %10d" "clock delay stages" [expr {[llength $added] - $si_stages}]]
puts $report [format "%-36s %10d" "scan input delay stages" $si_stages]
puts $report [format "%-36s %10d" "router violations" $router_violations]
close $report

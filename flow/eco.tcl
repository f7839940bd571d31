# ======================================================================
# eco.tcl
# Timing ECO on the routed database
# ======================================================================

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# Setup is repaired at the slow corner in a session of its own. Hold is
# repaired with the corners that the level's configuration names. With
# both corners loaded the port budgets take a reference register chosen
# over both corners, and hold from the input ports read up to 9 ps better
# than sign-off found. With the fast corner alone, hold buffers cannot see
# the slow corner's setup: at the top they cost an SRAM write enable 97 ps.
set step $::env(ECO_STEP)
if {$step eq "setup"} {
  set corners slow
  set input   8_route
  set output  9_eco_setup
} else {
  set corners $eco_hold_corners
  set input   9_eco_setup
  set output  9_eco
}
load_stage $input $corners
set_propagated_clock [all_clocks]
set_route_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# The routing stage extracts its database once it is written. Nets that
# the setup step added have no parasitics in the hold step, which makes
# their hold slack pessimistic.
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $out/8_route.spef
  }
} else {
  read_spef $out/8_route.spef
}
set block [ord::get_db_block]
set start_slack [slack_ps [expr {$step eq "setup" ? "max" : "min"}]]

# ---- names -----------------------------------------------------------
# The scan buffers were named after their ports with bare brackets
# (scan_in[3]_scan_buffer), which the SPEF and the netlist don't carry, so
# sign-off found no parasitics on the scan inputs
if {$step eq "setup"} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
      $inst rename [string map {[ _ ] _} $name]
    }
  }
}

# ---- snapshot --------------------------------------------------------
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

remove_fillers
set before [instance_state]

# ---- edits -----------------------------------------------------------
global_route -start_incremental
if {$step eq "setup"} {
  repair_design -slew_margin $eco_slew_margin -cap_margin 10 -max_wire_length $eco_max_wire_length
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp
} else {
  # Hold buffers that the repair puts at the stream ports crowd the west
  # pin cluster, where 618 shorts once stayed after routing. Port paths
  # get their delay buffers beside the flip-flop instead, with a larger
  # margin where both corners are loaded.
  set dbu [$block getDbUnitsPerMicron]
  proc buffer_beside_endpoint {pin name net_name} {
    global block dbu
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    } else {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $net_name
  }
  set port_margin [expr {$hold_margin + ([llength $corners] > 1 ? $eco_port_hold_extra : 0)}]
  set added 0
  for {set pass 0} {$pass < 3} {incr pass} {
    # Path ends are gone once the timing updates, so their pins are taken first
    set pins {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                   -slack_max $port_margin -group_path_count 10000 -endpoint_path_count 1] {
      lappend pins [$end pin]
    }
    if {[llength $pins] == 0} break
    foreach pin $pins {
      buffer_beside_endpoint $pin eco_port_hold_$added eco_port_hold_net_$added
      incr added
    }
  }
  puts "ECO: $added delay buffers on port paths"
  repair_timing -hold -hold_margin $hold_margin
  # repair_design resizes drivers and buffers long wires, which can speed
  # up paths that the hold repair has just padded, so it runs between two
  # hold repairs. With it last, one partition round left no endpoint and
  # then read -19.3 ps at FF once extracted.
  repair_design -slew_margin $eco_slew_margin -cap_margin 10 -max_wire_length $eco_max_wire_length
  repair_timing -hold -hold_margin $hold_margin

  # repair_timing leaves a few endpoints in a round (a scan input in the
  # partition stayed at -26.6 ps), so those get a delay buffer beside them
  set leftover 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 \
                   -group_path_count 10000 -endpoint_path_count 1] {
      lappend pins [$end pin]
    }
    if {[llength $pins] == 0} break
    foreach pin $pins {
      buffer_beside_endpoint $pin eco_hold_$leftover eco_hold_net_$leftover
      incr leftover
    }
  }
  puts "ECO: $leftover delay buffers on endpoints that the repair left"
}

# Only new and resized cells may move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ---- wires of touched nets -------------------------------------------
# The router keeps old wires on nets whose pins moved, which then end in
# opens, so every net on a changed cell loses its wiring
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $touched] nets to route again"
# With M5 straps at 2.7 um the incremental route of 1,416 nets ended with
# a little overflow (GRT-0116) that the detailed router clears; the router's
# violation count is checked below
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_${output}.rpt

if {$step eq "setup"} {
  set report [open $out/reports/eco_setup.txt w]
  puts $report [format "%-30s %10s %10s" "" "routed" "repaired"]
  puts $report [format "%-30s %10s %10s" "setup WNS (ps)" $start_slack [slack_ps max]]
  puts $report [format "%-30s %10d" "cells changed" [llength $changed]]
  puts $report [format "%-30s %10d" "nets to route again" [dict size $touched]]
  close $report
  write_stage $output
  exit
}

# ---- route and fill --------------------------------------------------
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
# Routed incrementally, the partition's round stopped on a pin without an
# access point (DRT-1231) on a net that it had not touched. Where the level
# asks for it, every signal wire is removed and the router works from the
# guides. Clock wires stay: routed again, they moved a scan input's capture
# clock 44 ps after its hold was repaired.
if {$eco_route_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
global_connect
check_supply_pins
if {![file exists $out/reports/eco_drc.rpt]} {
  utl::error FLW 902 "the router wrote no violation report"
}
set handle [open $out/reports/eco_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
  utl::error FLW 901 "$router_violations router violations after the ECO"
}

# ---- reports ---------------------------------------------------------
# Extraction drops the router's patches, so it runs once the database is
# written
write_stage $output
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$output.spef
read_spef $out/$output.spef
set report [open $out/reports/eco.txt w]
puts $report [format "%-30s %10s %10s" "" "setup step" "eco"]
puts $report [format "%-30s %10s %10s" "hold WNS at FF (ps)" $start_slack [slack_ps min]]
puts $report [format "%-30s %10d" "cells changed" [llength $changed]]
puts $report [format "%-30s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-30s %10d" "router violations" $router_violations]
close $report

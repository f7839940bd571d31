# ======================================================================
# eco_vt.tcl
# Setup repair by Vt swaps on the routed database
# ======================================================================
# The fix-up's delay buffers and the clock ECO can leave a few setup
# endpoints just short at SS (run c19's top: -1.7 ps at a bank address
# behind a fix-up delay buffer). Only Vt swaps are made here. The flavours
# share one footprint and pin shapes, but with the global router loaded the
# swaps left the 23 nets of the seven swapped cells of c19's top partly
# unrouted (sign-off's lvs and parasitics), so those nets are routed again.

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage 9_eco_clock {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_clock.spef
}
set block [ord::get_db_block]
set start_hold [slack_ps min]

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---- cells held as they are -------------------------------------------
# Delay buffers, and the last three cells ahead of each macro input, which
# carry the short paths that need the macros' 50 ps of hold. The flow's
# two-corner hold reads those pins up to 18 ps better than FF alone: on
# run c19's top, SLVT delay buffers at bank 0's addresses left +7.3 ps here
# and -11.0 ps at FF in func.
set held_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match eco*hold* [$inst getName]]} {
    dict set held_cells [$inst getName] 1
  }
}
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
}
set walked [dict create]
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach iterm $pins {
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock] || [dict exists $walked [$cell getName]]} continue
      dict set walked [$cell getName] 1
      dict set held_cells [$cell getName] 1
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next $input
        }
      }
    }
  }
  set pins $next
}
foreach name [dict keys $held_cells] {
  [$block findInst $name] setDoNotTouch 1
}
puts "ECO Vt: [dict size $held_cells] cells held"

# ---- swaps with the test pins held -----------------------------------
set held_sets [list $eco_setup_case]
if {[info exists eco_setup_case_test] && [llength $eco_setup_case_test] > 0} {
  lappend held_sets $eco_setup_case_test
}
set setup_start {}
set setup_end {}
foreach held $held_sets {
  set held_ports {}
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
    lappend held_ports $port
  }
  lappend setup_start [slack_ps max]
  repair_timing -setup -sequence vt_swap -setup_margin $eco_vt_margin -skip_last_gasp
  lappend setup_end [slack_ps max]
  puts "ECO Vt: setup with {$held} held, [lindex $setup_start end] to [lindex $setup_end end] ps"
  unset_case_analysis [get_ports $held_ports]
}
set end_hold [slack_ps min]

# ---- swapped cells ---------------------------------------------------
set swapped 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 950 "the Vt repair added $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  set width_old [[[ord::get_db] findMaster $old] getWidth]
  if {$width_old != [[$inst getMaster] getWidth]} {
    utl::error FLW 951 "$name changed width from $old to $new"
  }
  puts "ECO Vt: $name $old to $new"
  incr swapped
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 952 "the Vt repair changed the number of cells"
}
if {$end_hold < 0 && $end_hold < $start_hold} {
  utl::error FLW 953 "hold fell from $start_hold ps to $end_hold ps"
}
foreach name [dict keys $held_cells] {
  [$block findInst $name] setDoNotTouch 0
}
global_connect

# ---- route the swapped cells' nets again -----------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_9_eco_vt.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
global_connect
detailed_route -output_drc $out/reports/eco_vt_drc.rpt -verbose 1
global_connect
check_supply_pins
if {![file exists $out/reports/eco_vt_drc.rpt]} {
  utl::error FLW 954 "the router wrote no violation report"
}
set handle [open $out/reports/eco_vt_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
  utl::error FLW 955 "$router_violations router violations after the Vt swaps"
}

# ---- reports ---------------------------------------------------------
write_stage 9_eco_vt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_eco_vt.spef
set report [open $out/reports/eco_vt.txt w]
puts $report [format "%-34s %10s %10s" "" "clock ECO" "Vt swaps"]
foreach held $held_sets start $setup_start end $setup_end {
  puts $report [format "%-34s %10s %10s" "setup WNS, [join $held { }] (ps)" $start $end]
}
puts $report [format "%-34s %10s %10s" "hold WNS (ps)" $start_hold $end_hold]
puts $report [format "%-34s %10d" "cells swapped" $swapped]
puts $report [format "%-34s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-34s %10d" "router violations" $router_violations]
close $report

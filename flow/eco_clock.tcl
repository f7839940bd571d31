# ======================================================================
# eco_clock.tcl
# Clock pins of hardened blocks delayed by one buffer on the routed database
# ======================================================================
# The clock stage (flow/cts.tcl) estimates the blocks' branch from placement,
# and on run c11's routed top every block pin came 37 to 51 ps earlier than
# that estimate, while the top's register mean moved by 1.4 ps. The branch is
# therefore measured again here, with the routed parasitics. A block whose
# registers (pin arrival plus the view's latency) come at least
# eco_clock_threshold ahead of the top's register mean at the slow corner
# gets one BUFx4 stage beside its pin's driver, as the clock stage builds
# one, and the two nets are routed again.

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
load_stage 9_eco_post {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_post.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_setup [slack_ps max]
set start_hold [slack_ps min]

# ---- blocks against the top's registers -------------------------------
set register_times {}
set block_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set arrivals [clock_pin_arrivals $pin]
  if {![dict exists $arrivals {clk slow}]} continue
  if {[[$inst getMaster] isBlock]} {
    lappend block_pins [list [get_full_name $pin] [[$inst getMaster] getName] [dict get $arrivals {clk slow}]]
  } else {
    lappend register_times [dict get $arrivals {clk slow}]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]

set view_latency [dict create]
foreach name $macros {
  set handle [open [macro_lib $name slow]]
  set text [read $handle]
  close $handle
  if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    dict set view_latency $name $latency
  }
}

set choice [open $out/reports/eco_clock_pins.txt w]
puts $choice [format "%-20s %10s %10s %10s %10s  %s" pin "pin (ps)" "view (ps)" "mean (ps)" "early (ps)" stage]
set stages {}
foreach entry [lsort -index 0 $block_pins] {
  lassign $entry pin_name master arrival
  if {![dict exists $view_latency $master]} continue
  set early [expr {$register_mean - $arrival - [dict get $view_latency $master]}]
  set added [expr {$early >= $eco_clock_threshold}]
  if {$added} {
    lappend stages $pin_name
  }
  puts $choice [format "%-20s %10.1f %10.1f %10.1f %10.1f  %s" $pin_name $arrival \
    [dict get $view_latency $master] $register_mean $early [expr {$added ? "BUFx4" : "none"}]]
}
close $choice

remove_fillers
global_route -start_incremental

set added {}
set touched [dict create]
foreach pin_name $stages {
  if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
    utl::error FLW 930 "'$pin_name' is no instance pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
    utl::error FLW 931 "$pin_name is not in the design"
  }
  set input [$iterm getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
    utl::error FLW 932 "$pin_name is on no clock net"
  }
  set driver {}
  foreach other [$input getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::error FLW 933 "the clock net of $pin_name has no driving cell"
  }
  lassign [[$driver getInst] getLocation] x y
  set name [$input getName]_eco
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  $iterm disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_eco_$inst_name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$x - round(1.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set touched [$input getName] $input
  dict set touched $name $output
  puts "ECO clock: $pin_name behind [$buffer getName] on [$input getName]"
}
global_connect

# ---- legalise the new cells only -------------------------------------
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

# ---- route the touched nets again ------------------------------------
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_9_eco_clock.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
global_connect
detailed_route -output_drc $out/reports/eco_clock_drc.rpt -verbose 1
global_connect
check_supply_pins
if {![file exists $out/reports/eco_clock_drc.rpt]} {
  utl::error FLW 934 "the router wrote no violation report"
}
set handle [open $out/reports/eco_clock_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
  utl::error FLW 935 "$router_violations router violations after the clock ECO"
}

# ---- reports ---------------------------------------------------------
write_stage 9_eco_clock
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_eco_clock.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_clock.spef
}
set report [open $out/reports/eco_clock.txt w]
puts $report [format "%-30s %10s %10s" "" "fix-up" "clock ECO"]
puts $report [format "%-30s %10s %10s" "setup WNS (ps)" $start_setup [slack_ps max]]
puts $report [format "%-30s %10s %10s" "hold WNS (ps)" $start_hold [slack_ps min]]
puts $report [format "%-30s %10d" "clock buffers" [llength $added]]
puts $report [format "%-30s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-30s %10d" "router violations" $router_violations]
close $report

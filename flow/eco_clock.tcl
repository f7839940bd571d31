# ======================================================================
# eco_clock.tcl
# Clock pins of hardened blocks delayed by one buffer on the routed database
# ======================================================================
# The clock stage puts a stage ahead of a block's clock pin only where the
# block's registers come 15 ps or more ahead of the top's register mean
# (flow/cts.tcl). On run w3 that gave u_parser1 and u_parser2 one BUFx4 and
# left u_parser0 and u_parser3 without: their pins came 17.6 ps earlier at
# SS, and the stream inputs into them read -2.6 ps of setup through the
# views, whose checks now carry the partition's derates. Each pin that the
# level names (eco_clock_stages) gets one BUFx4 stage beside its driver, as
# the clock stage builds one; the two nets are routed again.

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
load_stage 9_eco_post {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_post.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stages {}
if {[info exists eco_clock_stages]} {
  set stages $eco_clock_stages
}
set start_setup [slack_ps max]
set start_hold [slack_ps min]

remove_fillers
global_route -start_incremental

set added {}
set touched [dict create]
foreach pin_name $stages {
  if {![regexp {^(.+)/([^/]+)$} $pin_name -> inst_name term_name]} {
    utl::error FLW 930 "eco_clock_stages: '$pin_name' is no instance pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
    utl::error FLW 931 "eco_clock_stages: $pin_name is not in the design"
  }
  set input [$iterm getNet]
  if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
    utl::error FLW 932 "eco_clock_stages: $pin_name is on no clock net"
  }
  set driver {}
  foreach other [$input getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::error FLW 933 "eco_clock_stages: the clock net of $pin_name has no driving cell"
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

# ======================================================================
# eco_post.tcl
# Setup and hold fix-up on the extracted ECO database
# ======================================================================

source flow/setup.tcl
source flow/threads.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# The ECO's hold step times on the routed database's parasitics, in which a
# net that its setup step split still carries its old wire. Routed again,
# such a net is faster (a partition scan path lost 34 ps and read -19.3 ps
# at FF), so this round times on the ECO's own extraction, with both corners
# loaded.
load_stage 9_eco {slow fast}
set_propagated_clock [all_clocks]
set_route_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_hold [slack_ps min]

# ---- snapshot --------------------------------------------------------
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ---- setup with the test pins held -----------------------------------
# The flow leaves test_mode and scan_en free, and their paths (up to -126 ps
# at the partition, static on the tester) took the setup repair's effort
# while functional paths stayed at -17 ps. The pins are held as the
# functional mode holds them for this repair, and released for hold.
set case_pins {}
foreach {port value} $eco_setup_case {
  set_case_analysis $value [get_ports $port]
  lappend case_pins $port
}
set start_setup [slack_ps max]
# A level's configuration may add options to this repair (eco_post_setup_args)
set setup_args {}
if {[info exists eco_post_setup_args]} {
  set setup_args $eco_post_setup_args
}
# The fix-up routes again after this repair, so a level may ask for more
# margin than the ECO's (eco_post_setup_margin)
set post_setup_margin $eco_setup_margin
if {[info exists eco_post_setup_margin]} {
  set post_setup_margin $eco_post_setup_margin
}
repair_timing -setup -setup_margin $post_setup_margin -repair_tns 100 -skip_last_gasp {*}$setup_args
set repaired_setup [slack_ps max]
unset_case_analysis [get_ports $case_pins]

# A level's configuration may name a second set of held pins
# (eco_setup_case_test), so that paths which only the test modes time, and
# which the functional hold above cuts, get a repair of their own
if {[info exists eco_setup_case_test] && [llength $eco_setup_case_test] > 0} {
  set test_pins {}
  foreach {port value} $eco_setup_case_test {
    set_case_analysis $value [get_ports $port]
    lappend test_pins $port
  }
  puts "ECO fix-up: setup with $eco_setup_case_test held, from [slack_ps max] ps"
  repair_timing -setup -setup_margin $post_setup_margin -repair_tns 100 -skip_last_gasp {*}$setup_args
  puts "ECO fix-up: setup with $eco_setup_case_test held, to [slack_ps max] ps"
  unset_case_analysis [get_ports $test_pins]
}

# ---- slew mend -------------------------------------------------------
# The ECO's design repair buffers long wires on estimated parasitics, and
# the fix-up routes every net again, so a net can reach the sign-off slew
# limit once it is extracted (run v3: u_reg_relay.csr_req[2]$_SDFF_PN0_/D at
# 0.3277 ns, limit 0.32 ns). This pass reads the slews of the loaded
# extraction, and for each net with loads over the target it puts one buffer
# between the driver and those loads, half way along, so that each part of
# the wire carries about half the length. Design repair is not called here:
# with buffering on a routed database whose wires were all removed, the
# fix-up's repair once stopped on RSZ-0074.

# Returns {pin_name ...} of every pin over target_ps, read from the checker's
# own report. A line that is neither a header nor a violation stops the run.
proc slew_violators {target_ps report_file} {
  set_max_transition $target_ps [current_design]
  report_check_types -max_slew -violators -max_count 1000000 > $report_file
  set handle [open $report_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] \
          || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^Scene:?\s} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    utl::error FLW 910 "slew report line not understood: $line"
  }
  return [lsort -unique $pins]
}

# The timer's pin of a database pin; names in the database may carry the
# escapes of the netlist
proc iterm_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  utl::error FLW 911 "no timing pin for $name"
}

# Buffers nets with loads over target_ps; returns the number of buffers
proc slew_mend {target_ps buffer_cell report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [slew_violators $target_ps $report_file]
  # Loads over the target, grouped by net; a driver pin over the target
  # counts all of its net's loads
  set loads [dict create]
  set skipped 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 912 "no timing pin for $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      # A top-level port: the level's boundary, which the slew limit of the
      # port budget covers; it is counted and left as it is
      puts "slew mend: port $name over $target_ps ps left as it is"
      incr skipped
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    set net_name [$net getName]
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          dict lappend loads $net_name [iterm_pin $other]
        }
      }
    } else {
      dict lappend loads $net_name $pin
    }
  }
  set count 0
  dict for {net_name pin_names} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      # Driven by a port: the buffer goes half way from the port to the loads
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] found dx dy
    } else {
      lassign [$driver getAvgXY] found dx dy
    }
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach pin [lsort -unique $pin_names] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins $pin
    }
    set n [llength $pins]
    set bx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
    set by [expr {($dy + $sy / $n) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $bx $by] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts [format "slew mend: %s, %d loads, buffer at %.2f %.2f" $net_name $n $bx $by]
    incr count
  }
  puts "slew mend: [llength $names] pins over $target_ps ps, $count buffers, $skipped pins left"
  return $count
}

# A level's configuration may ask for the mend (eco_post_slew_target, ps)
set slew_buffers 0
if {[info exists eco_post_slew_target]} {
  set slew_buffers [slew_mend $eco_post_slew_target BUFx4_ASAP7_75t_R $out/reports/eco_post_slew.txt]
}

# ---- delay buffers ---------------------------------------------------
# A level's configuration may name the setup slack (ps) below which an
# endpoint gets no delay buffer (eco_post_setup_guard), since no setup
# repair follows this step
set setup_guard ""
if {[info exists eco_post_setup_guard]} {
  set setup_guard $eco_post_setup_guard
}

# The guard reads each endpoint's setup slack with the test pins held as
# each held set above holds them (eco_setup_case, and eco_setup_case_test
# where the level names it), and takes the worst of those. With the pins
# free, it read paths that no mode times: on run c13's top, the flow SDC
# gave g_bank[1].u_bank.u_macro/wd_in[94] +46.0 ps at SS from the port
# test_mode, which every mode holds, against +122.2 ps in func, bist and
# tap and +345.5 ps in capture, and the guard kept it and three more of its
# bits from a delay buffer; they ended as the top's worst hold (+1.3 ps at
# FF). Returns {pin_name slack_ps ...}.
proc guard_slacks {pins held_sets} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  set worst [dict create]
  if {[llength $held_sets] == 0} {
    set held_sets [list {}]
  }
  foreach held $held_sets {
    set held_ports {}
    foreach {port value} $held {
      set_case_analysis $value [get_ports $port]
      lappend held_ports $port
    }
    foreach name $names {
      set slack [get_property [get_pins $name] slack_max]
      if {![string is double -strict $slack]} {
        utl::error FLW 913 "no setup slack read at $name with {$held} held"
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    if {[llength $held_ports]} {
      unset_case_analysis [get_ports $held_ports]
    }
  }
  return $worst
}
set guard_held_sets [list $eco_setup_case]
if {[info exists eco_setup_case_test] && [llength $eco_setup_case_test] > 0} {
  lappend guard_held_sets $eco_setup_case_test
}

# Port paths take the ECO's extra margin (eco_port_hold_extra) as well:
# with both corners loaded, the reference pin of the port budgets is the
# register nearest the mean at both corners, and at FF alone it is another.
# Run c19's partition read +4.4 ps here and -0.5 ps at FF in func from
# s_axis_tlast to u_writer.current_lane[4].
set port_margin $eco_post_margin
if {[info exists eco_port_hold_extra]} {
  set port_margin [expr {$eco_post_margin + $eco_port_hold_extra}]
}
set count 0
set guarded [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set found {}
  set found_names [dict create]
  foreach end [find_timing_paths -path_delay min -slack_max $eco_post_margin \
                 -group_path_count 10000 -endpoint_path_count 1] {
    lappend found [$end pin]
    dict set found_names [get_full_name [$end pin]] 1
  }
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                 -slack_max $port_margin -group_path_count 10000 -endpoint_path_count 1] {
    if {[dict exists $found_names [get_full_name [$end pin]]]} continue
    lappend found [$end pin]
    dict set found_names [get_full_name [$end pin]] 1
  }
  # Setup slack is read once the path ends are no longer used, since a new
  # search frees them
  set pins {}
  if {$setup_guard ne ""} {
    set slacks [guard_slacks $found $guard_held_sets]
  }
  foreach pin $found {
    if {$setup_guard ne "" && [dict get $slacks [get_full_name $pin]] < $setup_guard} {
      dict set guarded [get_full_name $pin] [dict get $slacks [get_full_name $pin]]
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} break
  foreach pin $pins {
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
      -buffer_name eco_post_hold_$count -net_name eco_post_hold_net_$count
    incr count
  }
}

# The tool may append a number to a given name, so new and resized cells
# are found by comparing with the snapshot
set added {}
set added_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
    dict set added_names $name 1
  }
}
puts "ECO fix-up: $count delay buffers, [llength $added] new or resized cells, [dict size $guarded] endpoints kept by the setup guard"
dict for {name slack} $guarded {
  puts [format "setup guard: %s at %.1f ps" $name $slack]
}

# ---- legalise the new cells only -------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---- route the touched nets again ------------------------------------
set touched [dict create]
foreach inst $added {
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
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/congestion_9_eco_post.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $fill_cells
global_connect
# Where the level asks for it (eco_post_route_all), every signal wire but the
# clocks' is removed and the router works from the guides, as in the ECO
# round (eco.tcl).
if {[info exists eco_post_route_all] && $eco_post_route_all} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
detailed_route -output_drc $out/reports/eco_post_drc.rpt -verbose 1
global_connect
check_supply_pins
if {![file exists $out/reports/eco_post_drc.rpt]} {
  utl::error FLW 904 "the router wrote no violation report"
}
set handle [open $out/reports/eco_post_drc.rpt]
set router_violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$router_violations > 0} {
  utl::error FLW 903 "$router_violations router violations after the ECO fix-up"
}

# ---- reports ---------------------------------------------------------
write_stage 9_eco_post
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_eco_post.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/9_eco_post.spef
}
set report [open $out/reports/eco_post.txt w]
puts $report [format "%-30s %10s %10s %10s" "" "eco" "repaired" "fix-up"]
puts $report [format "%-30s %10s %10s %10s" "setup WNS, test pins held (ps)" $start_setup $repaired_setup ""]
puts $report [format "%-30s %10s %10s %10s" "hold WNS (ps)" $start_hold "" [slack_ps min]]
puts $report [format "%-30s %10d" "slew buffers" $slew_buffers]
puts $report [format "%-30s %10d" "delay buffers" $count]
puts $report [format "%-30s %10d" "kept by the setup guard" [dict size $guarded]]
puts $report [format "%-30s %10d" "new or resized cells" [llength $added]]
puts $report [format "%-30s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-30s %10d" "router violations" $router_violations]
close $report

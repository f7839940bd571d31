# ======================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ======================================================================
# The chains are stitched by location before the tree exists, so most
# neighbours in a chain sit on different leaves. On run c11 every one of
# the partition's 1,438 shift paths that took hold buffers joined two
# leaves, and no path within a leaf took any. Each chain keeps its flops
# and its ends, and is walked again leaf by leaf, nearest flop first.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/scan_common.tcl

# ---- clock arrival of the leaves (optional) --------------------------
# With scan_reorder_skew_weight above 0 (um per ps, the level's
# configuration), a chain that leaves a used-up leaf for a leaf whose clock
# comes later at FF pays that many um of distance for each ps beyond
# scan_reorder_skew_tolerance, since such a shift path needs hold delay.
# Each leaf's arrival is read at one of its flops. At 0 the walk is by
# distance alone, and none of this runs.
set skew_weight 0
set skew_tolerance 0
if {[info exists scan_reorder_skew_weight]} {
  set skew_weight $scan_reorder_skew_weight
}
if {[info exists scan_reorder_skew_tolerance]} {
  set skew_tolerance $scan_reorder_skew_tolerance
}
set ::leaf_arrival [dict create]
if {$skew_weight > 0} {
  source flow/clock_report.tcl
  set_propagated_clock [all_clocks]
  find_timing_paths -path_delay min -group_path_count 1
}

proc reorder_leaf_arrival {flop} {
  set pin [sta::find_pin "[plain_name $flop]/CLK"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 728 "no timing pin for [plain_name $flop]/CLK"
  }
  set arrivals [clock_pin_arrivals $pin]
  foreach key [dict keys $arrivals] {
    lassign $key clock corner
    if {$clock eq "clk" && $corner eq "fast"} {
      return [dict get $arrivals $key]
    }
  }
  utl::error FLW 729 "no clk arrival at FF at [plain_name $flop]/CLK: $arrivals"
}

# Joins to a later leaf by over 10 ps, and the latest, of a chain in order
proc reorder_late_joins {order} {
  set count 0
  set worst 0.0
  set previous ""
  foreach flop $order {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      set late [expr {[dict get $::leaf_arrival $leaf] - [dict get $::leaf_arrival $previous]}]
      if {$late > 10.0} {
        incr count
      }
      if {$late > $worst} {
        set worst $late
      }
    }
    set previous $leaf
  }
  return [list $count $worst]
}

proc reorder_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan input that a net reaches, through buffers, or the scan output port
proc reorder_next {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [plain_name $bterm]]} {
        lappend found [list port $bterm $current]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend found [list flop $inst $current]
      } elseif {[reorder_is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc reorder_distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc reorder_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Leaf changes and wire length (dbu) of a chain in the given order
proc reorder_measure {start flops points} {
  set joins 0
  set wire 0
  set previous $start
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr joins
    }
    incr wire [reorder_distance $previous [dict get $points $flop]]
    set previous [dict get $points $flop]
    set previous_leaf $leaf
  }
  return [list $joins $wire]
}

# ---- chains as stitched ----------------------------------------------
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 720 "scan_in\[$chain\] is not connected"
  }
  set head_net ""
  set flops {}
  set net [$port getNet]
  while {1} {
    set next [reorder_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 721 "chain $chain: [llength $next] scan loads after [plain_name $net]"
    }
    lassign [lindex $next 0] kind object load_net
    if {$kind eq "port"} break
    if {$head_net eq ""} {
      set head_net $load_net
    }
    if {[llength $flops] > 100000} {
      utl::error FLW 722 "chain $chain does not end"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  lappend chains [list $head_net $flops]
}

# ---- scan output drivers ---------------------------------------------
# The cell whose input the last flop reaches is rewired to the new last flop
proc reorder_tail_load {chain} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 723 "scan_out\[$chain\] has no driving cell"
  }
  while {1} {
    set inst [$driver getInst]
    if {![reorder_is_buffer $inst]} {
      utl::error FLW 724 "scan_out\[$chain\] is driven by [plain_name $inst], not a buffer"
    }
    set input [$inst findITerm A]
    set source [net_driver [$input getNet]]
    if {$source eq "NULL" || ![reorder_is_buffer [$source getInst]] \
        || [llength [[$input getNet] getITerms]] > 2} {
      return $input
    }
    set driver $source
  }
}

# ---- walk by leaf ----------------------------------------------------
set report [open $out/reports/scan_reorder.txt w]
puts $report [format "%-6s %6s %6s %12s %12s %12s %12s  %s" chain flops leaves \
  "joins before" "joins after" "wire before" "wire after" tail]
set order_file [open $out/reports/scan_order_cts.txt w]
set total_before 0
set total_after 0
set late_rows {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [lindex $chains $chain] head_net flops
  set head_driver [net_driver $head_net]
  if {$head_driver eq "NULL"} {
    utl::error FLW 727 "chain $chain: the head net [plain_name $head_net] has no driving cell"
  }
  set start [reorder_point [$head_driver getInst]]
  set leaves [dict create]
  set points [dict create]
  foreach flop $flops {
    set master [[$flop getMaster] getName]
    if {![string match SDFH* $master]} {
      utl::error FLW 725 "chain $chain holds [plain_name $flop] ($master), not a rising-edge flop"
    }
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    dict set points $flop [reorder_point $flop]
  }
  if {$skew_weight > 0} {
    dict for {leaf_net leaf_flops} $leaves {
      if {![dict exists $::leaf_arrival $leaf_net]} {
        dict set ::leaf_arrival $leaf_net [reorder_leaf_arrival [lindex $leaf_flops 0]]
      }
    }
  }

  lassign [reorder_measure $start $flops $points] joins_before wire_before

  set order {}
  set left [dict create]
  foreach flop $flops {
    dict set left $flop 1
  }
  set point $start
  set leaf ""
  while {[dict size $left] > 0} {
    set candidates {}
    if {$leaf ne ""} {
      foreach flop [dict get $leaves $leaf] {
        if {[dict exists $left $flop]} {
          lappend candidates $flop
        }
      }
    }
    set across 0
    if {[llength $candidates] == 0} {
      set candidates [dict keys $left]
      set across [expr {$leaf ne "" && $skew_weight > 0}]
    }
    set best ""
    set best_distance 0
    foreach flop $candidates {
      set distance [reorder_distance $point [dict get $points $flop]]
      if {$across} {
        set late [expr {[dict get $::leaf_arrival [[$flop findITerm CLK] getNet]] \
                          - [dict get $::leaf_arrival $leaf] - $skew_tolerance}]
        if {$late > 0} {
          set distance [expr {$distance + $late * $skew_weight * $dbu}]
        }
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend order $best
    dict unset left $best
    set point [dict get $points $best]
    set leaf [[$best findITerm CLK] getNet]
  }

  # A synchronizer's first stage never ends a chain
  set last [expr {[llength $order] - 1}]
  if {[is_sync_first [plain_name [lindex $order $last]]]} {
    set last_leaf [[[lindex $order $last] findITerm CLK] getNet]
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $order $index]
      if {[[$flop findITerm CLK] getNet] ne $last_leaf} break
      if {![is_sync_first [plain_name $flop]]} {
        lset order $index [lindex $order $last]
        lset order $last $flop
        break
      }
    }
    if {[is_sync_first [plain_name [lindex $order $last]]]} {
      utl::error FLW 726 "chain $chain can only end on a synchronizer"
    }
  }

  # ---- stitch again ----
  set tail_load [reorder_tail_load $chain]
  set emptied {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend emptied [$si getNet]
    $si disconnect
  }
  lappend emptied [$tail_load getNet]
  $tail_load disconnect
  set source $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
    puts $order_file "$chain  H  [plain_name $flop]  [plain_name [[$flop findITerm CLK] getNet]]"
  }
  lassign [reorder_measure $start $order $points] joins_after wire_after
  if {$skew_weight > 0} {
    lappend late_rows [list $chain {*}[reorder_late_joins $order]]
  }
  $tail_load connect $source

  # Buffers left without a load go
  foreach net [lsort -unique $emptied] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![reorder_is_buffer [$driver getInst]]} break
      set inst [$driver getInst]
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input_net
    }
  }

  incr total_before $wire_before
  incr total_after $wire_after
  puts $report [format "%-6d %6d %6d %12d %12d %12.1f %12.1f  %s" $chain [llength $order] \
    [dict size $leaves] $joins_before $joins_after [expr {$wire_before / double($dbu)}] \
    [expr {$wire_after / double($dbu)}] [plain_name [lindex $order end]]]
}
puts $report [format "%-6s %6s %6s %12s %12s %12.1f %12.1f" total "" "" "" "" \
  [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}]]
if {$skew_weight > 0} {
  puts $report ""
  puts $report [format "joins to a later leaf at FF (weight %s um/ps beyond %s ps)" \
    $skew_weight $skew_tolerance]
  puts $report [format "%-6s %16s %12s" chain "over 10 ps" "latest (ps)"]
  set late_total 0
  set late_worst 0.0
  foreach row $late_rows {
    lassign $row chain count worst
    puts $report [format "%-6d %16d %12.1f" $chain $count $worst]
    incr late_total $count
    if {$worst > $late_worst} {
      set late_worst $worst
    }
  }
  puts $report [format "%-6s %16d %12.1f" total $late_total $late_worst]
}
close $report
close $order_file
puts "scan chains reordered by leaf: wire [expr {$total_before / double($dbu)}] um before,\
 [expr {$total_after / double($dbu)}] um after"

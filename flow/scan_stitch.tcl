# ======================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# ======================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source flow/scan_common.tcl

# The clock port (or register) at the root of a clock pin's net
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [plain_name [lindex $bterms 0]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [plain_name $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input A
    } else {
      return [plain_name $inst]
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return [plain_name $inst]
    }
  }
}

proc make_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drives an output port from net, in place of the tie that the RTL left there
proc drive_port {port_name net anchor} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    set tie [net_driver $old_net]
    if {[llength [$old_net getITerms]] == 1 && $tie ne "NULL" \
        && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
    return
  }
  if {$driver ne "NULL"} {
    if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 301 "port $port_name is driven by logic, not a tie"
    }
    odb::dbInst_destroy [$driver getInst]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port_name}_scan_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  place_near $buffer $anchor
}

# The net that a chain's first flop takes from an input port. The chains
# are stitched after buffer_ports, which skipped the scan inputs that the
# RTL leaves unread, so each gets its buffer here, at the port
proc port_input_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [make_net $port_name]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port_name}_scan_buffer]
  set output [make_net [string map {[ _ ] _} $port_name]_scan_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# ---- scan flops by clock root ----------------------------------------
set core [$block getCoreArea]
set band [expr {max(5.0 * $dbu, double([$core dy]) / $scan_chains)}]
set domains {}
set preload 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[matches_any $name $scan_exclude] && [regexp {^DFF} [[$inst getMaster] getName]]} {
    incr preload
  }
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {int(($y - [$core yMin]) / $band)}]
  set key [expr {$row * 1.0e8 + ($row % 2 ? 5.0e7 - $x : $x)}]
  dict lappend domains $domain [list $key $inst $edge $domain [is_sync_first $name]]
}

set order {}
set sizes {}
dict for {domain flops} $domains {
  lappend sizes [list $domain [llength $flops]]
}
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  set domain [lindex $entry 0]
  lappend order {*}[lsort -real -index 0 [dict get $domains $domain]]
}

# ---- chain lengths ---------------------------------------------------
# A chain with an RTL segment at its head takes that many fewer flops
set heads [dict create]
foreach {chain head} $scan_heads {
  dict set heads $chain $head
}
set total [expr {[llength $order] + $preload}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  if {[dict exists $heads $chain]} {
    set length [expr {$length - $preload}]
  }
  lappend lengths $length
}
set spare [expr {[llength $order] - [tcl::mathop::+ {*}$lengths]}]
for {set chain 0} {$spare != 0} {set chain [expr {($chain + 1) % $scan_chains}]} {
  if {[dict exists $heads $chain]} continue
  lset lengths $chain [expr {[lindex $lengths $chain] + ($spare > 0 ? 1 : -1)}]
  incr spare [expr {$spare > 0 ? -1 : 1}]
}

# ---- chain order -----------------------------------------------------
# A chain's clock segments follow its head's domain first and the largest
# domain last, so that every chain ends on the main clock. Falling-edge
# flops lead each segment, and no segment ends on a synchronizer's first
# stage, because its last flop also feeds a lockup latch or scan_out.
set rank [dict create]
foreach entry $sizes {
  dict set rank [lindex $entry 0] [lindex $entry 1]
}
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
  set head_domain [expr {[dict exists $heads $chain] ? [lindex [dict get $heads $chain] 1] : ""}]
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [lindex $flop 3] $flop
  }
  set keys {}
  foreach domain [dict keys $groups] {
    lappend keys [list $domain [expr {$domain eq $head_domain ? -1 : [dict get $rank $domain]}]]
  }

  set ordered {}
  foreach entry [lsort -integer -index 1 $keys] {
    set falling {}
    set rising {}
    foreach member [dict get $groups [lindex $entry 0]] {
      if {[lindex $member 2] eq "L"} {
        lappend falling $member
      } else {
        lappend rising $member
      }
    }
    set segment [concat $falling $rising]
    set last [expr {[llength $segment] - 1}]
    if {[lindex $segment $last 4]} {
      set edge [lindex $segment $last 2]
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set member [lindex $segment $index]
        if {[lindex $member 2] eq $edge && ![lindex $member 4]} {
          lset segment $index [lindex $segment $last]
          lset segment $last $member
          break
        }
      }
      if {[lindex $segment $last 4]} {
        utl::error FLW 302 "chain $chain: the [lindex $entry 0] segment can only end on a synchronizer"
      }
    }
    lappend ordered {*}$segment
  }
  lappend chains $ordered
}

# ---- stitch ----------------------------------------------------------
# Lockup latches take the source flop's clock: DLLx1 after a rising edge,
# DHLx1 after a falling one
set tie_net [$block findNet scan_si_tie]
set lockups 0
set summary {}
set order_file [open $out/reports/scan_order.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[dict exists $heads $chain]} {
    lassign [dict get $heads $chain] head_net_name domain source_edge
    set previous [$block findNet $head_net_name]
    if {$previous eq "NULL"} {
      utl::error FLW 303 "scan head net $head_net_name not found"
    }
    set previous_clock [$block findNet $domain]
    set previous_edge [expr {$source_edge eq "fall" ? "L" : "H"}]
  } else {
    set previous [port_input_net "scan_in\[$chain\]"]
    set domain ""
  }
  set head_name [plain_name $previous]
  set falling 0
  set chain_lockups 0
  set anchor NULL
  foreach flop [lindex $chains $chain] {
    lassign $flop key inst edge flop_domain
    if {$domain ne "" && $flop_domain ne $domain} {
      set latch_master [expr {$previous_edge eq "H" ? "DLLx1_ASAP7_75t_L" : "DHLx1_ASAP7_75t_L"}]
      set latch_name scan_lockup_${chain}_$chain_lockups
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] $latch_name]
      [$latch findITerm CLK] connect $previous_clock
      [$latch findITerm D] connect $previous
      set previous [make_net ${latch_name}_q]
      [$latch findITerm Q] connect $previous
      place_near $latch $inst
      puts $order_file "$chain  lockup  $latch_name  $latch_master"
      incr chain_lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [make_net [plain_name $inst]_scan_out]
    }
    set previous [$qn getNet]
    set domain $flop_domain
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_edge $edge
    if {$edge eq "L"} {
      incr falling
    }
    set anchor $inst
    puts $order_file "$chain  $edge  [plain_name $inst]  $flop_domain"
  }
  drive_port "scan_out\[$chain\]" $previous $anchor
  incr lockups $chain_lockups
  lappend summary [list $chain [llength [lindex $chains $chain]] $falling $chain_lockups $head_name \
    [plain_name $anchor]]
}
close $order_file

# ---- tie removal and report ------------------------------------------
set left [expr {[llength [$tie_net getITerms]] - 1}]
if {$left > 0} {
  utl::error FLW 304 "$left scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_si_tie]
odb::dbNet_destroy $tie_net

set lengths {}
set report [open $out/reports/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %8s  %-24s %s" chain flops falling lockups head tail]
foreach entry $summary {
  lassign $entry chain count falling chain_lockups head tail
  lappend lengths $count
  puts $report [format "%-6d %6d %8d %8d  %-24s %s" $chain $count $falling $chain_lockups $head $tail]
}
puts $report [format "%-6s %6d %8s %8d" total [tcl::mathop::+ {*}$lengths] "" $lockups]
puts $report "RTL segment flops at the head of chains [dict keys $heads]: $preload"
close $report
puts "scan chains: [llength $chains], flops [tcl::mathop::+ {*}$lengths], lockups $lockups"

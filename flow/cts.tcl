# ======================================================================
# cts.tcl
# Clock tree and post-tree timing repair
# ======================================================================

source flow/setup.tcl
source flow/reports.tcl
load_stage 6_place {slow fast}
set_route_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ---- mirroring -------------------------------------------------------
if {[info exists mirroring_stage] && $mirroring_stage eq "cts"} {
  optimize_mirroring
}

# The platform's clock wire is 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---- SRAM clock pins off the tree ------------------------------------
# The tree builder gives SRAMs a macro tree of their own that arrives well
# ahead of the flops, so they are taken off and hung on the register tree
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_pins [list $iterm $net]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# ---- hardened blocks' clock pins off the tree ------------------------
# The tree builder put the partitions on a macro tree and delayed the free
# registers by the view's latency: they arrived at 681 ps, the gated ones
# at 251 ps. The blocks get a branch of their own from the clock port once
# the register tree is built and balanced.
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend block_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "block clock pins taken off the tree: [llength $block_pins]"

proc add_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_buffer BUFx12f_ASAP7_75t_L

# ---- port register groups on branches of their own -------------------
# On the main tree the port registers along the partitions and the east
# edge sat behind wire repair buffers, 117 ps apart at the fast corner.
# Each group gets a buffer of its own on the clock port, below which the
# tree builder balances it as a tree of its own. Registers behind a clock
# gate stay where they are.
source flow/clock_report.tcl
set dbu [$block getDbUnitsPerMicron]
set clock_groups_built {}
foreach entry $clock_groups {
  set selectors [lassign $entry group target]
  set members {}
  set gated 0
  foreach inst [$block getInsts] {
    if {![in_clock_group [plain_name $inst] $selectors]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]] == 0} {
      incr gated
      continue
    }
    lappend members $iterm
  }
  if {[llength $members] == 0} {
    utl::error FLW 703 "clock group $group matches no register on a clock port"
  }
  set root [[lindex $members 0] getNet]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set net [odb::dbNet_create $block clknet_group_$group]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  add_clock_buffer clkbuf_group_$group $clock_buffer $root $net $x $y
  lappend clock_groups_built [list $group $selectors $target]
  puts [format "clock group %-10s %4d registers, %d gated left on their tree" $group [llength $members] $gated]
}

# ---- tree ------------------------------------------------------------
# Sinks per leaf and leaf diameter (um); a level's configuration may set
# smaller leaves
if {![info exists cts_cluster_size]} {
  set cts_cluster_size 20
}
if {![info exists cts_cluster_diameter]} {
  set cts_cluster_diameter 40
}
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list [list $clock_buffer BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L] \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none \
  -dont_use_dummy_load
# The builder joined sinks of a gated lane clock 107 um apart on one leaf,
# whose far pins then saw 72.5 ps of slew at TT against sign-off's 60 ps.
# Clock wires longer than 50 um are broken by buffers.
repair_clock_nets -max_wire_length 50

# ---- SRAM clock pins onto the register tree --------------------------
# Each SRAM gets a leaf buffer of its own, placed on the nearest leaf buffer
# of its clock and fed from the same net. Hung on that leaf net instead, the
# long wire to the pin made the SRAM 50 ps late, on top of its 50 ps hold time.
proc tree_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set index 0
foreach pair $sram_pins {
  lassign $pair iterm root
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found px py
  set best {}
  set best_distance 1e12
  foreach net [tree_leaf_nets $root] {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 701 "no register leaf net below [$root getName] for [$sram getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  # A bank 75 um from its leaf saw 137 ps of slew at its pin with the buffer
  # at the leaf, so buffers further than 20 um away stand beside the pin
  lassign [$leaf_buffer getLocation] x y
  if {$best_distance > 20 * $dbu} {
    set box [$sram getBBox]
    set outward [expr {$px - [$box xMin] < [$box xMax] - $px ? -3 : 2}]
    set x [expr {int($px) + $outward * $dbu}]
    set y [expr {int($py)}]
  }
  set output [odb::dbNet_create $block clknet_sram_$index]
  $output setSigType CLOCK
  add_clock_buffer clkbuf_sram_$index [[$leaf_buffer getMaster] getName] $parent $output $x $y
  $iterm connect $output
  puts [format "%-36s from %-36s %7.1f um" [$sram getName] [$parent getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

source flow/clock_report.tcl
set_propagated_clock [all_clocks]

# ---- free and gated registers balanced --------------------------------
# The tree builder gives registers on the free clock a tree of their own
# and balances it against the clock gates' pins, not against the registers
# behind them. In one partition run the free registers arrived 30 ps early.
# Buffers are added at the root of the free tree until the means of free and
# gated registers of that clock agree at the slow corner.
proc slow_means {free_insts clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set free {}
  set gated {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    dict for {key time} [clock_pin_arrivals $pin] {
      if {[lindex $key 0] ne $clock || [lindex $key 1] ne "slow"} continue
      if {[dict exists $free_insts [$inst getName]]} {
        lappend free $time
      } else {
        lappend gated $time
      }
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    return {0 0}
  }
  return [list [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] \
               [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set free_index 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_regs_* [[$driver getInst] getName]]} continue
  set name [$net getName]
  set free_insts {}
  foreach leaf [tree_leaf_nets $net] {
    foreach iterm [$leaf getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set free_insts [[$iterm getInst] getName] 1
      }
    }
  }
  set root $net
  for {set stage 0} {$stage < 8} {incr stage} {
    lassign [slow_means $free_insts [string range $name 0 end-5]] free_mean gated_mean
    puts [format "%s stage %d: free %.1f ps, gated %.1f ps" $name $stage $free_mean $gated_mean]
    if {$gated_mean - $free_mean < 12} break
    # insert_buffer crashed here (signal 11 in makeNewInstName) once
    # repair_clock_nets had run, so the buffer is added by odb
    set driver [[$root getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set output [odb::dbNet_create $block clknet_free_${free_index}_$stage]
    $output setSigType CLOCK
    foreach iterm [$root getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    add_clock_buffer clkbuf_free_${free_index}_$stage $clock_buffer $root $output $x $y
    set root $output
  }
  incr free_index
}

# ---- hardened blocks on a branch of their own -------------------------
# The blocks' port budgets count from their registers, which the view puts
# its latency after the block's clock pin; the top's registers must meet
# them within 15 ps at the slow corner.
proc view_latency_ps {name} {
  set handle [open [macro_lib $name slow]]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    return {}
  }
  return $latency
}

proc slow_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set late {}
  dict for {key time} [clock_pin_arrivals $pin] {
    if {[lindex $key 1] eq "slow"} {
      set late $time
    }
  }
  return $late
}

proc register_mean_ps {clock} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set arrivals [clock_pin_arrivals $pin]
    if {[dict exists $arrivals [list $clock slow]]} {
      lappend times [dict get $arrivals [list $clock slow]]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The branch starts beside the clock port with a root buffer, and each
# block's pin gets a buffer beside it. If the blocks' registers (pin
# arrival plus the view's latency) come later than the top's register mean,
# the register tree is delayed at its root; then each block that comes
# early gets stages ahead of its pin.
proc add_buffer_after {net name master x y} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  add_clock_buffer $name $master $net $output $x $y
  return $output
}

if {[llength $block_pins] > 0} {
  set root_net [lindex $block_pins 0 1]
  set core [$block getCoreArea]
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  set root_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set root_y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend tree_loads $iterm
    }
  }
  set branch [odb::dbNet_create $block clknet_blocks_root]
  $branch setSigType CLOCK
  add_clock_buffer clkbuf_blocks_root $clock_buffer $root_net $branch $root_x $root_y
  set block_index 0
  set pins {}
  foreach pair $block_pins {
    set iterm [lindex $pair 0]
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found px py
    set x [expr {min(max($px - round(3.0 * $dbu), [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set output [odb::dbNet_create $block clknet_block_$block_index]
    $output setSigType CLOCK
    add_clock_buffer clkbuf_block_$block_index $clock_buffer $branch $output $x $py
    $iterm connect $output
    lappend pins [list $iterm $x $py [view_latency_ps [[$inst getMaster] getName]] \
      "[$inst getName]/clk" $block_index]
    incr block_index
  }
  global_connect

  # ---- register tree delayed at its root ----
  # A stage goes between the port and the tree's root buffer
  set tree_input [[lindex $tree_loads 0] getNet]
  lassign [[[lindex $tree_loads 0] getInst] getLocation] tree_x tree_y
  for {set stage 0} {$stage < 16} {incr stage} {
    set target [register_mean_ps clk]
    set latest 0.0
    foreach entry $pins {
      lassign $entry iterm x y latency pin_name
      set latest [expr {max($latest, [slow_arrival $pin_name] + $latency)}]
    }
    puts [format "register tree stage %d: registers %.1f ps, latest block registers %.1f ps" \
      $stage $target $latest]
    if {$target > $latest - 15} break
    set tree_input [add_buffer_after $tree_input clkbuf_tree_delay_$stage $clock_buffer $tree_x $tree_y]
    # add_buffer_after moved every load; the blocks' branch stays on the port
    [[$block findInst clkbuf_blocks_root] findITerm A] disconnect
    [[$block findInst clkbuf_blocks_root] findITerm A] connect $root_net
  }

  # ---- early blocks get stages ahead of their pins ----
  foreach entry $pins {
    lassign $entry iterm x py latency pin_name block_index
    for {set stage 0} {$stage < 16} {incr stage} {
      set target [register_mean_ps clk]
      set arrival [slow_arrival $pin_name]
      set early [expr {$target - $arrival - $latency}]
      puts [format "%s stage %d: pin %.1f ps, view %.1f ps, registers %.1f ps" \
        $pin_name $stage $arrival $latency $target]
      if {$early < 15} break
      set input [$iterm getNet]
      set output [odb::dbNet_create $block clknet_block_${block_index}_$stage]
      $output setSigType CLOCK
      $iterm disconnect
      add_clock_buffer clkbuf_block_${block_index}_$stage BUFx4_ASAP7_75t_L $input $output \
        [expr {$x - round(1.0 * $dbu)}] $py
      $iterm connect $output
    }
  }
  global_connect
}

# ---- register port and TAP trees delayed to meet clk ------------------
# In shift the tester runs the three clocks in phase. The small reg_clk and
# tck trees came 120 and 180 ps ahead of the clk registers at the slow
# corner, which failed shift hold between the domains by up to 137 ps, so
# each gets stages at its root until its mean is within 15 ps of clk's.
foreach clock {reg_clk tck} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} continue
  set root [$bterm getNet]
  set first_load {}
  foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      set first_load $iterm
      break
    }
  }
  if {$first_load eq ""} continue
  lassign [[$first_load getInst] getLocation] x y
  for {set stage 0} {$stage < 16} {incr stage} {
    set target [register_mean_ps clk]
    set mean [register_mean_ps $clock]
    puts [format "%s tree stage %d: registers %.1f ps, clk registers %.1f ps" $clock $stage $mean $target]
    if {$mean > $target - 15} break
    set root [add_buffer_after $root clkbuf_${clock}_delay_$stage $clock_buffer $x $y]
  }
}
global_connect

# ---- port register groups aligned to their targets -------------------
# A group meets the mean of the registers, or the registers of the
# partition that it faces (pin arrival plus the view's latency), within
# half a stage at the slow corner. Stages go ahead of the group's own buffer.
proc group_mean_ps {selectors} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![in_clock_group [plain_name $inst] $selectors]} continue
    set arrivals [clock_pin_arrivals $pin]
    if {[dict exists $arrivals {clk slow}]} {
      lappend times [dict get $arrivals {clk slow}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

foreach entry $clock_groups_built {
  lassign $entry group selectors target
  set buffer [$block findInst clkbuf_group_$group]
  lassign [$buffer getLocation] x y
  for {set stage 0} {$stage < 32} {incr stage} {
    if {$target eq "registers"} {
      set goal [register_mean_ps clk]
    } else {
      set goal [expr {[slow_arrival $target/clk] + [view_latency_ps [[[$block findInst $target] getMaster] getName]]}]
    }
    set mean [group_mean_ps $selectors]
    puts [format "clock group %s stage %d: registers %.1f ps, target %.1f ps" $group $stage $mean $goal]
    # a BUFx4 stage adds about 27 ps at the slow corner
    if {$mean > $goal - 14} break
    set pin [$buffer findITerm A]
    set input [$pin getNet]
    set output [odb::dbNet_create $block clknet_group_${group}_$stage]
    $output setSigType CLOCK
    $pin disconnect
    add_clock_buffer clkbuf_group_${group}_$stage BUFx4_ASAP7_75t_L $input $output $x $y
    $pin connect $output
  }
  if {$mean > $goal + 14} {
    puts [format "clock group %s: %.1f ps later than its target" $group [expr {$mean - $goal}]]
  }
}
global_connect

detailed_placement
estimate_parasitics -placement

# ---- scan chains by leaf ---------------------------------------------
if {[info exists scan_reorder_leaves] && $scan_reorder_leaves} {
  source flow/scan_reorder.tcl
  estimate_parasitics -placement
}

# ---- constraints on the built tree -----------------------------------
# Port budgets now count from the registers' mean arrival, so the SDC is
# read again once the tree exists
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_setup [slack_ps max]
set tree_hold [slack_ps min]
source flow/clock_report.tcl
write_clock_report $out/reports/cts_clocks.txt

# ---- timing repair ---------------------------------------------------
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -max_passes 20
detailed_placement
estimate_parasitics -placement

# ---- checks ----------------------------------------------------------
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 702 "$violations placement violations"
}
global_connect
check_supply_pins

# ---- reports ---------------------------------------------------------
lassign [utilization] cells macro_area core_area plan_util signoff_util
set report [open $out/reports/cts.txt w]
puts $report [format "%-30s %10s %10s" "" "tree" "repaired"]
puts $report [format "%-30s %10s %10s" "setup WNS (ps)" $tree_setup [slack_ps max]]
puts $report [format "%-30s %10s %10s" "setup TNS (ps)" "" [tns_ps max]]
puts $report [format "%-30s %10s %10s" "hold WNS (ps)" $tree_hold [slack_ps min]]
puts $report [format "%-30s %10s %10s" "hold TNS (ps)" "" [tns_ps min]]
puts $report [format "%-30s %10.1f" "cell area (um2)" $cells]
puts $report [format "%-30s %10.1f" "utilization, plan (%)" $plan_util]
puts $report [format "%-30s %10.1f" "utilization, signoff (%)" $signoff_util]
close $report
write_cell_mix $out/reports/cts_cells.txt
write_clock_report $out/reports/cts_clocks.txt

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $out/reports/cts_hold_paths.txt

write_stage 7_cts

# ======================================================================
# port_fence.tcl
# Fence of the top's port registers east of half A
# ======================================================================
# The port registers of the partitions that face half A (the clock groups
# named in fence_groups) stand in an exclusive region east of half A, so
# that the partitions' nets cross the banks on M5 to M7, which the banks
# leave free (their obstructions cover M1 to M4), and the clock leaves of
# each group stay together. In run c1, with the channel along half A
# blocked and no fence, those registers went to both mouths of the channel
# and one leaf net of the intake2 group had 1,059.7 ps of wire delay at
# global route. Run v2 blocked the channel and fenced the registers: its
# csr broadcast and the nets of the cells in the gap between u_parser1 and
# u_parser2 then had no room for buffers along the channel and detoured
# (-464.0 ps, slews up to 3.76 ns). The fence now stands alone, and the
# channel takes buffers again. The registers are placed here, after the
# scan swap, which makes new instances of them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_a {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_bank\[([01])\]\.u_bank\.u_macro$} $name]} {
    lappend half_a $inst
  }
}
if {[llength $half_a] != 2} {
  error "port fence: [llength $half_a] banks of half A found, 2 expected"
}
set fence_x0 -1
set fence_y0 1e9
set fence_y1 -1
foreach inst $half_a {
  set box [$inst getBBox]
  set fence_x0 [expr {max($fence_x0, [$box xMax] / double($dbu) + $macro_halo)}]
  set fence_y0 [expr {min($fence_y0, [$box yMin] / double($dbu) - $macro_halo)}]
  set fence_y1 [expr {max($fence_y1, [$box yMax] / double($dbu) + $macro_halo)}]
}
set fence_x1 [expr {$fence_x0 + $fence_width}]

# Each group's registers are set out in columns over the half of the
# fence that faces its partition (intake1 by g_bank[0], north; intake2 by
# g_bank[1], south), in the order of their bit index, and held while the
# global placer sets the other cells around them. The global placer's own
# regions were tried first and failed (GPL-0304: it counts the macros'
# area against the region's), so the detailed placer legalizes them from
# these places.
set fence_members {}
set fence_mid [expr {($fence_y0 + $fence_y1) / 2.0}]
set row_h 0.27
set site_w 0.054
foreach group_name $fence_groups {
  set members {}
  foreach entry $clock_groups {
    if {[lindex $entry 0] ne $group_name} continue
    foreach selector [lrange $entry 2 end] {
      lassign $selector pattern low high
      set found {}
      foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp -- $pattern $name -> index]} continue
        if {$low ne "" && ($index < $low || $index > $high)} continue
        lappend found [list $index $inst]
      }
      foreach pair [lsort -integer -index 0 $found] {
        lappend members [lindex $pair 1]
      }
    }
  }
  if {[llength $members] == 0} {
    error "port fence: no instance of group $group_name"
  }
  if {[lsearch -exact $fence_groups $group_name] == 0} {
    set span_y0 $fence_mid
    set span_y1 $fence_y1
  } else {
    set span_y0 $fence_y0
    set span_y1 $fence_mid
  }
  set cell_w [expr {[[[lindex $members 0] getMaster] getWidth] / double($dbu)}]
  set columns [expr {max(1, int(floor($fence_width / ($cell_w + 0.2))))}]
  set rows [expr {int(ceil([llength $members] / double($columns)))}]
  set step_rows [expr {max(1, int(floor(($span_y1 - $span_y0 - $row_h) / $rows / $row_h)))}]
  set position 0
  foreach inst $members {
    set column [expr {$position % $columns}]
    set row [expr {$position / $columns}]
    set x [expr {$fence_x0 + $column * ($cell_w + 0.2)}]
    set y [expr {$span_y0 + $row * $step_rows * $row_h}]
    set x [expr {round(round($x / $site_w) * $site_w * $dbu)}]
    set y [expr {round((round(($y - 2.16) / $row_h) * $row_h + 2.16) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend fence_members $inst
    incr position
  }
  puts [format "port fence %s: %d registers in %d columns, every %d rows from y %.2f um" \
    $group_name [llength $members] $columns $step_rows $span_y0]
}
puts [format "port fence x %.2f to %.2f, y %.2f to %.2f um" $fence_x0 $fence_x1 $fence_y0 $fence_y1]

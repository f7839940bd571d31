# ======================================================================
# reports.tcl
# Timing, utilization and cell-mix reports
# ======================================================================

proc slack_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

proc tns_ps {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]]
}

# Plan figure: cells (taps included) over core less macros; signoff's adds macros
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells $macros $core_area \
    [expr {100.0 * $cells / ($core_area - $macros)}] \
    [expr {100.0 * ($cells + $macros) / $core_area}]]
}

proc write_cell_mix {path} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      dict incr counts "macro $master"
      continue
    }
    regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt
    dict incr counts "vt $vt"
    incr total
    foreach {kind pattern} {
      tap         ^TAPCELL
      scan_flop   ^SDF
      flop        ^DFF
      latch       ^D[HL]Lx
      clock_gate  ^ICG
      buffer      ^(BUF|HB)
      inverter    ^INV
    } {
      if {[regexp $pattern $master]} {
        dict incr counts "kind $kind"
        break
      }
    }
  }
  set handle [open $path w]
  puts $handle [format "%-22s %8d" "cells" $total]
  foreach key [lsort [dict keys $counts]] {
    set count [dict get $counts $key]
    if {[string match "vt *" $key]} {
      puts $handle [format "%-22s %8d %6.1f%%" $key $count [expr {100.0 * $count / $total}]]
    } else {
      puts $handle [format "%-22s %8d" $key $count]
    }
  }
  close $handle
}

# Worst endpoints with their start, logic depth and slack
proc write_worst_paths {path count} {
  set handle [open $path w]
  puts $handle [format "%9s %6s  %-56s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set depth [expr {[string match */* $start] ? -1 : 0}]
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    puts $handle [format "%9.1f %6d  %-56s %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end]
  }
  close $handle
}

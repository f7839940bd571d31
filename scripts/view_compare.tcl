# ======================================================================
# view_compare.tcl
# Partition Liberty view against its routed netlist
# ======================================================================

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]

proc fail {message} {
  puts "VIEW COMPARE FAIL: $::corner $message"
  exit 1
}

# The body is sourced again under catch, so that a Tcl error anywhere ends
# in a FAIL line and exit code 1 whichever tool runs it.
if {![info exists ::view_compare_body]} {
  set ::view_compare_body 1
  if {[catch {source [info script]} message]} {
    fail "error: [lindex [split $message \n] 0]"
  }
  fail "ended without a verdict"
}

# Arcs and checks may differ from the routed partition by 3 ps. A sound view
# is written from the same database and parasitics and matches to 0.01 ps,
# while a view of another corner or without its tree is off by 100 ps or
# more. 3 ps stays well inside the 8 ps hold uncertainty of the clock.
set tolerance 3.0

# ---- settings -------------------------------------------------------------
set codes {slow ss typical tt fast ff}
if {![dict exists $codes $corner]} {
  fail "CORNER must be slow, typical or fast"
}
set code [dict get $codes $corner]
set root [expr {[info exists ::env(BUILD_ROOT)] && $::env(BUILD_ROOT) ne "" ? $::env(BUILD_ROOT) : "build"}]
set view [expr {[info exists ::env(VIEW)] && $::env(VIEW) ne "" ? $::env(VIEW) : "$root/spc_parser/views/spc_parser_$code.lib"}]
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(BUILD_ROOT) $root
set sdc constraints/spc_parser.flow.sdc

set part $root/spc_parser
foreach file [list $view $sdc $part/final.spef flow/libs.tcl flow/spc_parser.cfg] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# ---- view reader ----------------------------------------------------------
# Reads the subset of Liberty that write_timing_model produces. A line of
# any other form stops the check, so a format change can't drop an arc.
proc number_list {text line_number} {
  set numbers {}
  foreach item [split [string map {\" "" " " "" \\ ""} $text] ,] {
    if {![string is double -strict $item]} {
      fail "view line $line_number: '$item' is not a number"
    }
    lappend numbers $item
  }
  return $numbers
}

proc read_view {path} {
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle

  set view [dict create pins {} library {} arc_count 0]
  set groups {}
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[regexp {^\s*$} $line]} {
      continue
    }

    # group start
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
      set parent [lindex $groups end 0]
      lappend groups [list $kind $name]
      if {$kind eq "cell"} {
        dict set view cell $name
      } elseif {$kind eq "pin"} {
        set pin $name
        dict set view pins $pin [dict create direction "" capacitance "" arcs {}]
      } elseif {$kind eq "timing"} {
        set arc [dict create tables {}]
      } elseif {$parent eq "timing"} {
        set table $kind
        set index {}
        set values {}
      }
      continue
    }

    # group end
    if {[regexp {^\s*\}\s*$} $line]} {
      if {![llength $groups]} {
        fail "view line $line_number: unbalanced brace"
      }
      set kind [lindex $groups end 0]
      set parent [lindex $groups end-1 0]
      if {$parent eq "timing"} {
        dict set arc tables $table [dict create index $index values $values]
      } elseif {$kind eq "timing"} {
        set arcs [dict get $view pins $pin arcs]
        lappend arcs $arc
        dict set view pins $pin arcs $arcs
        dict incr view arc_count
      }
      set groups [lrange $groups 0 end-1]
      continue
    }

    # simple attribute, whose semicolon the writer drops for area
    if {[regexp {^\s*(\w+)\s*:\s*([^;]+?)\s*;?\s*$} $line -> name value]} {
      set value [string trim $value \"]
      set kind [lindex $groups end 0]
      if {[llength $groups] == 1} {
        dict set view library $name $value
      } elseif {$kind eq "pin" && $name in {direction capacitance}} {
        dict set view pins $pin $name $value
      } elseif {$kind eq "timing"} {
        dict set arc $name $value
      }
      continue
    }

    # complex attribute
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> name value]} {
      if {[llength $groups] == 1} {
        dict set view library $name [string map {\" "" " " ""} $value]
      } elseif {[lindex $groups end-1 0] eq "timing"} {
        if {$name eq "index_1"} {
          set index [number_list $value $line_number]
        } elseif {$name eq "values"} {
          set values [number_list $value $line_number]
        } else {
          fail "view line $line_number: unexpected table attribute $name"
        }
      }
      continue
    }

    fail "view line $line_number: unparsed '[string trim $line]'"
  }
  if {[llength $groups]} {
    fail "view ends inside group [lindex $groups end 0]"
  }

  # every timing group of the file must have been taken
  set expected [llength [regexp -all -inline {timing\s*\(\s*\)\s*\{} [join $lines \n]]]
  if {$expected == 0 || $expected != [dict get $view arc_count]} {
    fail "view holds $expected timing groups, [dict get $view arc_count] read"
  }
  return $view
}

# Linear in load, with the end segments extended as the timer does
proc table_value {table load} {
  set index  [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0 && [llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    fail "table of [llength $index] points and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set segment 0} {$segment < $last} {incr segment} {
    if {$load <= [lindex $index $segment+1]} {
      break
    }
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index $segment+1]
  set y0 [lindex $values $segment]
  set y1 [lindex $values $segment+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set view_data [read_view $view]
if {![dict exists $view_data cell] || [dict get $view_data cell] ne "spc_parser"} {
  fail "$view holds no spc_parser cell"
}
set library [dict get $view_data library]
if {[dict get $library time_unit] ne "1ps" || [dict get $library capacitive_load_unit] ne "1,fF"} {
  fail "view units are not ps and fF"
}

# ---- partition at this corner ---------------------------------------------
source flow/libs.tcl
source flow/spc_parser.cfg

set cell_files [cell_libs $corner]
foreach file $cell_files {
  read_liberty $file
}
foreach name $macros {
  read_liberty [macro_lib $name $corner]
}

# The view carries the nominal conditions of the first cell library read
set handle [open [lindex $cell_files 0] r]
set header [read $handle 20000]
close $handle
set failures {}
foreach name {nom_voltage nom_temperature} {
  if {![regexp "$name\\s*:\\s*(\[-0-9.eE+\]+)" $header -> expected]} {
    fail "$name not found in [lindex $cell_files 0]"
  }
  if {![dict exists $library $name]} {
    fail "view has no $name"
  }
  if {abs([dict get $library $name] - $expected) > 1e-3} {
    lappend failures "$name [dict get $library $name] not $expected"
  }
}

if {[info commands read_db] ne ""} {
  if {![file readable $part/final.odb]} {
    fail "$part/final.odb is missing"
  }
  read_db $part/final.odb
} else {
  if {![file readable $part/final.v]} {
    fail "$part/final.v is missing"
  }
  read_verilog $part/final.v
  if {![link_design spc_parser]} {
    fail "spc_parser does not link"
  }
}
read_spef $part/final.spef

# ---- constraints as the view writer sees them -----------------------------
# write_timing_model sets port delays, port loads and derates aside, and the
# flow writes the view with no driving cell, so those commands are skipped
# while the flow SDC is read. Clocks and exceptions stay. The derates are
# kept aside here: the view's checks are timed with them (flow/views_final.tcl),
# while its arcs and clock insertion are not, since the top derates those as
# cell delays of the view.
set skipped {set_driving_cell set_load set_input_delay set_output_delay}
foreach command $skipped {
  rename $command skipped_$command
  proc $command {args} {}
}
set ::sdc_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
}
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $sdc
foreach command $skipped {
  rename $command {}
  rename skipped_$command $command
}
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {![llength $::sdc_derates]} {
  fail "flow SDC sets no derate"
}
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $part/final.spef

set clock [get_clocks clk]
if {[llength $clock] != 1} {
  fail "flow SDC defines no clock clk"
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Worst arrival of one transition at a port, or an empty string
proc port_arrival {port rf min_max} {
  set pin [sta::get_port_pin $port]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  ps [$path arrival]
}

# ---- clock to output ------------------------------------------------------
# The view's table at the pin's own capacitance equals the late arrival at
# the unloaded port. At the top this arc also serves hold, so the early
# arrival is shown beside it.
set rows {}
set worst_late  0.0
set worst_early 0.0
set output_count 0
dict for {name pin} [dict get $view_data pins] {
  foreach arc [dict get $pin arcs] {
    if {![dict exists $arc timing_type] || [dict get $arc timing_type] ne "rising_edge"} {
      continue
    }
    if {[dict get $arc related_pin] ne "clk"} {
      fail "$name arc from [dict get $arc related_pin]"
    }
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      fail "view pin $name is no port of the routed partition"
    }
    set load [dict get $pin capacitance]
    incr output_count
    foreach rf {rise fall} {
      set table_name cell_$rf
      if {![dict exists $arc tables $table_name]} {
        fail "$name has no $table_name table"
      }
      set view_delay [table_value [dict get $arc tables $table_name] $load]
      set late  [port_arrival $port $rf max]
      set early [port_arrival $port $rf min]
      if {$late eq "" || $early eq ""} {
        fail "$name $rf has a view arc but no clocked path in the partition"
      }
      set late_difference  [expr {$view_delay - $late}]
      set early_difference [expr {$view_delay - $early}]
      lappend rows [list $name $rf $load $view_delay $late $early $late_difference $early_difference]
      if {abs($late_difference) > abs($worst_late)} {
        set worst_late $late_difference
      }
      if {$early_difference > $worst_early} {
        set worst_early $early_difference
      }
    }
  }
}
if {$output_count == 0} {
  fail "view has no clock to output arc"
}

# ---- outputs without an arc -----------------------------------------------
set covered [lsort -unique [lmap row $rows {lindex $row 0}]]
set uncovered {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ni $covered && [port_arrival $port rise max] ne ""} {
    lappend uncovered $name
  }
}
if {[llength $uncovered]} {
  lappend failures "[llength $uncovered] clocked outputs without an arc ([lindex $uncovered 0] first)"
}

# ---- input checks ---------------------------------------------------------
# The writer times each input from an unclocked arrival at 0 ps. Here each
# input gets a 0 ps delay against clk, and the check is taken from the path
# end as the writer does, with the SDC's derates in place as the flow times
# the view's checks. For hold as for setup it keeps the largest margin.
set check_rows {}
set worst_check 0.0
set check_count 0
set inputs {}
dict for {name pin} [dict get $view_data pins] {
  foreach arc [dict get $pin arcs] {
    if {[dict exists $arc timing_type] && [dict get $arc timing_type] in {setup_rising hold_rising}} {
      lappend inputs $name
      break
    }
  }
}
foreach name $inputs {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "view pin $name is no port of the routed partition"
  }
  set_input_delay -clock $clock 0 $port
}
# Each check is a table over the input transition (flow/views_final.tcl).
# The partition is timed again with the same transition on every data input
# at 0 ps, at the view's input transition (view_input_slew) and half way, so
# that a view of one value, or a table that bends between its points, fails.
if {![info exists view_input_slew]} {
  fail "flow/spc_parser.cfg sets no view_input_slew"
}
set check_slews [list 0 [expr {$view_input_slew / 2.0}] $view_input_slew]
foreach derate $::sdc_derates {
  set_timing_derate {*}$derate
}
foreach slew $check_slews {
 set_input_transition $slew [get_ports $inputs]
 foreach name $inputs {
  set port [get_ports $name]
  foreach arc [dict get $view_data pins $name arcs] {
    set type [dict get $arc timing_type]
    if {$type ni {setup_rising hold_rising}} {
      continue
    }
    set min_max [expr {$type eq "setup_rising" ? "max" : "min"}]
    foreach rf {rise fall} {
      if {![dict exists $arc tables ${rf}_constraint]} {
        continue
      }
      set view_margin [table_value [dict get $arc tables ${rf}_constraint] $slew]
      set margin ""
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay $min_max \
                          -group_path_count 1000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
          continue
        }
        set arrival [ps [$path_end data_arrival_time]]
        set latency [ps [$path_end target_clk_delay]]
        set check   [ps [$path_end margin]]
        set value [expr {$min_max eq "max" ? $arrival - $latency + $check : $latency - $arrival + $check}]
        if {$margin eq "" || $value > $margin} {
          set margin $value
        }
      }
      if {$margin eq ""} {
        fail "$name $type $rf has a view check but no timed path in the partition"
      }
      incr check_count
      set difference [expr {$view_margin - $margin}]
      lappend check_rows [list $name [string map {_rising ""} $type] $rf $slew $view_margin $margin $difference]
      if {abs($difference) > abs($worst_check)} {
        set worst_check $difference
      }
    }
  }
 }
}

# ---- clock insertion ------------------------------------------------------
# Without derates again; the arrivals are searched anew before they are read
unset_timing_derate
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set latencies {}
foreach pin [all_registers -clock_pins] {
  foreach min_max {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
    if {$path ne "NULL" && $path ne ""} {
      dict lappend latencies $min_max [ps [$path arrival]]
    }
  }
}
set tree_rows {}
set worst_tree 0.0
if {![dict exists $view_data pins clk]} {
  fail "view has no clk pin"
}
foreach arc [dict get $view_data pins clk arcs] {
  set type [dict get $arc timing_type]
  if {$type ni {min_clock_tree_path max_clock_tree_path}} {
    continue
  }
  set min_max [string range $type 0 2]
  if {![dict exists $latencies $min_max]} {
    fail "no register clock pin has a clock arrival"
  }
  set measured [tcl::mathfunc::$min_max {*}[dict get $latencies $min_max]]
  set view_latency [table_value [dict get $arc tables cell_rise] 0]
  set difference [expr {$view_latency - $measured}]
  lappend tree_rows [list $type $view_latency $measured $difference]
  if {abs($difference) > abs($worst_tree)} {
    set worst_tree $difference
  }
}
if {[llength $tree_rows] != 2} {
  lappend failures "clock insertion arcs missing"
}

# ---- report ----------------------------------------------------------------
proc by_size {rows column} {
  lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row $column])}] $row}]
}

puts "view     $view"
puts "corner   $corner"
puts "load     each output at its own pin capacitance, clk slew 0 ps"
puts "derates  the SDC's in the input checks, none in the arcs and clock insertion"
puts ""
puts "Clock to output, worst by d_late (view less late arrival)"
puts [format "%-20s %-4s %8s %9s %9s %9s %9s %9s" port edge load_fF view_ps late_ps early_ps d_late d_early]
foreach pair [lrange [by_size $rows 6] 0 9] {
  puts [format "%-20s %-4s %8.2f %9.2f %9.2f %9.2f %9.2f %9.2f" {*}[lindex $pair 1]]
}
puts ""
puts "View less early arrival by interface (what the arc hides from hold)"
puts [format "%-14s %6s %9s %9s" interface arcs min_ps max_ps]
foreach {label pattern} {descriptor desc_* stream s_axis_* register csr_* bist bist_* scan scan_out*} {
  set values {}
  foreach row $rows {
    if {[string match $pattern [lindex $row 0]]} {
      lappend values [lindex $row 7]
    }
  }
  if {[llength $values]} {
    puts [format "%-14s %6d %9.2f %9.2f" $label [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
puts ""
puts "Input checks, worst by difference"
puts [format "%-20s %-5s %-4s %8s %9s %9s %9s" port check edge slew_ps view_ps part_ps diff]
foreach pair [lrange [by_size $check_rows 6] 0 9] {
  puts [format "%-20s %-5s %-4s %8.1f %9.2f %9.2f %9.2f" {*}[lindex $pair 1]]
}
puts ""
puts "Clock insertion"
puts [format "%-20s %9s %9s %9s" arc view_ps part_ps diff]
foreach row $tree_rows {
  puts [format "%-20s %9.2f %9.2f %9.2f" {*}$row]
}
puts ""
set summary [format "outputs %d late %+.2f ps, early %+.2f ps (not judged), checks %d %+.2f ps, clock tree %+.2f ps, tolerance %.1f ps" \
               $output_count $worst_late $worst_early $check_count $worst_check $worst_tree $tolerance]
puts "summary  $summary"

if {abs($worst_late) > $tolerance} {
  lappend failures "clock to output over $tolerance ps"
}
if {abs($worst_check) > $tolerance} {
  lappend failures "input checks over $tolerance ps"
}
if {abs($worst_tree) > $tolerance} {
  lappend failures "clock insertion over $tolerance ps"
}
if {[llength $failures]} {
  fail "[join $failures {, }]: $summary"
}
puts "VIEW COMPARE PASS: $corner $summary"
exit 0

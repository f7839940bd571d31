# ======================================================================
# views_final.tcl
# Routed partition abstract and one-corner Liberty
# ======================================================================

source flow/setup.tcl
set corner $::env(CORNER)
set code [dict get {slow ss typical tt fast ff} $corner]
set views $out/views
file mkdir $views

read_db $out/final.odb
read_libraries $corner
source $platform_dir/setRC.tcl
read_spef $out/final.spef

# write_timing_model folds the clock port's driving cell into every arc,
# so set_driving_cell is ignored while the SDC is read
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
# The SDC's derates are kept, so that the checks can be timed with them
# (see below) and with them set aside again
set ::view_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  lappend ::view_derates $args
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
# The flow SDC cuts the setup of scan_en for the flow alone
set ::timing_views 1
read_sdc_strict $::env(FLOW_SDC)
rename set_timing_derate {}
rename sdc_set_timing_derate set_timing_derate
if {![llength $::view_derates]} {
  utl::error FLW 925 "the SDC sets no derate"
}
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# ---- input checks at two transitions ---------------------------------
# write_timing_model gives each input check one value, taken at the input
# transition of the SDC. Run w1's top at route read the register broadcast
# into u_parser3 at 368.6 ps of slew, where the partition's input buffer and
# wire took 96 ps more than at the 0 ps of the view, and flat timing read
# -44.9 ps against +67.4 ps through the view. The view is therefore written
# twice, at 0 ps and at view_input_slew on every data input, and each check
# becomes a table over the constrained pin's transition with those two
# points. The same transition is the inputs' max_transition, so the top's
# repair keeps each partition input within the table.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set zero_model $views/${top}_$code.slew_zero.lib
set high_model $views/${top}_$code.slew_high.lib
set_input_transition 0 $data_inputs
write_timing_model -library_name ${top}_$code -cell_name $top $zero_model
set_input_transition $view_input_slew $data_inputs
write_timing_model -library_name ${top}_$code -cell_name $top $high_model

# ---- derates in the checks --------------------------------------------
# write_timing_model sets the SDC's derates aside (0.95 early and 1.05 late,
# 0.90 and 1.10 on the lane buffers). At the top, the view's arcs take the
# top's own derates as cell delays, but its checks take none, so a check
# written without them is short by the derate on the partition's data path
# and clock insertion: run w2 read -14.5 ps at u_parser0/rst_n through the
# views and -40.4 ps flat, and -14.7 ps flat with the partitions' derate at
# 1.0. Each check is therefore timed here from its port with the derates in
# place, as scripts/view_compare.tcl times it, and that value replaces the
# writer's. Timed the same way without derates, each check must give the
# writer's value within 0.5 ps, so that the method is checked on each run.
set clock [get_clocks clk]
foreach port $data_inputs {
  set_input_delay -clock $clock 0 $port
}

# Worst check value (ps) of each input, check and edge at the present input
# transition and derates, keyed by port, timing type and edge. For setup it
# is the data arrival less the clock insertion plus the register's setup
# time; for hold, the clock insertion less the arrival plus the hold time.
proc timed_checks {ports} {
  set values [dict create]
  foreach port $ports {
    set name [get_full_name $port]
    foreach {type min_max} {setup_rising max hold_rising min} {
      foreach rf {rise fall} {
        set worst ""
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $min_max \
                            -group_path_count 1000 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          set arrival [expr {[$path_end data_arrival_time] * 1e12}]
          set latency [expr {[$path_end target_clk_delay] * 1e12}]
          set margin  [expr {[$path_end margin] * 1e12}]
          set value [expr {$min_max eq "max" ? $arrival - $latency + $margin \
                             : $latency - $arrival + $margin}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          dict set values [list $name $type $rf] $worst
        }
      }
    }
  }
  return $values
}

set derated_checks [dict create]
set plain_checks [dict create]
foreach slew [list 0 $view_input_slew] {
  set_input_transition $slew $data_inputs
  unset_timing_derate
  dict set plain_checks $slew [timed_checks $data_inputs]
  foreach derate $::view_derates {
    set_timing_derate {*}$derate
  }
  dict set derated_checks $slew [timed_checks $data_inputs]
}

# Merges the two models line by line. Every line but a check's value must
# be equal in both, so that nothing else depends on the input transition.
proc merge_models {zero_path high_path out_path slew plain derated} {
  foreach var {zero high} path [list $zero_path $high_path] {
    set handle [open $path]
    set $var [split [read $handle] \n]
    close $handle
  }
  if {[llength $zero] != [llength $high]} {
    utl::error FLW 920 "the two models differ in length"
  }
  set index [format {index_1("0.00000, %.5f");} $slew]
  set merged {}
  set checks 0
  set template_done 0
  for {set i 0} {$i < [llength $zero]} {incr i} {
    set a [lindex $zero $i]
    set b [lindex $high $i]
    if {[regexp {^(\s*)((rise|fall)_constraint)\(scalar\) \{$} $a -> indent group]} {
      if {$a ne $b} {
        utl::error FLW 921 "models differ at line [expr {$i + 1}]"
      }
      set value_a [lindex $zero $i+1]
      set value_b [lindex $high $i+1]
      if {![regexp {^(\s*)values\("([-0-9.eE+]+)"\);$} $value_a -> value_indent x0] ||
          ![regexp {^\s*values\("([-0-9.eE+]+)"\);$} $value_b -> x1]} {
        utl::error FLW 922 "check value not understood at line [expr {$i + 2}]"
      }
      if {![info exists timing_type] || $timing_type ni {setup_rising hold_rising}} {
        utl::error FLW 926 "check of no setup or hold type at line [expr {$i + 1}]"
      }
      set key [list $pin_name $timing_type [lindex [split $group _] 0]]
      set values {}
      foreach written [list $x0 $x1] point [list 0 $slew] {
        if {![dict exists $plain $point $key] || ![dict exists $derated $point $key]} {
          utl::error FLW 927 "no timed path for the check $key at $point ps"
        }
        set timed [dict get $plain $point $key]
        if {abs($timed - $written) > 0.5} {
          utl::error FLW 928 [format "check %s at %s ps timed %.3f ps, written %.3f ps" \
                                $key $point $timed $written]
        }
        lappend values [format %.5f [dict get $derated $point $key]]
      }
      lappend merged "$indent$group\(check_slew) \{"
      lappend merged "$value_indent$index"
      lappend merged "${value_indent}values(\"[join $values {, }]\");"
      incr i
      incr checks
      continue
    }
    if {$a ne $b} {
      utl::error FLW 923 "models differ outside the checks at line [expr {$i + 1}]: $a"
    }
    lappend merged $a
    # The checks' template follows the library's first template
    if {!$template_done && [regexp {^\s*lu_table_template\(} $a]} {
      set depth 1
      while {$depth > 0} {
        incr i
        set line [lindex $zero $i]
        if {$line ne [lindex $high $i]} {
          utl::error FLW 923 "models differ in a template at line [expr {$i + 1}]"
        }
        lappend merged $line
        if {[regexp {\{\s*$} $line]} { incr depth }
        if {[regexp {^\s*\}\s*$} $line]} { incr depth -1 }
      }
      lappend merged "  lu_table_template(check_slew) \{"
      lappend merged "    variable_1 : constrained_pin_transition;"
      lappend merged "    $index"
      lappend merged "  \}"
      set template_done 1
    }
    # Each data input's transition limit follows its capacitance, in its
    # bus group and in each of its pins
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\) \{$} $a -> kind name]} {
      set pin_name $name
      set direction ""
    }
    if {[regexp {^\s*direction : (\w+);$} $a -> value]} {
      set direction $value
    }
    if {[regexp {^\s*timing_type : (\w+);$} $a -> value]} {
      set timing_type $value
    }
    if {[regexp {^(\s*)capacitance : } $a -> indent] && [info exists direction] \
          && $direction eq "input" && $pin_name ne "clk"} {
      lappend merged [format "%smax_transition : %.5f;" $indent $slew]
    }
  }
  if {!$template_done || $checks == 0} {
    utl::error FLW 924 "no template or no check found in the models"
  }
  set handle [open $out_path w]
  puts -nonewline $handle [join $merged \n]
  close $handle
  puts "views: $checks checks over 0 and $slew ps, timed with the SDC's derates, into $out_path"
}
merge_models $zero_model $high_model $views/${top}_$code.lib $view_input_slew \
  $plain_checks $derated_checks
file delete $zero_model $high_model

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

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
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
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

# Merges the two models line by line. Every line but a check's value must
# be equal in both, so that nothing else depends on the input transition.
proc merge_models {zero_path high_path out_path slew} {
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
      lappend merged "$indent$group\(check_slew) \{"
      lappend merged "$value_indent$index"
      lappend merged "${value_indent}values(\"$x0, $x1\");"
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
  puts "views: $checks checks over 0 and $slew ps into $out_path"
}
merge_models $zero_model $high_model $views/${top}_$code.lib $view_input_slew
file delete $zero_model $high_model

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

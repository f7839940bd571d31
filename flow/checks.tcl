# ======================================================================
# checks.tcl
# Fatal checks shared by the OpenROAD stages
# ======================================================================

# Reads an SDC and stops on any object that matches nothing
proc read_sdc_strict {path} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 101 "SDC $path: $message"
  }
  set missing [regexp -all -line {not found|no valid objects} $text]
  if {$missing > 0} {
    utl::error FLW 102 "SDC $path: $missing constraints match nothing"
  }
}

proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    utl::error FLW 103 "unconstrained endpoints found by check_setup"
  }
}

# Every macro inside the core, on the manufacturing grid, apart from the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set errors 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr errors
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr errors
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr errors
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "macro $name overlaps $other_name"
        incr errors
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$errors > 0} {
    utl::error FLW 104 "$errors macro placement errors"
  }
  puts "macros legal: [llength $boxes]"
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 105 "$open supply pins unconnected"
  }
}

# ============================================================================
# ir_spread.tcl
# Static drop of the top with each partition's current spread over its straps
# ============================================================================
# Sign-off's static drop analysis gives each hardened partition its whole
# current at one node, which the solver joins to the partition's power pins
# along the line through its centre only. This check stands in for that
# item (signoff/pending, spc_top:ir). It reads the same inputs as sign-off's
# analysis of one supply net: the instance powers, layer resistances, supply
# voltage and bump shapes that sign-off wrote into its script for the net.
# It then replaces each partition by tiles laid on the partition's straps of
# that net, about 10.8 um long, which share the partition's power equally,
# and solves the grid. The worst drop over the standard cells and the tiles
# is judged against the top's share of the drop.
#
# Environment:
#   ODB          the top's final database
#   SIGNOFF_TCL  sign-off's script of the net (ir/NET.tcl of its run folder)
#   NET          the supply net, VDD or VSS
#   PARTITION    master name of the partition (spc_parser)
#   LIMIT        the top's share of the drop, % of the supply
#   SPREAD       1 to spread the partitions' current (the check), 0 to keep
#                sign-off's single node (the bad-input test)
#   OUT          output folder
#
# The last line is "IR SPREAD NET PASS ..." or "IR SPREAD NET FAIL ...";
# anything else, or no such line, is a failure.

proc fail {text} {
  puts "IR SPREAD $::env(NET) FAIL $text"
  exit 1
}

foreach key {ODB SIGNOFF_TCL NET PARTITION LIMIT SPREAD OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    fail "environment variable $key is not set"
  }
}
set net_name  $::env(NET)
set out       $::env(OUT)
set limit     $::env(LIMIT)
set spread    $::env(SPREAD)
set tile_um   10.8
file mkdir $out

# ---- sign-off's inputs of the net -----------------------------------------
# Only its 'set ::so::NAME VALUE' lines are read; none of its commands run.
if {![file readable $::env(SIGNOFF_TCL)]} {
  fail "cannot read $::env(SIGNOFF_TCL)"
}
namespace eval ::so {}
set handle [open $::env(SIGNOFF_TCL)]
set found {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set ::so::(watts|ohms|volts|sources|net) } $line -> key]} {
    eval $line
    lappend found $key
  }
}
close $handle
foreach key {watts ohms volts sources net} {
  if {$key ni $found} {
    fail "no ::so::$key in $::env(SIGNOFF_TCL)"
  }
}
if {$::so::net ne $net_name} {
  fail "$::env(SIGNOFF_TCL) is the script of $::so::net, not of $net_name"
}

# ---- design ----------------------------------------------------------------
read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name in $::env(ODB)"
}
set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]

# Straps of the net on each partition, in the top's coordinates
proc strap_rects {inst net_name} {
  set bx1 [[$inst getBBox] xMin]
  set by1 [[$inst getBBox] yMin]
  set bx2 [[$inst getBBox] xMax]
  set by2 [[$inst getBBox] yMax]
  set orient [$inst getOrient]
  set rects {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
        switch -- $orient {
          R0    { set r [list [expr {$bx1 + $x1}] [expr {$by1 + $y1}] [expr {$bx1 + $x2}] [expr {$by1 + $y2}]] }
          MX    { set r [list [expr {$bx1 + $x1}] [expr {$by2 - $y2}] [expr {$bx1 + $x2}] [expr {$by2 - $y1}]] }
          MY    { set r [list [expr {$bx2 - $x2}] [expr {$by1 + $y1}] [expr {$bx2 - $x1}] [expr {$by1 + $y2}]] }
          R180  { set r [list [expr {$bx2 - $x2}] [expr {$by2 - $y2}] [expr {$bx2 - $x1}] [expr {$by2 - $y1}]] }
          default { fail "[$inst getName] has orientation $orient, which this check does not transform" }
        }
        lappend rects [list [$layer getName] {*}$r]
      }
    }
  }
  return $rects
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  fail "no instance of $::env(PARTITION) in $::env(ODB)"
}

# ---- tiles -----------------------------------------------------------------
# One master for each tile size and layer, its pin covering the whole tile
set tiles_of {}
set masters {}
if {$spread} {
  foreach inst $partitions {
    set name [string map {\\ {}} [$inst getName]]
    set rects [strap_rects $inst $net_name]
    if {[llength $rects] == 0} {
      fail "$name has no pin shape of $net_name"
    }
    set list {}
    foreach rect $rects {
      lassign $rect layer x1 y1 x2 y2
      set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
      set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      set count [expr {max(1, int(round(double($length) / ($tile_um * $dbu))))}]
      set step [expr {$length / $count}]
      for {set i 0} {$i < $count} {incr i} {
        if {$horizontal} {
          set box [list [expr {$x1 + $i * $step}] $y1 [expr {$x1 + ($i + 1) * $step}] $y2]
        } else {
          set box [list $x1 [expr {$y1 + $i * $step}] $x2 [expr {$y1 + ($i + 1) * $step}]]
        }
        lassign $box a b c d
        set size [list $layer [expr {$c - $a}] [expr {$d - $b}]]
        if {![dict exists $masters $size]} {
          dict set masters $size "ir_tile_[dict size $masters]"
        }
        lappend list [list [dict get $masters $size] $a $b]
      }
    }
    dict set tiles_of $name $list
  }
  set lef [file join $out tiles.$net_name.lef]
  set handle [open $lef w]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  dict for {size master} $masters {
    lassign $size layer w h
    set w [format %.4f [expr {double($w) / $dbu}]]
    set h [format %.4f [expr {double($h) / $dbu}]]
    puts $handle "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
    puts $handle "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 $w $h ;\n    END\n  END $net_name"
    puts $handle "END $master"
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef -library $lef
}

# ---- powers ----------------------------------------------------------------
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
set scene [sta::cmd_scene]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    set total [expr {$total + [dict get $::so::watts $name]}]
    if {$spread && [dict exists $tiles_of $name]} {
      psm::set_inst_power $inst $scene 0.0
    } else {
      psm::set_inst_power $inst $scene [dict get $::so::watts $name]
    }
  }
}
set tile_count 0
set partition_watts 0.0
dict for {name list} $tiles_of {
  if {![dict exists $::so::watts $name]} {
    fail "sign-off gave $name no power"
  }
  set watts [dict get $::so::watts $name]
  set partition_watts [expr {$partition_watts + $watts}]
  set each [expr {$watts / [llength $list]}]
  set i 0
  foreach tile $list {
    lassign $tile master x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ir_tile_${name}_$i]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    [$inst findITerm $net_name] connect $net
    psm::set_inst_power $inst $scene $each
    incr i
    incr tile_count
  }
}

# ---- sources ---------------------------------------------------------------
# The bumps become the net's only pins; its own pins become plain wires
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_spread_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

set voltage_file [file join $out $net_name.voltage.csv]
file delete $voltage_file
analyze_power_grid -net $net_name -voltage_file $voltage_file

# ---- verdict ---------------------------------------------------------------
if {![file readable $voltage_file]} {
  fail "analyze_power_grid wrote no voltage file"
}
set reference [expr {$use eq "GROUND" ? 0.0 : $::so::volts}]
set handle [open $voltage_file]
gets $handle header
set worst_cell {0.0 none}
set worst_tile {0.0 none}
set rows 0
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6} {
    fail "unparsed line of $voltage_file: $line"
  }
  lassign $fields inst terminal layer x y volts
  if {![string is double -strict $volts]} {
    fail "unparsed voltage in $voltage_file: $line"
  }
  set inst [string map {\\ {}} $inst]
  set drop [expr {100.0 * abs($volts - $reference) / $::so::volts}]
  incr rows
  if {[string match ir_tile_* $inst]} {
    if {$drop > [lindex $worst_tile 0]} { set worst_tile [list $drop "$inst ($x, $y)"] }
  } elseif {$spread && [dict exists $tiles_of $inst]} {
    continue
  } elseif {$drop > [lindex $worst_cell 0]} {
    set worst_cell [list $drop "$inst ($x, $y)"]
  }
}
close $handle
if {$rows == 0} {
  fail "$voltage_file holds no node"
}
set worst [expr {max([lindex $worst_cell 0], [lindex $worst_tile 0])}]
set text [format "%.3f %% (at most %s): other instances %.3f %% at %s; partitions' straps %.3f %% at %s; %d tiles for %.2f mW of %.2f mW" \
  $worst $limit [lindex $worst_cell 0] [lindex $worst_cell 1] [lindex $worst_tile 0] [lindex $worst_tile 1] \
  $tile_count [expr {1e3 * $partition_watts}] [expr {1e3 * $total}]]
set handle [open [file join $out $net_name.txt] w]
puts $handle $worst
close $handle
if {$worst <= $limit} {
  puts "IR SPREAD $net_name PASS $text"
} else {
  puts "IR SPREAD $net_name FAIL $text"
}

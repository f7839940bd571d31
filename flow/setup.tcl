# ======================================================================
# setup.tcl
# Common start of every OpenROAD stage
# ======================================================================

set level  $::env(LEVEL)
set out    $::env(BUILD_DIR)
source flow/$level.cfg
source flow/libs.tcl
source flow/checks.tcl
source $platform_dir/liberty_suppressions.tcl

# A level may widen the detailed placer's search (um, x and y). The top's
# placement blockage over the channel along half A is 178 um long, so a
# buffer that a repair puts in its middle lies 89 um from the nearest free
# row, beyond the placer's default of 100 rows (27 um): run c1's placement
# stopped there on DPL-0036 with 79 cells unplaced.
if {[info exists dpl_max_displacement]} {
  rename detailed_placement dpl_detailed_placement
  proc detailed_placement {args} {
    dpl_detailed_placement -max_displacement $::dpl_max_displacement {*}$args
  }
}
set_thread_count $::env(THREADS)
file mkdir $out/reports

proc read_libraries {corners} {
  global macros
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flag {}
    if {[llength $corners] > 1} {
      set flag [list -corner $corner]
    }
    foreach lib [cell_libs $corner] {
      read_liberty {*}$flag $lib
    }
    foreach name $macros {
      read_liberty {*}$flag [macro_lib $name $corner]
    }
  }
}

proc load_stage {name corners} {
  global out platform_dir
  read_db $out/$name.odb
  read_libraries $corners
  source $platform_dir/setRC.tcl
  read_sdc_strict $::env(FLOW_SDC)
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc set_route_layers {} {
  global min_route_layer max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
}

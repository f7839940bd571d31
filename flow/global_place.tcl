# ======================================================================
# global_place.tcl
# Port buffers, global placement and scan stitching
# ======================================================================

source flow/setup.tcl
load_stage 4_scan slow
set_route_layers
set_dont_use $dont_use_cells

# ---- placement -------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
if {[info exists fence_groups]} {
  source flow/port_fence.tcl
}
global_placement -density $place_density -pad_left 1 -pad_right 1 \
  -timing_driven -routability_driven -skip_io
# The fenced port registers are released for the detailed placer
if {[info exists fence_members]} {
  foreach inst $fence_members {
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement

# ---- scan chains -----------------------------------------------------
source flow/scan_stitch.tcl

global_connect
check_supply_pins
report_design_area
write_stage 5_gpl

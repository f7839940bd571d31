# ======================================================================
# floorplan_spc_top.tcl
# Top outline, partitions, banks and pins
# ======================================================================

# ---- block sizes -----------------------------------------------------
set partitions [insts_of_master spc_parser]
set banks [insts_of_master fakeram7_256x256]
set queue [lindex [insts_of_master fakeram7_64x256] 0]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size spc_parser] part_w part_h
lassign [master_size fakeram7_256x256] bank_w bank_h
lassign [master_size fakeram7_64x256] queue_w queue_h

# ---- outline ---------------------------------------------------------
# Partitions stand in a column along the west edge, the spine east of it
set channel [snap_near $partition_channel $grid_y]
set part_x [snap_up $west_strip $grid_x]
set bank_a_x [snap_up [expr {$part_x + $part_w + $macro_channel}] $grid_x]
set bank_b_x [snap_up [expr {$bank_a_x + $bank_w + $spine_logic}] $grid_x]
set core_w [expr {$bank_b_x + $bank_w + $east_strip}]
set core_h [expr {4 * $part_h + 3 * $channel}]

set die_w [snap_up [expr {$core_w + 2 * $core_margin}] $grid_x]
set die_h [snap_up [expr {$core_h + 2 * $core_margin}] $grid_y]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_w - $core_margin}]
set core_y1 [expr {$die_h - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "top die %.3f x %.3f um" $die_w $die_h]

# ---- partitions ------------------------------------------------------
set part_y {}
set index 0
foreach inst $partitions {
  set y [expr {$core_y1 - ($index + 1) * $part_h - $index * $channel}]
  place_block $inst [expr {$core_x0 + $part_x}] $y R0
  lappend part_y $y
  incr index
}

# ---- banks and queue -------------------------------------------------
# Half A (banks 0 and 1) faces east, half B and the queue face west
set mid [expr {($core_y0 + $core_y1) / 2}]
set column_h [expr {2 * $bank_h + $macro_channel}]
set y [snap_near [expr {$mid + $column_h / 2 - $bank_h}] $grid_x]
foreach inst [lrange $banks 0 1] {
  place_block $inst [expr {$core_x0 + $bank_a_x}] $y MY
  set y [snap_near [expr {$y - $macro_channel - $bank_h}] $grid_x]
}
set column_h [expr {2 * $bank_h + $queue_h + 2 * $macro_channel}]
set y [snap_near [expr {$mid + $column_h / 2 - $bank_h}] $grid_x]
foreach inst [lrange $banks 2 3] {
  place_block $inst [expr {$core_x0 + $bank_b_x}] $y R0
  set y [snap_near [expr {$y - $macro_channel - $bank_h}] $grid_x]
}
set y [snap_near [expr {$y + $bank_h - $queue_h}] $grid_x]
place_block $queue [expr {$core_x0 + $bank_b_x}] $y R0

# ---- pins ------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

foreach stream {0 1 2 3} y [lrange $part_y 0 3] {
  set_io_pin_constraint -pin_names [port_names s${stream}_axis_*] \
    -region left:[expr {$y + 2}]-[expr {$y + $part_h - 2}]
  set_io_pin_constraint -group -order -pin_names [port_names s${stream}_axis_tdata*]
}
set gap_y [expr {[lindex $part_y 1] - $channel / 2}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region left:[expr {$gap_y - 3}]-[expr {$gap_y + 3}]
set_io_pin_constraint -pin_names [port_names m_axis_*] -region right:*
set_io_pin_constraint -group -order -pin_names [port_names m_axis_tdata*]
set spine_x [expr {$core_x0 + $bank_a_x}]
set_io_pin_constraint -pin_names [port_names {reg_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}] \
  -region bottom:$spine_x-[expr {$die_w - 2}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

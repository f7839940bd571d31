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
# The channel between the partition column and half A is walled by the
# partitions' east pin edges and the banks' backs, and every signal of the
# partitions' pins that face the banks leaves through it. In run b2, 2,223
# logic cells, 840 ECO wire buffers and 659 hold buffers stood in it
# (x 137 to 146 um, y 165 to 350 um); its final routes detoured by up to
# 200 um and set the top's worst setup paths (-452.8 ps). A placement
# blockage over the channel along half A keeps it for routing.
set dbu_fp [[ord::get_db_block] getDbUnitsPerMicron]
set bank_a_y0 [expr {[[[lindex $banks 1] getBBox] yMin] / double($dbu_fp)}]
set bank_a_y1 [expr {[[[lindex $banks 0] getBBox] yMax] / double($dbu_fp)}]
set channel_x0 [expr {$core_x0 + $part_x + $part_w}]
set channel_x1 [expr {$core_x0 + $bank_a_x}]
set channel_y0 [expr {$bank_a_y0 - $macro_halo}]
set channel_y1 [expr {$bank_a_y1 + $macro_halo}]
odb::dbBlockage_create [ord::get_db_block] \
  [expr {round($channel_x0 * $dbu_fp)}] [expr {round($channel_y0 * $dbu_fp)}] \
  [expr {round($channel_x1 * $dbu_fp)}] [expr {round($channel_y1 * $dbu_fp)}]
puts [format "channel blockage x %.2f to %.2f, y %.2f to %.2f um" \
  $channel_x0 $channel_x1 $channel_y0 $channel_y1]

# The rows are cut out of the blocked channel too, so that the tap step
# puts no end caps in it; in run c1 the detailed placer's check failed on
# the 1,277 end caps left inside the blockage.
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bx0 [expr {round($x0 * $dbu)}]
  set bx1 [expr {round($x1 * $dbu)}]
  set by0 [expr {round($y0 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $by0 || [$box yMin] >= $by1} continue
    if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1} continue
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($bx0 - $row_x0) / $site_w}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_w
    }
    set right_x [expr {$row_x0 + int(ceil(double($bx1 - $row_x0) / $site_w)) * $site_w}]
    set right_sites [expr {($row_x1 - $right_x) / $site_w}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $site_w
    }
    incr cut
  }
  return $cut
}
puts "rows cut across the channel: [cut_rows_across $channel_x0 $channel_y0 $channel_x1 $channel_y1]"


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

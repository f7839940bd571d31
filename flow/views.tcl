# ======================================================================
# views.tcl
# Abstract LEF and one-corner Liberty model
# ======================================================================

source flow/setup.tcl
set corner $::env(CORNER)
set views $out/views
file mkdir $views

read_db $out/6_place.odb
read_libraries $corner
source $platform_dir/setRC.tcl

# write_timing_model folds the clock port's driving cell into every arc,
# so set_driving_cell is ignored while the SDC is read
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc_strict $::env(FLOW_SDC)
estimate_parasitics -placement

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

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

write_timing_model -library_name ${top}_$code -cell_name $top $views/${top}_$code.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

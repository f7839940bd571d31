# ======================================================================
# synth.tcl
# Yosys synthesis at the slow corner
# ======================================================================

yosys -import

set level  $::env(LEVEL)
set out    $::env(BUILD_DIR)
source flow/$level.cfg
source flow/libs.tcl

# ---- libraries -------------------------------------------------------
# A hardened partition is a black box here and needs no view
set libs [cell_libs slow]
foreach name [concat $macros $rtl_only_macros] {
  if {[string match fakeram* $name]} {
    lappend libs [macro_lib $name slow]
  }
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# ---- read RTL --------------------------------------------------------
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach dir [split [string trim $::env(RTL_INCS)]] {
  lappend slang_args -I$dir
}
foreach define [split [string trim $::env(RTL_DEFINES)]] {
  lappend slang_args -D $define
}
foreach name [concat $macros $rtl_only_macros] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

foreach net $keep_nets {
  select -assert-count 1 $top/w:$net
  setattr -set keep 1 $top/w:$net
}

# First stages of the shared synchronizers, kept apart from scan chain ends
set sync_file [open $out/1_synth.sync.txt w]
foreach module [tee -q -s result.string select -list-mod A:*] {
  if {[regexp {^(spc_sync|spc_reset_sync)\$[^.]+\.(.*)$} $module -> kind path]} {
    puts $sync_file "$path.meta"
  }
}
close $sync_file

# ---- generic synthesis -----------------------------------------------
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -flatten -run :fine -noabc -extra-map $kogge_stone
synth -top $top -run fine: -noabc -extra-map $kogge_stone
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ---- flops and latches -----------------------------------------------
# Only the x1 flops have scan twins, and DFFASRHQNx1 serves the TAP
techmap -map $platform_dir/yoSys/cells_latch_L.v
set seq_lib [lindex [cell_libs slow] 0]
dfflibmap -liberty $seq_lib \
  -dont_use *x2_* -dont_use *x3_* -dont_use *x4_* -dont_use SDF* -dont_use ICG* \
  -dont_use DH* -dont_use DL*
opt
setundef -zero

# ---- gate mapping ----------------------------------------------------
set constr $out/objects/abc.constr
file mkdir [file dirname $constr]
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constr -D $clock_period]
foreach lib [cell_libs slow] {
  lappend abc_args -liberty $lib
}
foreach pattern [concat $dont_use_cells {DFF* DHL* DLL*}] {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Levels kept apart through mapping (spc_keep_flop) join the flat netlist now,
# after every step that merges equal cells
set kept_modules [tee -q -s result.string select -list-mod A:keep_hierarchy]
if {[llength $kept_modules]} {
  setattr -mod -unset keep_hierarchy A:keep_hierarchy
  flatten
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ---- reports and netlist ---------------------------------------------
file mkdir $out/reports
tee -o $out/reports/synth_check.txt check
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

# OpenSTA reads no parameters on a hard macro's instances
foreach name $macros {
  set unset {}
  foreach {match param} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$name]] {
    dict set unset $param 1
  }
  foreach param [dict keys $unset] {
    setparam -unset $param t:$name
  }
}
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

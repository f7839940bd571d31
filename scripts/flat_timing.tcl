# ============================================================================
# flat_timing.tcl
# Timing across the hierarchy: the top's and the partition's routed netlists
# and parasitics in one sta session, one mode and one corner a session
# ============================================================================
# The top's sign-off times the partition through its Liberty view. Here the
# partition's own netlist stands in each of the four places, with its own
# extracted parasitics under each instance path, so that paths between the
# top's registers and the partitions' registers are timed through both trees.
#
#   MODE=func CORNER=slow BUILD_ROOT=build sta -no_init -exit scripts/flat_timing.tcl
#
# Writes $BUILD_ROOT/flat/flat_<mode>_<corner>.txt and ends with one line
#   flat <mode> <corner> setup_wns_ps <v> setup_tns_ps <v> hold_wns_ps <v> hold_tns_ps <v>
# A missing file, a link error or an unread figure stops it with exit 1.

proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

foreach name {MODE CORNER BUILD_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set root   $::env(BUILD_ROOT)
set ::env(THREADS) 1

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corner_code  [dict get {slow SS typical TT fast FF} $corner]
set vt_names     {L LVT R RVT SL SLVT}

set top_netlist  $root/spc_top/final.v
set top_spef     $root/spc_top/final.spef
set part_netlist $root/spc_parser/final.v
set part_spef    $root/spc_parser/final.spef
set sdc          constraints/spc_top.$mode.sdc
foreach file [list $top_netlist $top_spef $part_netlist $part_spef $sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# ---- libraries --------------------------------------------------------
foreach tag {L R SL} {
  set vt [dict get $vt_names $tag]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_${date}.lib.gz
  }
}
foreach name {fakeram_256x64 fakeram7_256x256 fakeram7_64x256} {
  read_liberty $lib_dir/$name.lib
}

# ---- netlists and parasitics ------------------------------------------
read_verilog $part_netlist
read_verilog $top_netlist
if {![link_design spc_top]} {
  fail "spc_top does not link"
}
set parts [get_cells u_parser*]
if {[llength $parts] != 4} {
  fail "expected four partition instances, found [llength $parts]"
}
# The top's parasitics go first. Read after the partitions', they replaced
# every net that crosses a partition pin with the top's half alone, which
# dropped the boundary wires from the flat paths.
read_spef $top_spef
foreach index {0 1 2 3} {
  read_spef -path u_parser$index $part_spef
}

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival of the sign-off installation's SDC helper). At the top
# that mean is taken over the top's own registers, since the partitions are
# blocks there. Flat, the partitions' registers would count too and move the
# reference: run w1's flat timing read scan_in[0] to
# u_export.m_axis_tdata[107] at -12.9 ps of hold at SS against +11.3 ps in
# the top's own run. While the SDC is read, the helper's register list
# therefore leaves the partitions' registers out; every other caller gets
# the whole list.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::flat_all_registers {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $found
  }
  set kept {}
  foreach object $found {
    if {![string match {u_parser[0-3]/*} [get_full_name $object]]} {
      lappend kept $object
    }
  }
  if {[llength $kept] == 0 || [llength $kept] == [llength $found]} {
    fail "the port reference's register list is [llength $kept] of [llength $found]"
  }
  return $kept
}
set ::clock_tree_built 1
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
set_propagated_clock [all_clocks]

# ---- reports ----------------------------------------------------------
file mkdir $root/flat
set report_file $root/flat/flat_${mode}_$corner.txt
set handle [open $report_file w]
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}
set setup_wns [ps [sta::worst_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
  if {![string is double -strict $value]} {
    fail "unread slack figure '$value'"
  }
}
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
set line "flat $mode $corner setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns"
set handle [open $report_file a]
puts $handle $line
close $handle
puts $line

# ======================================================================
# scan_swap.tcl
# Swap flip-flops for their scan twins
# ======================================================================

source flow/setup.tcl
load_stage 3_pdn slow

set block [ord::get_db_block]
set db [ord::get_db]

# ---- enable and tie --------------------------------------------------
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  utl::error FLW 201 "no scan_en net"
}
# Every SI waits on one tie-low net until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net [odb::dbNet_create $block scan_si_tie]
[$tie findITerm L] connect $tie_net

# ---- swap ------------------------------------------------------------
# Asynchronous flops have no scan twin, and the TAP's flops are excluded
# by name because the TAP segment is stitched in the RTL
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx1_ASAP7_75t_(L|R|SL)$} $name -> edge vt]} continue
  if {[matches_any [plain_name $inst] $scan_exclude]} continue
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

global_connect
check_supply_pins
puts "scan flops swapped: $swapped"

set report [open $out/reports/scan_swap.txt w]
puts $report "swapped $swapped"
close $report

write_stage 4_scan

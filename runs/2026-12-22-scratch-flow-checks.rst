..
   ===========================================================================
   2026-12-22-scratch-flow-checks.rst
   Flow bring-up on a scratch design, fatal checks
   ===========================================================================

====================================
Flow Bring-Up and Fatal Check Trials
====================================

1 Scratch Design
================

Before the RTL was in, every stage was run on a scratch partition with the
partition's ports, eight ``fakeram_256x64`` lane buffers, clock gates,
falling-edge flops and a synchronizer (2,035 flops, 12,538 cells), under a
scratch SDC with a 941 ps clock. It reached 6_place.odb at -76.0 ps, all
of it on the ``scan_en`` fanout into falling-edge flops, which has only half
a cycle in that SDC. The scratch files stayed in the build folder.

2 Fatal Checks
==============

Each check was run once on a good and once on a damaged input from the
scratch partition's 3_pdn.odb. The results are listed in the following
table. Every damaged input stopped openroad with exit code 1.

=====================  =============================================  ==========================================
Check                  Damage                                         Message
=====================  =============================================  ==========================================
read_sdc_strict        a port, a pin and a -from that match nothing   FLW-0102, 3 constraints match nothing
check_constrained      an SDC with the clock alone                    FLW-0103, unconstrained endpoints
check_macros           one lane buffer moved 1 um onto its pair       FLW-0104, g_lane[1] overlaps g_lane[0]
check_supply_pins      VDD of one instance disconnected               FLW-0105, 1 supply pins unconnected
check_power_grid       every M5 strap of VDD removed                  PSM-0069, connectivity failed on VDD
=====================  =============================================  ==========================================

3 Scan Ordering
===============

The rule that no chain ends on a synchronizer's first stage was tried on
the top's 4_scan.odb, with every ``u_intake.pair_fields`` flop added to the
list of first stages. Chain 0, which had ended on ``pair_fields[394]``,
then ended on ``u_intake.transport_fields[502]``, with ``pair_fields[258]``
moved one place up.

4 Rebuilds
==========

With every input unchanged, a second ``make place`` ran nothing (0.6 s).
After ``touch flow/*.tcl flow/*.cfg`` it ran nothing either, once the timing
reports had been put behind a stamp. A changed RTL file reran both levels
from synthesis. When the designs/ JSON files took over from the folder lists with
the same files, both syntheses reran and gave the same netlists, so no
later stage ran (80 s in all). A change in the scan section of
spc_top.cfg reran the top's scan swap and global placement, and the new
5_gpl.odb equalled the old one, so placement did not rerun (59 s).

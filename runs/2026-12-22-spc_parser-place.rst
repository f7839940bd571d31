..
   ===========================================================================
   2026-12-22-spc_parser-place.rst
   First partition run through placement
   ===========================================================================

=========================================
spc_parser Placement, First RTL (LANES 6)
=========================================

1 Run
=====

The partition was taken from synthesis to 6_place.odb with ``make place``
at 8 threads, on the RTL and constraints of commit 2d15882 and the flow
files of the working tree. Clocks are ideal, since the tree is built in a
later stage. The stage times are listed in the following table.

=================  ==============
Stage              Time (s)
=================  ==============
1 synthesis        79
2 floorplan        9
3 power grid       7
4 scan swap        7
5 global place     20
6 place, repair    59
timing (8 runs)    9 to 10 each
views (2 runs)     10 each
=================  ==============

2 Floorplan
===========

The core is sized from the synthesized cell area, so that the cells reach
56% of the core less the lane buffers once taps, repair buffers and the
tree are in. The derivation is given in the following table.

==========================================  ======================
Item                                        Value
==========================================  ======================
cell area after synthesis                   4,859.7 um2
scan swap (5,520 flops, 0.0729 um2 each)    402.4 um2
growth allowed for taps, repair and tree    1.12
expected cell area                          5,893.6 um2
lane buffers (6 x 16.72 x 42.0)             4,213.4 um2
core at 56%, aspect 0.9                     128.0 x 115.2 um
die (x on 0.432 um, y on 2.16 um)           132.624 x 120.960 um
==========================================  ======================

Three lane buffers stand on the north edge and three on the south edge.
Lanes 0 and 1 (and 3 and 4) face each other across a 10 um channel, and
lanes 2 and 5 stand alone with their pins to the east.

3 Results
=========

The placed figures are listed in the following table, with an earlier run
on the RTL before it set LANES to 6 for comparison.

==============================  ===============  ===============
Figure                          LANES 8          LANES 6
==============================  ===============  ===============
cells after synthesis           50,646           37,974
placed cells (taps included)    56,492           42,629
tap and end cells               4,158            3,230
die (um)                        151.6 x 138.2    132.6 x 121.0
func setup WNS, slow (ps)       -33.2            -31.3
func setup TNS, slow (ps)       -110.3           -40.6
func hold WNS, fast (ps)        6.4              9.3
utilization, plan figure        51.7%            51.5%
utilization, signoff figure     65.4%            65.1%
SLVT share of cells             13.6%            13.0%
==============================  ===============  ===============

Setup is within 5% of the period (-47 ps) in every mode. Shift has over
5 ns of slack, and hold is met at both corners in every mode (8.1 ps at
least, in shift at the fast corner).

4 Worst Path
============

Every violating endpoint is a bit of the INVALID counter, fed from the
``desc_ready`` port:

.. code-block:: text

     slack_ps  depth  startpoint    endpoint
        -31.3     15  desc_ready    u_regs.invalid[31]$_SDFF_PN0_/D
         -8.1     15  desc_ready    u_regs.invalid[30]$_SDFF_PN0_/D
         -1.2     15  desc_ready    u_regs.invalid[29]$_SDFF_PN0_/D

``count_invalid`` (merger) is ``desc_valid & desc_ready & ~desc_data[187]``,
and ``spc_parser_regs`` adds it to the 32-bit counter in the same cycle.
``desc_ready`` arrives 300 ps into the cycle by the partition's budget, so
the increment's carry chain (15 cells) is left about 560 ps. The fix
belongs in the RTL: register the count event and add it a cycle later. The
next path (``s_axis_tlast`` into ``u_writer.lane_held``, 9 cells) has
9.5 ps to spare.

5 Open Items
============

The 12 chains hold 460 flops each, with no lockup latch, since the
partition has one clock tree. The ``scan_en`` fanout is timed in the flow
SDC at zero input delay, which repair treats as a real path. The partition
views were written from this placement, with ideal clocks, and will change
once the tree is built. Placed cells without taps are 39,399 against the
specification's 54,000, before the tree and hold buffers. No sign-off
check was run.

..
   ===========================================================================
   2026-12-25-c15-clean-build.rst
   Run c15: both levels from an empty folder at 7 threads
   ===========================================================================

==========================================================
Run c15: Both Levels from an Empty Folder at 7 Threads
==========================================================

1 Cause
=======

The partition's detailed routing did not repeat at its pinned 8 threads
(five runs from c12's clock tree database gave five databases) and did
repeat at 7 (two runs, record c14, section 3). The build machine was also
new, with no build folder. The partition is now pinned at 7 threads, as the
top is, and both levels were built from empty folders at one commit.

The same build tried a change to the chain walk that follows the clock
tree (``flow/scan_reorder.tcl``). The partition's worst hold path at FF in
flat timing had been a shift path where a chain leaves one clock leaf for
a leaf whose clock comes later. The walk can now add a distance penalty to
such a join (``scan_reorder_skew_weight``, um for each ps beyond
``scan_reorder_skew_tolerance``). At weight 0 the walk is the old one and
the new code does not run.

2 Chain walk at the tree stage
==============================

On c12's placed partition, at the tree stage (before routing), the weights
gave these figures. Joins are chain links from one leaf to a leaf whose
clock arrives more than 10 ps later at FF.

.. code-block:: text

   weight (um/ps)                  0         2         5         10
   later joins over 10 ps          87        37        29        19
   latest join (ps)                44.2      25.3      18.2      18.2
   chain wire after the walk (um)  13,654    14,289    14,865    15,663
   hold endpoints before repair    645       604       590       583
   hold buffers of the tree stage  806       732       705       697
   hold after repair (ps)          +2.5      +3.4      +3.2      +3.6

The tolerance was 5 ps throughout. Weight 5 was built to the end beside
weight 0 (sections 3 and 4), since it took most of the gain for 9% more
chain wire.

3 Build
=======

Two partitions were built side by side from empty folders, each with
``make gds-spc_parser final-timing-spc_parser final-views
handoff-sdc-spc_parser`` at 7 threads: c15a at weight 0 (commit 7686953)
and c15b at weight 5 (its trial commit on top of 7686953). Synthesis and
placement were byte-identical between the two, as the weight acts only
from the tree stage on. Stage times of c15b (seconds): synthesis 128,
placement 219, tree 548, route 1,967, mend 0, ECO setup 52, ECO 1,481,
fix-up 723.

Both fix-ups then stopped at first. c15a's setup repair stopped on the
router's tree of a net whose global route no longer reached its pins after
the ECO had routed every net again:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   '_47841_/Y' and net '_18885_' at grid (103455, 11115): found route to 1
   pins, expected 6

The top met the same fault on run r1 and runs its fix-up's setup repair
without buffering or buffer removal. The partition now does the same
(commit 08c04cd), in a configuration section of its own that only the
fix-up's stamp reads. c15b's fix-up was stopped when that change was made,
and both fix-ups ran again. In c15a, adding the section at first also
changed the ECO section (a blank line), so its ECO setup and ECO steps ran
again before the fix-up. With sizing, Vt swaps and pin swaps alone, c15a's
repair went from -47.5 to +16.2 ps against its 15 ps margin (11 cells) and
c15b's from -17.5 to +15.6 ps (5 cells).

4 Partition
===========

Final timing of the two partitions, with c12 (8 threads, weight 0) for
comparison:

.. code-block:: text

                                         c12        c15a       c15b
   chain weight (um/ps)                  0          0          5
   hold buffers, tree / ECO              --         806 / 42   705 / 40
   delay buffers of the fix-up           --         5          11
   cell area (um2)                       5,835.9    5,835.4    5,828.4
   utilization, plan (%)                 56.1       56.1       56.0
   setup at SS (func, capture, bist)     +16.6      +17.1      +14.9
   hold at FF (func, capture, bist)      +3.8       +4.9       +5.0
   hold at FF (shift)                    --         +5.9       +6.7
   hold at SS (shift)                    --         +27.0      +29.6

Routed, the weight changed little. The fix-up's 5 ps margin sets the hold
figure of both, and c15b gives 2.2 ps of setup for 0.8 ps of shift hold
and about 100 fewer hold buffers. c15b's views went to a first top build
(trial commit 9fff19b, kept off main), which was stopped in its fix-up once
c15b had failed its sign-off (section 5). c15a's views and SDCs were
committed at 414350d, the weight stays 0, and the top was built again
against them (section 7).

5 Partition sign-off
====================

c15a's whole sign-off run (``--record``, ``-j 4``, about 47 minutes, most of
it in the ``rtl`` check) ended in SIGNOFF PASS with 30 checks passed:
setup +17.1 ps at SS, hold +4.9 ps at FF, port skew 40.0 ps at SS (limit
47.05 ps), clock-pin slew 41.1 ps at TT, static drop 0.37% on VSS, 37.5 mW.
``make view-compare`` on its views passed at all three corners (worst check
2.57 ps at TT, tolerance 3 ps).

The whole sign-off run of c15b (``-j 6``, 792 s) ended in SIGNOFF FAIL
with 29 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       17 of 20 items passed, 791 s
         fail port_skew/func/SS/clk: 0.050103 ns (at most 0.04705),
         g_lane[0].u_lane.result[209]$_SDFF_PN0_/CLK at 0.3205, mean 0.2704;
         1 of 493 port registers over

The same line stands in capture and bist. c15a passes the same item at
40.0 ps (``--only clocks``, worst ``g_lane[5].u_lane.result_valid``), and
c12 read 40.3 ps. Both partitions have the same clock tree, and in both the
leaf of lane 0's gated result clock joins sinks from x 33 um to x 102 um,
so that the tree's wire repair (``repair_clock_nets -max_wire_length 50``)
put a BUFx3 and a BUFx6f between the leaf buffer and four of them:

.. code-block:: text

   clkbuf_leaf_12_g_lane[0].u_lane.result_clk/Y   1182.9
   max_length1667/Y (BUFx3, x 33.0 um)            1205.8
   wire1666/Y (BUFx6f, x 60.8 um)                 1233.5
   g_lane[0].u_lane.result[209]/CLK (x 71.4 um)   1236.0

The difference lies in the chains. A chain's last register feeds its
``scan_out`` port directly, so it is a port register in every mode. The
weighted walk ended chain 4 on ``g_lane[0].u_lane.result[209]``, one of the
four late registers, where c15a's chain 4 ends on
``u_merger.desc_data[47]``. The walk chooses its tail only as the register
left over at the end. A fix has to hold each chain's tail to a register
near the port registers' clock mean (or keep the stitched tail) before a
weight above 0 is used again.

6 Repeatability at 7 Threads
============================

c15b's partition was built a second time from an empty folder at 9fff19b
(c15r, 7 threads), beside c15b's top, c15b's sign-off run and a tree-stage
trial. Every database it wrote matched c15b's byte for byte:

.. code-block:: text

   database          c15b           c15r
   6_place.odb       d8964d97f2b1   d8964d97f2b1
   7_cts.odb         740206ac3b97   740206ac3b97
   8_route.odb       35fa09c2c217   35fa09c2c217
   9_eco_setup.odb   7f9eda2f92de   7f9eda2f92de
   9_eco.odb         eb271e30a87a   eb271e30a87a
   final.odb         5a84c536560a   5a84c536560a

``final.v`` and ``final.def`` were identical too. The SPEF files differ only
in their ``*DATE`` line, and the GDS files in 1,008 bytes that start at
byte 18, the positions of the header dates (not parsed further). c15r was
stopped before its views. c15a and c15b also agree up to placement, as
section 3 gives. At 8 threads (record c14, section 3) no two of five routes
agreed.

7 Top
=====

The top was built from an empty level folder with ``make gds-spc_top
final-timing-spc_top`` at 414350d against c15a's committed views, at 7
threads. Stage times (seconds): synthesis 31, floorplan to detailed
placement 152, tree 529, route 1,668, mend 0, ECO setup 45, ECO 1,285,
fix-up 1,384, clock ECO 432. The route and every ECO step ended with no
router violation. The ECO's hold step added 109 buffers and the fix-up
229 delay buffers, and the setup guard kept one endpoint. The clock ECO
gave ``u_parser0`` and ``u_parser3`` a BUFx4 (24.3 and 23.2 ps early) and
left ``u_parser1`` and ``u_parser2`` (9.0 and 7.3 ps).

Final timing through the partition views, every mode:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +21.5 ps, hold +22.4 ps
   func, capture, bist, tap at FF:  setup +245.5 ps, hold +2.7 ps
   shift at SS and FF:              setup +40.6 and +370.7 ps, hold +22.4 and +2.7 ps

Worst setup: ``m_axis_tready`` to ``u_export.m_axis_tdata[189]`` (+21.5 ps;
c14 +14.2 ps on a table path). Worst hold at FF:
``u_dialog_table.s7_entry_a[45]`` to ``u_dialog_table.s6_row_b[1]``
(+2.7 ps; c14 +7.1 ps), a path inside the table that the fix-up left under
its 10 ps margin. It was not worked on in this run.

8 Sign-off and Checks
=====================

The top's whole sign-off run (``--record``, ``-j 6``, about 34 minutes) at
0db19bf ended in SIGNOFF OPEN with 30 checks passed. The one open item is
the IR ``tool:`` row, tried again with signoff 1.6d:

.. code-block:: text

   fail drop/VDD: 3.6857 % (at most 1.6), 25.8 mV at u_parser2 (73.008, 191.517)
   fail drop/VSS: 3.7724 % (at most 1.6), 26.4 mV at u_parser3 (73.008, 61.533)

Other figures of that run: port skew 30.7 ps on ``clk`` (515 port
registers), clock-pin slew 44.1 ps at TT, 194.04 mW, coverage 93.7% of
lines and 93.5% of branches, mutants 29 of 30 and 20 of 20 control. The
project's own checks on c15's final netlists:

.. code-block:: text

   make flat-timing       PASS  10 runs, setup +17.1 ps at SS, hold +11.7 ps at SS, +2.7 ps at FF
   make check-floorplan   PASS  partition 56.1% (5,835 of 10,400 um2), SLVT 15.0% and 8.7%, top channels 8.64 um
   make scan-shift        PASS  both levels
   make four-state        PASS  RTL and netlists
   make bist-netlist      PASS  (bist-netlist-bad fails as it must)
   make ir-spread         PASS  VDD 1.469%, VSS 1.566% (ir-spread-bad fails at 3.686%)
   make ir-combined       PASS  2.417%
   make view-compare      PASS  worst check 2.57 ps at TT
   make tap-static        FAIL  reset_tap test, as listed (tap-static-bad fails its three copies)

CI through ``.ci/run`` with an empty HOME, in a fresh clone of 414350d,
ended with 17 passed, 0 failed in about 24 minutes of steps.

9 Not Done
==========

No release run was made of c15, and no tag: the release bars fail the open
IR row, as on release 1.2. The top's hold at FF (+2.7 ps) lies under its
fix-up's 10 ps margin and was not worked on. The chain walk's tail rule of
section 5 was not written, so the weight stays 0. c15a's views were written
in a second session after the first was stopped in its fast corner; the
slow and typical views were kept from the first (each corner is a session
of its own). c15b's top and c15r's views were stopped before their end.

..
   ===========================================================================
   2026-12-24-w3-derated-views.rst
   Run w3 of 2026-12-24: derated view checks, partition resets, clock ECO
   ===========================================================================

==================================================================
Run w3: Derated View Checks, Partition Resets and the Clock ECO
==================================================================

1 Build
=======

Run w3 started from a copy of w2's build folder (the stamps hash content,
so a copy keeps them valid). The top was rebuilt from synthesis at 7
threads, since its RTL changed (section 3). The partition's views were
written again from its routed database (section 2), and the partition's
stages from routing on were run again at 8 threads after the route stage's
script changed (section 4). Its routed, ECO and final databases, netlist
and views came out byte-identical to w2's; only the date line of each SPEF
and the GDS differ.

The commits of the run: 224ca25 (views and RTL), e8135e6 (route mend),
ce4943e (clock ECO). Every figure below is from the build folder of that
last commit.

Stage times of the top (seconds, build logs):

======  =====  =====  ======  ======  ======  =====  ======  ======  ======
synth   place  tree   route   mend    ECO     ECO    fix-up  clock   finish
                                      setup                  ECO
======  =====  =====  ======  ======  ======  =====  ======  ======  ======
30      134    542    1,755   610     53      1,306  1,336   400     71
======  =====  =====  ======  ======  ======  =====  ======  ======  ======

"place" counts floorplan, grid, scan, global and detailed placement. The
hand-off (``make handoff``), with both levels' SDCs written and read again
in each mode, took about 25 minutes.

One slip of this run: a blank line added at the end of the ECO section of
``flow/spc_top.cfg`` changed the ECO stages' stamps, and the ECO setup step
ran again (with the same output) before the line was removed. The two
stamps were then written again by make from the restored file and the
unchanged outputs of 9_eco_setup, 9_eco and 9_eco_post were touched, so
that make did not run the ECO round a third time. The content of every
input of those stages equals what they were built from.

2 Views with derated checks (224ca25)
=====================================

``write_timing_model`` sets the SDC's derates aside (0.95 early and 1.05
late on cells and nets, 0.90 and 1.10 on the lane buffers). The top
derates the view's arcs as cell delays, but not its checks, so each check
was short by the derate on the partition's internal data path and clock
insertion: on w2, flat timing read -40.4 ps where the top through the
views read -14.5 ps.

``flow/views_final.tcl`` now times every input check from its port with
the SDC's derates in place (data arrival less clock insertion plus setup;
clock insertion less arrival plus hold; worst path of each port, check and
edge at 0 ps and 80 ps of input transition) and writes those values in
place of the writer's. Timed the same way without derates, every check
must equal the writer's value within 0.5 ps, or the step stops; on w3 all
534 checks of each corner did. On ``rst_n`` at SS the setup check rises
from 167.1 to 196.3 ps at 0 ps and hold from 82.4 to 104.8 ps.

``make view-compare`` now times the checks with the derates and the arcs
and clock insertion without them:

.. code-block:: text

   slow     outputs 310 late -0.00 ps, checks 1602 -2.34 ps, clock tree +0.00 ps
   typical  outputs 310 late +0.00 ps, checks 1602 -2.64 ps, clock tree -0.00 ps
   fast     outputs 310 late -0.00 ps, checks 1602 -2.48 ps, clock tree +0.00 ps

``make view-compare-bad`` fails, as it should, on the slow view at the fast
corner, on the ideal-clock view, on the one-value view, and on a view
written without the derate step (-22.67 ps at FF).

3 A reset flop beside each partition (224ca25)
==============================================

On w2 one flop, ``reset_held_n``, drove the four partitions' ``rst_n``
across the spine, 357 ps from its clock pin to ``u_parser0/rst_n``. Each
partition's ``rst_n`` now comes from a flop of its own
(``g_partition_reset[p].u_reset_held``, an ``spc_keep_flop``), loaded from
the clk reset synchronizer in the same cycle as ``reset_held_n``, so the
reset's cycle timing is unchanged. ``signoff run --only design,bench`` on the
new RTL: bench 16 of 16 passed. At the route stage the path from the
synchronizer to ``g_partition_reset[3]`` had +80.9 ps, and no ``rst_n`` pin
was among the failing endpoints.

4 Route mend (e8135e6)
======================

The top's detailed route ended with one M2 spacing marker between net
``_10762_`` and the left edge of ``u_queue.u_macro`` (pin ``wd_in[127]``).
Routed again in the route stage's own session, the net kept the marker. The
route stage now writes such a database as ``8_route_drc.odb``, and
``flow/route_mend.tcl`` removes the wires of the nets that the router's
report names and routes again in a session of its own. On w3 it ended with
0 violations in 610 s. The partition's route had no violation, and its mend
did nothing.

5 The top before the clock ECO
==============================

``make final-timing-spc_top`` on the fix-up's database: setup -2.6 ps at SS
in func, capture, bist and tap on four endpoints, hold +4.6 ps at FF:

.. code-block:: text

   -2.6   s0_axis_tvalid   u_parser0/s_axis_tvalid
   -2.5   s3_axis_tvalid   u_parser3/s_axis_tvalid
   -1.8   s3_axis_tlast    u_parser3/s_axis_tlast
   -0.6   s0_axis_tlast    u_parser0/s_axis_tlast
   +15.8  s1_axis_tvalid   u_parser1/s_axis_tvalid

Each path is the port, its input buffer (17 ps) and the partition pin: the
top's 425 ps port budget and the partition's derated check (91.3 ps at SS)
leave nothing to repair in the data path. The difference between the
partitions is their clock pins: ``u_parser1`` and ``u_parser2`` sit behind
one more BUFx4 (124.2 ps at SS against 106.6 ps), because the clock stage
adds a stage ahead of a partition pin only where the partition's registers
come 15 ps or more before the top's register mean. The other interfaces of
``u_parser0`` and ``u_parser3`` had room (a script of this run, on the
fix-up's database): outputs' setup +178.7 ps at SS, inputs' hold +54.1 ps
at FF in func, capture and shift, outputs' hold +5.5 ps at FF (which a
later clock improves).

6 Clock ECO (ce4943e)
=====================

``flow/eco_clock.tcl`` puts each clock pin that the top's configuration
names (``eco_clock_stages``: ``u_parser0/clk``, ``u_parser3/clk``) behind
one BUFx4 beside its driver, legalizes the two buffers alone, routes the
four nets again, fills and extracts; the top's finish stage now reads its
database. On w3: 2 buffers, 4 nets, 0 router violations.

``make final-timing-spc_top`` after it:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +15.8 ps, hold +17.2 ps
   func, capture, bist, tap at FF:  setup +234.2 ps, hold +4.6 ps
   shift at SS and FF:              setup +63.1 and +374.9 ps, hold +17.2 and +4.6 ps

The worst setup endpoints are now the stream inputs of ``u_parser1`` and
``u_parser2`` (+15.8 ps) and ``u_dialog_table.s6_key[46]`` to
``g_bank[0].u_bank.u_macro/we_in`` (+17.7 ps).

The root cause stays in the clock stage: its 15 ps step leaves a partition
pin up to one stage early. The ECO names the two pins of this layout; a
rebuild of the tree would need the clock stage to add a stage where it
brings a pin nearer to the target (not yet done).

7 Flat timing
=============

``make flat-timing`` on w3's final netlists (both levels with their SPEF):

.. code-block:: text

   func, capture, bist, tap at SS:  setup +16.6 ps, hold +8.0 ps
   func, capture, bist, tap at FF:  setup +234.0 ps, hold +1.0 ps
   shift at SS and FF:              setup +65.1 and +374.9 ps, hold +17.2 and +1.0 ps
   FLAT TIMING PASS: 10 runs, setup met at the slow corner and hold at both

Flat setup (+16.6 ps) and the top's run through the views (+15.8 ps) now
agree within 1 ps. Flat hold at FF, +1.0 ps, is the thinnest figure of the
run.

8 Sign-off
==========

8.1 Partition
-------------

``signoff run signoff/spc_parser.toml --record`` at the views of 224ca25:
a first run ended in SIGNOFF FAIL on ``rebuilt`` alone, since the hand-off
folder still held w2's views; with the partition's hand-off files built
again (``make`` of its LEF, Liberty and SDC in ``build/handoff``), the second
ended in SIGNOFF PASS, 30 passed (frozen, antenna, levels and record not
applicable), with the figures of w1: setup +15.3 ps, hold +5.0 ps,
37.58 mW, die 15,676 um².

8.2 Top
-------

``signoff run signoff/spc_top.toml --only slack`` (own ``--out``) after the
clock ECO: setup +15.8 ps at SS, hold +4.6 ps at FF; its only failing item
was the pending row ``spc_top:slack``, which no longer had a miss under it.
The row was removed, with ``flat_timing``'s.

The whole run (``--record``, commit ce4943e's build) passed 30 checks and
failed ``levels``: the partition's GDS had been streamed again after the
partition's own run (the finish stage of both levels reran when
``flow/finish.tcl`` took the clock ECO's input; the partition's database,
netlist and DEF are byte-identical, its SPEF and GDS differ in their date
lines), so no partition run had judged that file. In the same run the
top's workload power read 43.90 mW against 194.19 mW on w2: the four
partitions' 37.6 mW each were not counted, and the ir check passed at
1.45% on VDD and 0.98% on VSS on that current. That pass is not taken as a
result; the ``spc_top:ir`` row stays. Other figures of that run: clock-pin
slew 44.3 ps at TT, port register skew 30.9 ps at SS, electrical 31 of 31,
coverage 93.7% of lines and 93.5% of branches, mutants 96.7% (29 of 30, the
held-``wdata`` survivor) and 100% in control, synthesized cells 24,527,
throughput 28,914 bytes per 1,000 cycles.

9 The project's own checks on w3
================================

.. code-block:: text

   make view-compare              PASS at SS, TT and FF (section 2)
   make view-compare-bad          four wrong views reported
   make check-floorplan           partition FAIL: utilization 57.3% (band 55% to 57%);
                                  top PASS: SLVT 8.9%, chains 611 to 612, channels 8.64 um
   make scan-shift                PASS at both levels
   make four-state-netlist        PASS: four partitions traced, no unknown control sample
   make bist-netlist              PASS: all controllers done, no fail, IDCODE read
   make bist-netlist-bad          PASS: the planted stuck bit reads lane 3 of every partition failed
   make flat-timing               PASS (section 7)
   make ir-spread                 PASS: VDD 1.470%, VSS 1.568% (limit 1.6%), on the second run's inputs
   make ir-combined               PASS: 2.405% = 1.25 x (0.356% + 1.568%)

10 Sign-off again on the current GDS
====================================

The partition's whole run (``--record``) was made again on its current GDS
and ended in SIGNOFF PASS, 30 passed, with the same figures. The top's
second whole run (``--record``) then ended in SIGNOFF OPEN: 30 passed,
``levels`` among them, and ``ir`` open under its ``tool:`` row, 3.6884% on
VDD at ``u_parser2`` and 3.7753% on VSS at ``u_parser3`` (the partitions'
single nodes) at a workload power of 194.21 mW, each partition counted
with the 37.58 mW of its own run. Setup +15.8 ps, hold +4.6 ps. No release
run was made on w3.

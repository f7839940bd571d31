..
   ===========================================================================
   2026-12-23-b1-release.rst
   Both levels built from an empty build folder at one commit (run b1)
   ===========================================================================

=====================================
Run b1: Both Levels at Commit e8dd27c
=====================================

1 Build
=======

Run b1 is a fresh clone of main at commit e8dd27c with an empty build
folder. Both levels were built side by side from it: the partition with
``make gds-spc_parser final-timing-spc_parser final-views`` at 8 threads and
the top with ``make final-timing-spc_top`` at 7 threads, the counts pinned in
the Makefile. The top is built against the committed partition views in
``views/``, so it does not wait for the partition. The stage times are
listed in the following table (minutes, from the build logs).

==========  =========  =====  =====  =====  ===========  =====  ========
Level       to place   tree   route  ECO    ECO setup    fix-up total
==========  =========  =====  =====  =====  ===========  =====  ========
partition   4          --     25     --     --           --     65
top         4          10     41     see 3  22           see 3  see 3
==========  =========  =====  =====  =====  ===========  =====  ========

The partition's rebuilt views (LEF, Liberty at SS, TT and FF) and its four
hand-off SDCs are byte-identical to the committed ones in ``views/``.

2 Partition Sign-off
====================

``signoff run signoff/spc_parser.toml --release`` on the partition of b1,
at commit e8dd27c, ended as follows.

.. code-block:: text

   PASS  lock, rebuilt (8 of 8), placement, grid, macros, size, structure,
         design, equiv, parasitics, electrical (25), corners (17),
         slack (72), lvs, coverage, crossings, bench, exceptions,
         constrained, clocks (20), sdc, drc, power, gatesim (16), mutants,
         ir, routing, rtl, goals, faults, record (16 of 16)
   N/A   frozen, antenna, levels
   figures: bench_bytes_per_kcycle=7215 bench_cycles=28046 synth_cells=38607
            die_area_um2=15676 core_area_um2=14613 cell_area_um2=5861
            wire_length_um=2.8425e+05 power_mw=37.577 period_ns=0.941
            setup_slack_ns=0.015308 hold_slack_ns=0.00499
            timed_endpoints=47248 exceptions=8 excepted_endpoints=0
   SIGNOFF PASS spc_parser: 31 passed; not applicable: frozen, antenna, levels

The figures equal those of runs r1 and m1 (``runs/signoff.csv``).

3 Top
=====

The top of b1 was built at e8dd27c with the four kept BIST request flops
(synthesis keeps ``g_bist_start[0..3].u_bist_start``), ``reg_rst_n`` without
its 941 ps bound (restored later, since the specification bounds every
asynchronous input by one main clock period and sign-off's early run failed
without it), clock leaves of at most 12 sinks within 30 um, and a 100 um
wire-length limit in the ECO's design repair. Its stage reports read
as follows (ps, slow corner, the flow's SDC, through the committed partition
views).

.. code-block:: text

   stage          setup WNS before / after repair   hold WNS   note
   6_place        -130.8 / +21.5                    +5.0       utilization 61.1% (sign-off count)
   7_cts          -178.3 / -77.8                    +5.0
   8_route        -164.6 / -74.7                    +2.1       overflow 0, router violations 0
   9_eco_setup    -39.4  / +20.2 (extracted)                   1,450 cells changed, 2,432 nets

The clock report after the tree (``reports/cts_clocks.txt``) gives, at SS,
register skew 73.0 ps at a mean insertion delay of 491.3 ps, the export's
port registers 10.8 ps, and the intake groups 12.0 to 17.3 ps.

The ECO's setup step found 823 long wires at the 100 um limit and added
1,407 buffers on 942 nets, and its incremental global route ended with
GRT-0115 (congestion). The hold step then added 470 hold buffers and
routed every signal net again from the guides. The detailed router had 33
violations after about 40 iterations and 23 after 51 (shorts on M2 to M6,
spacing on M2 and M4), at about 10 minutes an iteration. The run was
stopped there, since it was not converging and could not end inside the
session; ``9_eco_setup.odb`` is kept.

A repair probe on b1's routed top with the ECO's own options found 823 long
wires at 100 um, 509 at 125 um (1,086 buffers on 670 nets) and 358 at 150 um
(901 buffers on 533 nets, the limit of run m1, whose ECO routing converged).
Commit e25fbd9 sets 125 um, which by the square law of wire delay keeps
m1's worst segment (0.405 ns at 150 um) near 0.28 ns. Run b2 continues from
b1's routed top at that commit.

4 Run b2: the Top's ECO at 125 um
=================================

Run b2 is a copy of b1's build folder in a clone of main. Its top started
again from b1's routed database (``8_route.odb``), so every stage up to
routing is b1's, built at e8dd27c. The ECO's setup and hold steps ran at
e25fbd9 (the 125 um limit), and the fix-up, extraction and final timing at
1aacdc8 (the 941 ps bound on ``reg_rst_n`` restored, the second setup
repair with the capture mode's pins held). It is a continuation, not a
build of one commit. The partition's stamps of its ECO steps, which the
Makefile gained in 897c918 and whose fix-up stamp names a changed
``flow/eco_post.tcl``, were written into the copied folder with the old
dates, so that the partition was not rebuilt; its layout is b1's.

.. code-block:: text

   9_eco_setup   setup -39.4 ps routed, -11.4 ps repaired (flow SDC, extracted);
                 509 long wires, 1,086 buffers on 670 nets, 1,127 cells changed;
                 its incremental global route again ended with GRT-0115
   9_eco         470 hold buffers; detailed routing of every signal net
                 converged: 18,980, 1,919, 1,031, 39, 11, 10, 10, 0 violations
                 in 21 minutes; hold at FF -13.7 ps after it
   9_eco_post    setup with the functional pins held -895.8 ps on the ECO's
                 extraction, -823.3 ps after repair; the capture-mode pass
                 left -823.3 ps; 640 delay buffers, hold +2.2 ps; routing
                 0 violations
   final timing  setup -452.8 ps at SS in every mode but shift (-295.0 ps),
                 TNS -11,757 ps; hold +12.5 ps at SS and +2.2 ps at FF

The worst paths all run through wire buffers of the ECO in the strip east
of the partition column, between x 138 and 148 um and y 150 and 210 um,
where a congestion probe on b1's ECO found 211 of its overflowing global
routing cells. ``u_parser1/bist_fail[2]`` reaches
``u_bist_seq.u_status_sync.meta[19]`` through ``wire6081``, whose stage
reads 791.7 ps at SS and 719.4 ps at FF for 24.5 fF over about 57 um; its
extracted net holds 4.72 kOhm in 54 segments, one of them 1.26 kOhm. Its
route in ``final.def`` is a detour: from the driver at x 143 um it runs
east on M6 to x 180 um, over M2 and M3 to x 192 um, 40 um down on M3, and
30 um back west on M2 to the sink at x 148 um, about 200 um in all for a
57 um span, most of it on M2 and M3. The strip between the partitions and
the spine had no room for the direct path. ``rst_n`` to
``u_clk_reset_sync.meta`` reads -276.0 ps through ``wire2974`` in the same
strip.

The layout of b2 is not a release candidate. What it shows for the next
build: the 125 um limit lets the ECO's routing converge, and the strip east
of the partitions must be kept free of the ECO's wire buffers or widened.

5 Sign-off Items on Run b2
==========================

``signoff run signoff/spc_top.toml --only ir,clocks,electrical,slack,power``
on b2's final top (``--out build/signoff/spc_top``) gave the following. Its
first run lacked the partition's sign-off report in the build folder, so
the partitions drew no power (44.1 mW, and ir passed with nothing to
judge); ``--only power,ir`` was run again with the partition's report of
b1 in place (194.4 mW, each partition with the 37.58 mW of its own run).

.. code-block:: text

   clocks       55 of 56 items passed; the one failure is the pending row
                spc_top:clocks, under which nothing fails any more
   electrical   1 of 31; slew 95 pins over at SS, worst input48/A 2.199 ns
   slack        88 of 102; setup -452.8 ps at SS (u_parser1/bist_fail[2] to
                u_bist_seq.u_status_sync.meta[19]); hold +2.2 ps
   power        5 of 5, 194.39 mW
   ir           0 of 2; VDD 3.9159 % at u_parser0 (73.008, 450.717),
                VSS 3.791 % at u_parser3 (73.008, 61.533), limit 1.6 %

``make ir-spread ir-spread-bad ir-combined`` on the same top:

.. code-block:: text

   IR SPREAD VDD FAIL 1.829 % (at most 1.6): other instances 1.428 % at
       u_queue.u_macro (236.0810, 165.1680); partitions' straps 1.829 % at
       ir_tile_u_parser0_14 (36.4680, 502.0170); 1056 tiles for 150.31 mW
       of 194.39 mW
   IR SPREAD VSS PASS 1.556 % (at most 1.6): other instances 1.405 % at
       input348 (6.8850, 63.7200); partitions' straps 1.556 % at
       ir_tile_u_parser3_228 (15.5880, 15.6330)
   IR SPREAD VDD FAIL 3.916 % ... 0 tiles (the single node, the bad input)
   ir-spread-bad PASS: the single-node run fails
   ir_combined PASS 2.732 % (at most 3.0): 1.25 x (partition 0.356 % +
       top 1.829 %)

The single-node run of the stand-in gives sign-off's own figure (3.916%),
so both read the same inputs. With the partitions' current spread, the
worst VDD node lies on ``u_parser0``'s straps by the die's north edge, which
is about 37 um above the last row of VDD bumps (y 464.66 um).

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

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

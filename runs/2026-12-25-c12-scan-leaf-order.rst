..
   ===========================================================================
   2026-12-25-c12-scan-leaf-order.rst
   Run c12 of 2026-12-25: scan chains by clock leaf, clock ECO by measurement
   ===========================================================================

==============================================================
Run c12: Scan Chains by Clock Leaf and a Measured Clock ECO
==============================================================

1 Cause
=======

The partition's routed cell area on run c11 was 5,955 um², which put its
utilization at 57.3%, over the floorplan check's band of 55% to 57%. Of
that area, 191.6 um² were 2,628 hold buffers, and a trace of c11's final
partition from every scan input back through those buffers gave this
split:

.. code-block:: text

   shift path (Q to SI)          flops on one leaf   flops on two leaves
   with hold buffers             0                   1,438
   without                       1,695               2,346

Every shift path that took a hold buffer joined two clock leaves. The
chains are stitched by location after global placement, before the tree
exists, and the tree's clustering then split 3,815 of the 5,511 neighbour
pairs between leaves (the chain walk's count on c11's tree). Skew between
two leaves reaches 56 ps at FF on c12's worst such path, against a
clock-to-QN of about 36 ps.

2 Fix
=====

The clock tree stage now walks each partition chain again once the tree is
built (``flow/scan_reorder.tcl``, enabled by ``scan_reorder_leaves`` in the
partition's configuration). A chain keeps its flip-flops, its scan input
and its scan output. From the scan input's buffer it takes the nearest
flip-flop, and then the nearest flip-flop of the same leaf until that leaf
is used up, and never ends on a synchronizer's first stage. The stage
writes ``reports/scan_reorder.txt``:

.. code-block:: text

   chain  flops leaves joins before  joins after  wire before   wire after
   0        461     33          231           32       1711.9        997.4
   4        460     51          346           50       1583.3       1160.2
   11       460     30          254           29       1637.2       1019.2
   total (12 chains)            3,815        483      19052.2      13654.3

A chain now changes leaf only as often as it has leaves, less one, and its
wire is 28% shorter. The walk is a change to the flow, not to the RTL. The
chains keep their lengths, so the chain description, the scan flush and
the floorplan check's balance are unchanged in form. It was first run as a
partition build from c11's placed database (commit 03b1201, build folder
``spc-c12a``), whose views were committed at cdd2d78 for the top of c12.

3 Clock ECO by measurement
==========================

The clock stage estimates the partitions' clock branch from placement. On
c11's routed top every partition pin came 37 to 51 ps earlier than that
estimate, while the top's register mean moved by 1.4 ps, and the ECO's
fixed list of two pins had been fitted to w3's layout. The clock ECO now
measures the branch on the routed database (commit d37b638) and gives one
BUFx4 to each partition pin whose registers come at least 19 ps
(``eco_clock_threshold``, half the 37 ps of one stage) ahead of the top's
register mean at SS. Tried on c11's top before c12:

.. code-block:: text

   pin              early (ps)   stage        c11 top          with the new ECO
   u_parser0/clk    45.1         BUFx4        setup +18.7 ps   +20.5 ps at SS
   u_parser1/clk    26.8         BUFx4        hold  +7.2 ps    +8.5 ps at FF
   u_parser2/clk    25.3         BUFx4        flat hold +4.9   +5.0 ps at FF
   u_parser3/clk    44.1         BUFx4

With all four pins delayed, flat hold at FF moved off the partition outputs
into ``u_intake`` and now lies inside a partition (its own +5.0 ps).

4 Repeatability of the top's placement
======================================

Run c11's top differed from w3's from detailed placement on. Eleven runs of
the place stage from c11's global placement at 7 threads gave four
different placements (5, 3, 2 and 1 runs). Nine of those runs wrote the
database just before ``optimize_mirroring``, and all nine were
byte-identical, so the difference comes from the mirroring. Mirroring the
same database read from disk repeated in 3 runs of 3, and its result
differed from the in-session one in 9,658 DEF lines: the in-session run
breaks ties by the order of objects that the multithreaded repair left in
memory. The top now mirrors at the start of the clock tree stage
(``mirroring_stage``, commit fe01d09), and two clock tree runs from one
placed database gave byte-identical databases. The partition keeps its
mirroring in the place stage.

5 Build
=======

Run c12 is ``make -j2 gds final-timing final-views`` in a fresh clone of
cdd2d78 with ``build`` linked to an empty folder, the partition at 8
threads and the top at 7. Stage times (seconds, build log):

==========  =====  =====  =====  ======  ====  =====  ======  ======  ======
Level       synth  place  tree   route   mend  ECO    ECO     fix-up  clock
                                               setup                  ECO
==========  =====  =====  =====  ======  ====  =====  ======  ======  ======
partition   74     170    235    1,029   0     35     806     357
top         22     113    398    1,355   0     37     1,125   1,142   360
==========  =====  =====  =====  ======  ====  =====  ======  ======  ======

The partition's synthesis, floorplan, grid, scan, placement and clock tree
databases were byte-identical to those of the first partition build. Its
detailed routing was not: from the same clock tree database the first
iteration ended with 13,700 violations here and 13,699 there, and every
later database differs. Both routed clean. The c12 partition's views differ
from the first build's by up to 0.7 ps in their arcs and by 0.108 um in the
LEF's obstruction edge. They were committed at bc0714b, after c12's top had
been built against the first build's views. The first build ran beside
other jobs (more threads than cores), c12's beside the top and a sign-off
run of the first build, and c11 and w3, which repeated, beside the top only.
Whether the load is the cause was not tested.

6 Partition
===========

.. code-block:: text

                                    c11        c12
   cell area (um2, floorplan check) 5,955.2    5,835.9
   utilization (floorplan check)    57.3%      56.1%
   hold buffers (tree, route, ECO,  2,645      981
   fix-up)
   buffers of every kind            8,422      6,788
   setup at SS                      +15.3 ps   +16.6 ps
   hold at FF                       +5.0 ps    +3.8 ps

The worst hold path at FF is a shift path where a chain changes leaf
(``u_tokenizer.last`` to ``u_sdp.port[15]`` SI in lane 5, 56 ps of skew
between the leaves, one fix-up buffer), 1.2 ps below the fix-up's margin;
every other path has 5.0 ps or more.

7 First top and the macros check
================================

c12's top was built against the first partition build's views, the only
ones committed when it started. Through those views it read setup +20.6 ps
at SS and hold +4.4 ps at FF (``g_bank[1].u_bank.u_macro/wd_in[91]``, one
of three endpoints that the fix-up's setup guard kept), and flat timing
passed all 10 runs (setup +16.6 ps, hold +13.2 ps at SS and +3.8 ps at FF).
Its clock ECO gave ``u_parser0`` and ``u_parser3`` a stage (27.7 and 26.6
ps early) and not ``u_parser1`` and ``u_parser2`` (12.4 and 10.7 ps). The
top's sign-off run was stopped after this item:

.. code-block:: text

   FAIL  macros       14 of 15 items passed, 700 s
         fail lef/spc_parser: 12 differences from the LEF that the layout was
         made with: the obstructions on LVTN, the obstructions on LVTP, ...

The committed LEF (c12's) and the one in the top's database (the first
build's) differ in the obstruction edge of section 5. The top was therefore
built again from its floorplan against c12's views (run c13, commit
e3dd6fc, same build folder, synthesis reused). The first top's figures
above were not used further.

8 Top of run c13
================

Run c13 is ``make gds-spc_top final-timing-spc_top`` at commit e3dd6fc in
c12's build folder, the top at 7 threads. The changed views reran every top
stage from the floorplan on (synthesis was reused). Stage times (seconds):
place 131 (floorplan to detailed placement), tree 438, route 1,282, mend 0,
ECO setup 50, ECO 1,201, fix-up 1,171, clock ECO 384. Both routes ended with
no violation. The clock ECO gave ``u_parser0`` and ``u_parser3`` a BUFx4:

.. code-block:: text

   pin                    pin (ps)  view (ps)  mean (ps) early (ps)  stage
   u_parser0/clk             131.1      304.6      461.3       25.6  BUFx4
   u_parser1/clk             146.3      304.6      461.3       10.4  none
   u_parser2/clk             148.0      304.6      461.3        8.7  none
   u_parser3/clk             132.2      304.6      461.3       24.5  BUFx4

Final timing through the partition views, every mode:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +9.9 ps, hold +22.2 ps
   func, capture, bist, tap at FF:  setup +247.7 ps, hold +1.3 ps
   shift at SS and FF:              setup +65.5 and +389.3 ps, hold +22.2 and +1.3 ps

Worst setup: ``u_dialog_table.s6_sequence[2]`` to ``record_data[98]``
(+9.9 ps; c11 +20.5 ps on the same kind of path). Worst hold at FF:
``g_bank[1].u_bank.u_macro/wd_in[91]`` (+1.3 ps), one of five endpoints
(four ``wd_in`` bits and a ``we_in`` of the banks) that the fix-up's setup
guard kept from a delay buffer because their setup slack at SS was under
40 ps. The margins are thinner than c11's; they were not worked on further.

9 Flat timing
=============

``make flat-timing`` on the final netlists of c12's partition and c13's top:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +9.9 ps, hold +13.2 ps
   func, capture, bist, tap at FF:  setup +248.2 ps, hold +1.3 ps
   shift at SS and FF:              setup +65.5 and +389.3 ps, hold +22.1 and +1.3 ps
   FLAT TIMING PASS: 10 runs, setup met at the slow corner and hold at both

Flat timing and the top's run through the views agree at both corners.

10 Sign-off
===========

.. code-block:: text

   spc_parser (c12, --record)  SIGNOFF PASS, 30 passed
   spc_top (c13, --record)     SIGNOFF OPEN, 30 passed, open: ir

Partition: setup +16.6 ps, hold +3.8 ps, 37.55 mW, IR drop 0.366% (VSS),
cell area 5,741.8 um² (sign-off's count), clock-pin slew 40.4 ps at TT,
port register skew 40.3 ps at SS (c11 37.3 ps), coverage 97.0% and 97.3%,
mutants 30 of 30. Its ``rtl`` item took 1,778 s, beside the top's build.

Top: setup +9.9 ps, hold +1.3 ps, 194.07 mW, clock-pin slew 45.4 ps at
TT, port register skew 31.8 ps at SS, electrical 31 of 31, macros 15 of
15, coverage 93.7% and 93.5%, mutants 96.7% (the held-``wdata`` survivor)
and 100% in control. ``ir`` stays open under its ``tool:`` row: 3.686% on
VDD at ``u_parser2`` and 3.7727% on VSS at ``u_parser3``, the partitions'
single nodes (signoff 1.6d, tried again; ``--only power,ir,levels`` on
c11's top at the start of the session read 3.6884% and 3.7753%).

11 The project's own checks
===========================

.. code-block:: text

   make check-floorplan           PASS at both levels: partition 56.1%, SLVT 15.0%;
                                  top SLVT 8.8%, chains 611 to 612, channels 8.64 um
   make four-state                PASS at RTL and on the netlists
   make scan-shift                PASS at both levels (CHECK_STAGE=final)
   make view-compare              PASS: worst check -2.57 ps at TT (tolerance 3 ps)
   make view-compare-bad          PASS: both bad views reported
   make bist-netlist              PASS: all controllers done, no fail, IDCODE read
   make bist-netlist-bad          PASS: the planted stuck bit reads lane 3 of every partition failed
   make flat-timing               PASS (section 9)
   make ir-spread                 PASS: VDD 1.470%, VSS 1.566% (limit 1.6%)
   make ir-spread-bad             PASS: the single-node run fails at 3.686% on VDD
   make ir-combined               PASS: 2.416% = 1.25 x (0.366% + 1.566%)
   make chain-description         PASS: top 8 chains of 611 to 612, partition 12 of
                                  460 to 461, chain 7 under SCAN 532
   make ci (fresh clone of e3dd6fc) 17 passed, 0 failed

The own checks ran from a second clone sharing c12's build folder, as plain
commands or phony targets, while no make ran there. The hand-off, views and
flat timing targets were run with ``make -o`` on both levels' final files,
because the committed views had changed after the partition's build and
make would otherwise have rebuilt from the floorplan's stamp.

12 Not run
==========

``make tap-static`` was not run again: it runs on the RTL, which did not
change (it still fails on the bench's ``reset_tap`` test, an open item). The
top's routing and ECO stages were not run twice, so their repeatability is
not known. No release run (``--release``) was made on c12 and c13. The plan
picture ``runs/spc_top_plan.png`` is c13's final top.

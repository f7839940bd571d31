..
   ===========================================================================
   2026-12-23-spc_top-closure.rst
   Top rebuilt against the new partition
   ===========================================================================

================================
spc_top Rebuild Against r1 Views
================================

1 Runs
======

The top was built with ``make gds-spc_top final-timing-spc_top`` at 7
threads, from the partition views of run r1 (commit 513dd2f). Two keep-out
settings were built side by side, each equal to the grid halo so that no
row of cells lies beyond the straps. They are listed in the following table.

=====  ==================  ============  =========================  ==============================
Run    Keep-out and halo   Bank channel  Die (um)                   Result
=====  ==================  ============  =========================  ==============================
r1     1.0 um              8.208 um      260.928 x 514.080          routed, 0 overflow, 0 router
                                                                    violations; ECO running at the
                                                                    session's end
tB     2.0 um              9.504 um      262.224 x 514.080          stopped after 34 minutes in the
                                                                    incremental global route after
                                                                    hold repair
=====  ==================  ============  =========================  ==============================

Run tB repeated the earlier 2 um run, which stopped there with congestion
(GRT-0232) in the channel between the partition column and half A's banks.
The wider channel did not let it finish in time, so r1's setting is kept.

2 Figures of r1
===============

The stages that finished gave the following figures (flow SDC, in which
``test_mode`` is free and its paths are not timed by sign-off).

.. code-block:: text

                                     tree   repaired
   setup WNS (ps)                  -196.0      -71.1
   hold WNS (ps)                    -56.1        4.8
                                   global   repaired
   setup WNS (ps)                  -182.5      -95.3
   hold WNS (ps)                    -45.2       -3.9
   global route overflow                0
   router violations                    0
                                   routed   repaired
   setup WNS (ps)                   -68.6      -67.8    (ECO setup step)

The clock groups came out as follows at SS (``reports/cts_clocks.txt``).

.. code-block:: text

   clk  slow  export    514  506.6  512.9  517.3   10.7
   clk  slow  intake0   218  497.7  500.7  503.2    5.6
   clk  slow  intake2   218  500.5  508.6  559.0   58.6
   clk  slow  register 4655  436.8  497.1  568.2  131.4

3 ECO, Fix-up and Final Database
================================

The build was finished in the project's home folder (run m1): r1's top
build was copied there, the stamps compare content, so only the ECO and the
stages after it ran, at 7 threads.

Run r1's own ECO round stopped in its detailed route on DRT-1231 (no access
point on ``u_intake.port_fields[651]`` SE), after its hold step had put
1,392 buffers at ``u_intake``. The hold miss that they repair is real: with
the routed SPEF, ``u_parser3/desc_data[231]`` to
``u_intake.port_fields[854]`` reads -20.2 ps at FF, the capture clock at
316.4 ps against a partition pin at 78.3 ps and a 210.1 ps output arc. The
top's ECO now routes every signal net again, as the partition's does
(commit c80f416).

The fix-up stage then stopped twice in its setup repair on RSZ-0074, a tree
built from a global route of ``partition_bist_start`` that reached 1 of its
3 pins: once with buffering and once with buffer removal left. A third
session with a fresh global route and the net set dont_touch stopped the
same way. The top's fix-up now sizes, swaps Vt and pins and clones only
(``eco_post_setup_args``), and routes every signal net again, since its
incremental route stopped on DRT-1231 too (commits f46001e and ceb4c1c).

.. code-block:: text

   ECO (reports/eco.txt)           setup step        eco
   hold WNS at FF (ps)                  -40.6       -5.2
   cells changed                         1631
   nets routed again                     3042
   router violations                        0

   fix-up (reports/eco_post.txt)          eco   repaired     fix-up
   setup WNS, test pins held (ps)       -27.5      -27.5
   hold WNS (ps)                         -5.5                   2.8
   delay buffers                           25
   router violations                        0

The final database's timing by mode (``reports/timing_final.txt``, views of
the partition, both corners) is as follows.

.. code-block:: text

   mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps
   bist     slow        -28.3       -156.9        6.6          0.0
   bist     fast        233.7          0.0        2.8          0.0
   func     slow        -25.8        -89.0        6.6          0.0
   func     fast        233.7          0.0        2.8          0.0
   shift    slow        -28.3        -67.9        6.6          0.0
   tap      slow        -28.3       -156.9        6.6          0.0

The worst setup path is the BIST start. Synthesis merged
``partition_bist_start`` with ``u_bist_seq.start_delayed``, so one flip-flop
drives the bank and queue controllers and all four partitions over about
300 um of the spine: 345 ps from its clock to ``u_parser0/bist_start`` at SS
through a BUFx24 and three BUFx12f, against a 236 ps setup arc of the view.
The remedy is one register for each partition, kept apart in synthesis and
placed beside it, or a repair that can buffer this net.

The clock groups of the final database at SS (``reports/final_clocks.txt``)
are as follows.

.. code-block:: text

   clock  corner  sinks     count  min_ps  mean_ps  max_ps  skew_ps
   clk    slow    export      514   515.0    523.0   528.9     13.9
   clk    slow    intake0     218   477.0    480.5   483.2      6.2
   clk    slow    intake1     218   498.4    503.0   546.0     47.6
   clk    slow    intake2     218   526.5    536.9   592.2     65.7
   clk    slow    intake3     218   507.6    511.8   517.6     10.0
   clk    slow    register   4655   446.1    509.1   599.1    153.0
   reg_clk slow   register     84   502.3    532.3   566.3     64.0
   tck    slow    register    145   458.6    481.2   519.5     60.8

The final top holds 233,421 cells, 12,051 of them buffers and 13,328 taps,
with 68.1% LVT, 27.9% RVT and 3.9% SLVT cells, and 5,220.5 um2 of cell
area (``reports/final_cells.txt`` and ``reports/final.txt``).

4 Flat Timing
=============

``make flat-timing`` timed both final netlists flat, the partition's SPEF
under each of its four instances, in every mode and at both corners. The
verdict is FAIL.

.. code-block:: text

   flat func slow    setup_wns_ps -54.1 setup_tns_ps -181.1 hold_wns_ps -4.2 hold_tns_ps -4.2
   flat func fast    setup_wns_ps 248.3 setup_tns_ps    0.0 hold_wns_ps -1.5 hold_tns_ps -2.6
   flat bist slow    setup_wns_ps -54.1 setup_tns_ps -248.9 hold_wns_ps -4.2 hold_tns_ps -4.2
   flat shift slow   setup_wns_ps -28.3 setup_tns_ps  -67.9 hold_wns_ps -4.2 hold_tns_ps -4.2

The worst setup paths run from ``u_bist_seq.start_delayed`` into the
partitions' BIST controllers (``u_parser0/u_mbist.fail[5]``, -54.1 ps), and
from ``u_reg_relay.csr_wdata[1]`` to ``u_parser3/u_regs.request_data[1]``
(-22.4 ps). Through the views the first reads -25.8 ps, so the view's setup
arc at ``bist_start`` is 28 ps shorter than the flat path: the view
comparison checks the views against the partition alone, with its own input
transitions, and does not see it.

The boundary hold of the earlier delivered top (-85.3 ps at FF, -123.1 ps at
SS) is down to -1.5 ps at FF and -4.2 ps at SS, on
``u_parser0/u_merger.desc_data[50]`` to ``u_intake.port_fields[50]``.

5 Plan Picture
==============

``make plan-picture-spc_top`` drew ``runs/spc_top_plan.png`` from the final
database: the four partitions, the five SRAM macros with their instance
names, the channel straps on M6 and M7, and the standard cells coloured by
unit.

6 Sign-off
==========

The whole run ``signoff run signoff/spc_top.toml --record`` was made on the
final database of m1 at commit 1bdf320 (the hand-off SDCs were not yet
committed). It ended as follows.

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed   (views/spc_top.*.sdc not yet committed)
   OPEN  electrical   16 of 31 items passed (14 pins over 0.32 ns at SS, worst wire7281/A 0.405 ns)
   OPEN  slack        97 of 102 items passed
                      func SS -25.8 ps, u_bist_seq.start_delayed to u_parser0/bist_start, 33 endpoints
                      shift, capture, bist, tap SS -28.3 ps, reg_rst_n to u_reg_relay.reg_rdata[14]
   FAIL  crossings    19 of 20 items passed (only the stale pending row spc_top:crossings)
   FAIL  gatesim      20 of 22 items passed (bist_fault, stuck-fault sites not matched)
   OPEN  clocks       50 of 55 items passed (clock-pin slew 77.4 ps at TT on 11 pins of
                      u_intake.central_fields)
   OPEN  ir           0 of 2 items passed   (3.92% on VDD, 3.79% on VSS)
   PASS  drc, lvs, routing, equiv, rtl, bench, coverage, mutants, power, sdc,
         constrained, exceptions, corners, parasitics, grid, macros, placement,
         structure, size, design, lock, levels, goals, faults
   figures: die_area_um2=1.3414e+05 power_mw=193.14 setup_slack_ns=-0.028264
            hold_slack_ns=0.002821 timed_endpoints=59125
   SIGNOFF FAIL spc_top (not signed off): 24 passed; failed: gatesim, crossings,
            rebuilt; open: ir, slack, clocks, electrical

Hold passes at both corners in every mode (+2.8 ps), and the export port
registers' skew passes (13.9 ps at SS). The gatesim failure was in the SRAM
models: the sign-off netlist simulation names every flattened instance with
a ``u_`` prefix (``u_g_bank[2]``, ``u_u_parser1``), so no stuck-fault site
matched. With the models fixed (commit 763eb06), ``signoff run --only
bench,gatesim`` passed 16 of 16 and 22 of 22 at the top and 16 of 16 at the
partition. The crossings and rebuilt checks were run again with
``--only crossings,rebuilt`` after the pending row was removed and the views
committed (commit 622d77d, ``--out build/signoff/top_fix``): both passed,
crossings 19 of 19 and rebuilt 6 of 6. The whole run was not repeated.

7 Static IR Drop
================

``make drop-picture`` draws ``runs/spc_top_drop.png`` from the node voltages
of the sign-off run: tiles of 4 um coloured by the worst drop of their
standard-cell nodes, VDD on the left and VSS on the right, at workload
power (193.1 mW) with the bumps of ``power.sources``.

.. image:: spc_top_drop.png

Sign-off reads each partition as one node at its centre, which carries the
partition's whole current. Those four nodes are the worst, 3.55% to 3.92% on
VDD and 3.64% to 3.79% on VSS. Among the standard cells the worst is 1.81% on
VDD and 1.68% on VSS, in the middle of the three channels between the
partitions, at the x of the partitions' centre. Both strips between the
partition column and the banks read 0.5% to 1.6%. The 29.6% of the earlier
delivered top is gone: every row now lies under the straps. The limit is
1.6%, so the item stays open; the combined drop is 5.34% against 3%
(``make ir-combined``).


8 Project Checks on the Final Netlists
======================================

Run on the final netlists of m1 (partition of r1), each from ``make``:

.. code-block:: text

   four-state-netlist   FOUR-STATE PASS: netlist (all four partitions traced)
   scan-shift           SCAN SHIFT PASS: spc_parser; SCAN SHIFT PASS: spc_top
   chain-description    8 top chains of 610 to 611 flops, 48 through 4 partitions
                        of 460 to 461; chain 7 under SCAN has 531; PASS
   bist-netlist         BIST NETLIST PASS: all controllers done, no fail, IDCODE read
   bist-netlist-bad     BIST_STATUS shows lane 3 of every partition failed; verdict FAIL
   check-floorplan      spc_top PASS (channels 8.64 um, SLVT 8.9%, 8 chains);
                        spc_parser FAIL on utilization 57.3% only
   flat-timing          FAIL (section 4)
   ir-combined          FAIL 5.34% (section 7)

9 Not Checked
=============

The whole sign-off run of the top was not repeated after the fixes of
gatesim, crossings and rebuilt; each was run alone with ``--only``. No
build of one commit from an empty folder covers both levels: the top's ECO
and fix-up ran at later commits than its routing. The drop map's tiles show
standard-cell nodes only.

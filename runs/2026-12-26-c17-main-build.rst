..
   ===========================================================================
   2026-12-26-c17-main-build.rst
   Run c17: the partition that main builds signed off, and the top built
   against its views
   ===========================================================================

===========================================================================
Run c17: The Partition That Main Builds Signed Off, and the Top Against It
===========================================================================

1 Cause
=======

Since e57a715 the routed stages start at one thread and give only
``detailed_route`` the level's 7 threads (record c16, section 4). Two
partition builds at e57a715 (c16s1 and c16s2) were byte-identical, but
their views were not committed, so a build of main gave a partition
whose ``rebuilt`` items failed against the committed views of c15a, and
no top had been built under the new thread scheme. c17 closes that gap:
c16s1 is signed off and its views committed, and the top is built from
its floorplan against them, twice, to see whether the top repeats under
the new scheme. A third top (c17m) tries a wider hold margin in the
fix-up, from the same ECO database. Release 1.4 is made on c16s1 and
c17 (section 8).

The sign-off command's closing notes were corrected after its version
1.2: a partition's timing views are to be written one corner a session,
and from an SDC without ``set_driving_cell``. Section 7 says what the
flow does.

2 The Partition c16s1 Signed Off
================================

c16s1 is the partition that main builds since e57a715 (record c16,
section 4): ``make gds-spc_parser final-timing-spc_parser final-views``
at main found every stage up to date in c16s1's folder. Its hand-off SDCs
were written (``make handoff-sdc-spc_parser``), and its abstract, the
Liberty views at SS, TT and FF and the four partition SDCs were committed
to ``views/`` (aa79eb0).

``signoff run signoff/spc_parser.toml --record -j 2`` at aa79eb0 (signoff
1.6d) ended in SIGNOFF PASS with 30 checks passed (``frozen``,
``antenna``, ``levels`` and ``record`` not applicable), in 80 minutes:

.. code-block:: text

   setup at SS (func)                  +22.0 ps   g_lane[3] tokenizer data[2] to u_method alive[4]
   hold at FF (func, capture, shift)    +3.0 ps   g_lane[5] tokenizer last to u_sdp port[15] SI
   hold at SS                           +9.6 ps   u_merger desc_data[30] to g_lane[2] result[27] SI
   output hold at FF                   +30.2 ps   desc_data[98]
   port register skew at SS            39.8 ps    limit 47.05 ps, 0 of 493 over
   clock-pin slew at TT                40.9 ps    limit 60 ps
   static IR drop                       0.333% VDD, 0.365% VSS (limit 0.8%)
   power                               37.549 mW
   cell area (sign-off)                5,741.1 um2
   die area                            15,676 um2 (goal 15,700)
   synthesized cells                   38,607

The project's own checks on c16s1, run in c17:

.. code-block:: text

   make view-compare (one sta session a corner)
     slow      outputs 310 late -0.00 ps, early +31.27 ps (not judged), checks 1,602 -2.32 ps, tree +0.00 ps
     typical   outputs 310 late +0.00 ps, early +21.36 ps (not judged), checks 1,602 -2.57 ps, tree +0.00 ps
     fast      outputs 310 late +0.00 ps, early +15.62 ps (not judged), checks 1,602 -2.48 ps, tree +0.00 ps
     all three VIEW COMPARE PASS, tolerance 3.0 ps
   scripts/check_floorplan.tcl on the final partition
     utilization 56.1% (5,835 um2 over 14,613 - 4,213 um2), band 55% to 57%: PASS
     SLVT 15.0%, 12 chains of 460 to 461 flops, pin sides, keep-outs, layers: PASS

The ``early`` column is how much later the view's one clock-to-output
arc is than the fastest flat path to each output (7.3 to 15.6 ps at FF,
by interface in the check's log). Hold at the top through the views is
therefore optimistic by up to that much, which is why flat timing of the
final netlists (section 5) judges hold across the boundary.

3 The Top Built Twice Against c16s1's Views
===========================================

The top was built from an empty top folder at aa79eb0 (main's flow since
e57a715, the top's fix-up settings in a section of their own, no value
changed), twice and side by side: c17 in main's build folder, beside
c16s1's partition, and c17r in a fresh clone with an empty folder into
which c16s1's partition folder was copied, so that the top's GDS merge
found it. Both ran ``make gds-spc_top final-timing-spc_top`` at the
Makefile's 7 threads, the routed stages at one thread with the router at
7. Stage times (seconds):

.. code-block:: text

          synth  place*  tree  route  ECO setup  ECO    fix-up  clock ECO  finish
   c17    34     189     603   2,540  59         1,601  2,296   612        95
   c17r   34     212     595   2,550  67         1,583  2,301   626        84
   c15    26     134     464   1,389  47         1,250  1,377   463        68

   * floorplan, grid, scan swap, global and detailed placement

The routed stages took about 43 minutes more than c15's at 7 threads
throughout; the route stage alone 19 minutes more, mostly pin access at
one thread. The databases (first 12 digits of their SHA-256):

.. code-block:: text

   database          c17            c17r
   1_synth.v         6c36835767f9   6c36835767f9
   6_place.odb       a4db53da1854   a4db53da1854
   7_cts.odb         7d78b9ff183a   7d78b9ff183a
   8_route.odb       09ae4766429c   09ae4766429c
   9_eco_setup.odb   c82b87a1b48f   c82b87a1b48f
   9_eco.odb         353430a256ae   353430a256ae
   9_eco_post.odb    381fd9da0d95   381fd9da0d95
   9_eco_clock.odb   8c8fa7026219   8c8fa7026219
   final.odb         50cf18607ec9   50cf18607ec9
   final.v           4320953a628d   4320953a628d
   final.def         56cd41bd9fa8   56cd41bd9fa8

``final.spef`` differs only in its ``*DATE`` line. The two GDS files have
the same size and differ in 420 bytes, in pairs 12 bytes apart, which is
where a GDS structure record holds its creation and modification times.
The top repeats under the new thread scheme, as the partition did in
c16s1 and c16s2.

Figures of c17 from the flow's reports:

.. code-block:: text

   stage                 setup WNS (ps)        hold WNS (ps)
   tree, repaired        -18.1 (c15 -57.0)     +5.0
   route, global         -62.2                 -17.8
   route, repaired       -22.9                 +4.0
   ECO setup step        -31.8 to +21.4        --
   ECO                   --                    -35.9 to +2.5 at FF
   fix-up                +20.2 (test pins held) +4.5 to +5.9
   clock ECO             --                    +5.9; BUFx4 stages on u_parser0/clk and u_parser3/clk

The router ended with no violation in every routed stage, and global
route with no overflow. The fix-up gave 251 delay buffers (c15: 229) and
kept 2 endpoints from one by the setup guard. Clock insertion at SS:
``clk`` register sinks 425.0 to 500.7 ps (mean 461.0), the four intake
groups within 5.2 to 11.5 ps each, the export's 514 port registers within
20.5 ps. ``runs/spc_top_plan.png`` is now c17's final top (``make
plan-picture-spc_top``).

4 A Wider Hold Margin in the Fix-up, Tried and Not Taken
========================================================

c15's worst hold (+2.7 ps at FF) had stood at +10.5 ps on the ECO's
extraction, above the fix-up's 10 ps margin, and lost 7.8 ps when the
fix-up routed every net again (record c16, section 6). On c15's ECO
database, read with both corners loaded as the fix-up reads it, 227
endpoints lay below 10 ps at FF, 794 below 15 ps and 2,127 below 20 ps;
on its fix-up database, 45, 609 and 1,938.

c17m took c17's folder after the ECO and ran the top's stages from the
fix-up on at 77e2d4a, branch ``fixup-margin``, with ``eco_post_margin``
at 15 ps. Its final timing against c17's, through the views:

.. code-block:: text

                                   c17 (10 ps)   c17m (15 ps)
   delay buffers of the fix-up     251           830
   nets routed again               527           1,685
   setup at SS (func)              +20.6 ps      +8.0 ps
   hold at FF (func)               +7.9 ps       +11.1 ps
   hold at FF (shift)              +6.0 ps       +4.7 ps
   hold at SS                      +27.2 ps      +28.2 ps

c17m's setup fell by 12.6 ps and its shift hold by 1.3 ps. Its worst
setup path is c17's worst too (``u_dialog_table.s6_key[28]`` to
``g_bank[3].u_bank.u_macro/we_in``, 27 levels). Flat hold at FF would not
move either way, since its worst is inside the partition (+3.0 ps,
section 5). c17 keeps +7.9 ps of hold at FF in the top's own paths and
more setup, so the margin stays at 10 ps, and the branch stays unmerged.

5 Top Sign-off and the Project's Checks
=======================================

The top's hand-off SDCs were written on c17 (``make handoff-sdc-spc_top``,
each read again in a fresh session), and ``make handoff views-commit``
copied them and the chain description to ``views/`` (a713459). The
top's whole sign-off run, ``signoff run signoff/spc_top.toml --record -j
6`` at a713459 (signoff 1.6d, 49 minutes), ended in SIGNOFF OPEN with 30
checks passed (``frozen``, ``antenna`` and ``record`` not applicable). The
one open item is the IR ``tool:`` row (section 6). Its figures:

.. code-block:: text

   setup at SS (func)                  +20.6 ps   u_dialog_table.s6_key[28] to g_bank[3].u_bank.u_macro/we_in
   hold at FF (shift)                   +6.0 ps   u_reg_relay.read_data[4] to reg_rdata[4]
   hold at FF (func)                    +7.9 ps   u_top_regs.csr_rdata[2] to u_reg_relay.read_data[1] SI
   hold at SS (func)                   +27.2 ps   u_intake.port_fields[5] to g_partition_reset[1] SI
   port register skew at SS (clk)      28.7 ps    limit 47.05 ps, 0 of 515 over
   clock-pin slew at TT                45.4 ps    limit 60 ps
   power                               194.04 mW
   cells (sign-off count)              22,361, buffers and ties aside
   coverage                            93.7% of lines, 93.5% of branches
   mutants                             29 of 30 (the held-wdata survivor), control 20 of 20

The project's own checks on c17's final netlists (``CHECK_STAGE=final``):

.. code-block:: text

   make flat-timing       PASS  10 runs: setup +20.6 ps at SS; hold +12.3 ps at SS, +3.0 ps at FF
   make check-floorplan   PASS  partition 56.1%, SLVT 15.0% and 9.2%, chains 460 to 461 and 611 to 612,
                                top channels 8.64 um
   make scan-shift        PASS  both levels
   make four-state        PASS  RTL and netlists
   make bist-netlist      PASS  every controller done, no fail, IDCODE read
   make bist-netlist-bad  PASS  lane 3 of every partition reported failed, verdict FAIL
   make ir-spread         PASS  VDD 1.469%, VSS 1.566% (limit 1.6%)
   make ir-spread-bad     PASS  the single-node run fails at 3.686%
   make ir-combined       PASS  2.414% = 1.25 x (0.365% + 1.566%)
   make view-compare      PASS  section 2
   make tap-static        FAIL  reset_tap test, as listed (tap-static-bad fails its copies)

Flat hold at FF is the partition's own worst path
(``u_parser0/g_lane[5].u_lane.u_tokenizer.last`` to ``u_sdp.port[15]``
SI, +3.0 ps, as in the partition alone). Flat setup at SS equals the
top's own worst path through the views (+20.6 ps).

6 IR Drop, Tried Again
======================

The closing notes of the sign-off command asked for every ``tool:`` row to
be tried again. c17's whole run read 3.6857% on VDD at ``u_parser2`` and
3.7724% on VSS at ``u_parser3``, the partitions' single nodes, the same
figures as c15 to the fourth digit. The row stands, with c17's figures.
The drop map of c17 (``make drop-picture``), with the worst standard-cell
tile at 1.91% on VDD and 1.67% on VSS, the rest of the figure being the
four partition nodes at 3.60% to 3.77%:

.. image:: spc_top_c17_drop.png
   :width: 600

The three channels and both strips are drawn. The only cell tiles above
the top's 1.6% (1.6% to 2.4%, orange) lie in the three channels where the
partitions' centre lines cross them (x about 73 um), next to the points
at which sign-off joins each partition's single node to the grid. The
rest of the cells stay under 1.6%.

7 Partition Views and the Corrected Closing Notes
=================================================

The corrected notes say that a partition's timing views are to be written
in one session a corner, since with several corners loaded the fast view
got the slow clock-to-output, and from an SDC without
``set_driving_cell``, since ``write_timing_model`` counts the clock port's
driving cell into every arc. ``flow/views_final.tcl`` and
``make/backend.mk`` were read for both:

- each of SS, TT and FF is written by its own OpenROAD session
  (``final_views_slow``, ``final_views_typical``, ``final_views_fast``),
  which loads that corner's libraries alone;
- ``set_driving_cell`` is replaced by an empty procedure while the SDC is
  read, with the reason in a comment.

``make view-compare`` compares each view with the routed partition in an
sta session of that corner alone (section 2): the late output arcs agree
within 0.01 ps and the checks within 2.57 ps at every corner. No change
was needed. The early side of the one output arc stays a known weakness
(README).

8 Release 1.4
=============

Both release runs (``--release``, each with its own ``--out``) were made
in main's checkout at a0eef1c, on c16s1 and c17:

.. code-block:: text

   spc_parser   SIGNOFF PASS, 31 passed (frozen, antenna, levels not applicable), 43 min at -j 4
   spc_top      SIGNOFF FAIL, 31 passed, failed: ir (the release bars fail an open item), 65 min at -j 6

The top's one failure is the ``ir`` item under its ``tool:`` row, at the
figures of section 6; its other figures equal c17's whole run. Release
1.4 (tag ``v1.4`` at a0eef1c) goes out with the IR row and ``tap_static``
listed, as releases 1.2 and 1.3 did. Unlike release 1.3, its layouts are
the ones that a build of main gives.

9 Not Done
==========

The top's IR ``tool:`` row stays open, so the top is not signed off, and
``tap_static`` stays a listed miss. The thread scheme's repeat rests on
two builds at each level. The fix-up's second round after its route was
not tried; the wider margin (section 4) was not taken.

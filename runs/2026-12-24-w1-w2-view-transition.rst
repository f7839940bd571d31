..
   ===========================================================================
   2026-12-24-w1-w2-view-transition.rst
   Runs w1 and w2 of 2026-12-24: slew mend, input transition of the views
   ===========================================================================

==============================================================
Runs w1 and w2: Slew Mend and the Views' Input Transition
==============================================================

1 Builds
========

The machine was new, with no build folder. Run w1 built both levels from
empty folders in a fresh checkout: the partition at 8 threads and the top at
7 threads side by side against the committed views. Both were started at
f7bde98; the ECO fix-up (``flow/eco_post.tcl``) and the top's configuration
were changed before either level reached that stage, and the stamps hash
content, so w1 is the build of commit 250a294. Run w2 is the top alone,
built from an empty folder at commit cb779c2 (7 threads), against the views
of section 4, with w1's partition build copied in place.

Stage times (seconds, build logs):

==========  ======  ======  =====  ======  ======  =====  ======  =======  ======
Run         synth   place   tree   route   ECO     ECO    fix-up  finish   total
                                           setup                           (min)
==========  ======  ======  =====  ======  ======  =====  ======  =======  ======
w1 part.    96      172     305    1,378   42      985    466     59       about 58
w1 top      29      46      569    1,639   50      1,298  1,214   71       about 82
==========  ======  ======  =====  ======  ======  =====  ======  =======  ======

The partition's rebuilt LEF and Liberty of w1 are byte-identical to those
of run p3 (14d30ca), and its final timing is p3's: setup +15.3 ps at SS,
hold +5.0 ps at FF. The top's route stage of w1 reads as v3's (global
-43.7 ps, repaired -25.4 ps, hold +4.8 ps, no overflow, no router
violation).

2 Slew mend in the ECO fix-up (w1)
==================================

Run v3 ended with one pin over the sign-off slew limit of 0.32 ns at SS
(``u_reg_relay.csr_req[2]$_SDFF_PN0_/D``, 0.3277 ns). The fix-up now reads
the slews of the ECO's extraction with a target of 290 ps (the top's
``eco_post_slew_target``), and puts one buffer half way between each
over-target net's driver and its loads over the target. Design repair is not
called there, since with buffering on that database it once stopped on
RSZ-0074. In w1 it found 54 pins over 290 ps, placed 30 buffers and left 19
pins, all top-level ports, as they are (``reports/eco_post.txt``,
``logs/9_eco_post.log``).

===========================  ========  =========  ========
Figure (ps), w1 top          ECO       repaired   fix-up
===========================  ========  =========  ========
setup, test pins held        +13.5     +22.2
hold at FF                   -22.9                +4.0
===========================  ========  =========  ========

``make final-timing-spc_top`` on w1: setup +19.9 ps at SS and hold +4.0 ps
at FF in func, capture, bist and tap; shift +58.9 ps and +4.0 ps.

3 Flat timing of w1, and why the views missed it
================================================

Flat timing of w1's route stage (both levels' routed netlists with their
route-stage parasitics, ``scripts/flat_timing.tcl``, func at SS) read
-44.9 ps on ``u_reg_relay.csr_wdata[17]`` to
``u_parser3/u_regs.request_data[17]``, where the top's own timing through the
view read +67.4 ps on the same path. The path reached the partition pin at
368.6 ps of slew. The partition's input buffer (``u_parser3/input32``) and
its wire then took 370.1 ps from the top's last buffer to the register,
against 274 ps implied by the view: the view gives each input check one
value (``rise_constraint(scalar)``), taken at the 0 ps input transition with
which the views were written.

On w1's final netlists, ``make flat-timing`` (before the fix of section 5)
read:

.. code-block:: text

   func, capture, bist, tap at SS:  setup -25.3 ps, hold -12.9 ps
   func, capture, bist, tap at FF:  setup +267.1 ps, hold -5.7 ps
   shift at SS and FF:              setup +58.9 and +387.4 ps, hold +14.1 and +4.2 ps

The setup misses run from ``reset_held_n$_DFF_P_`` through ``u_parser0/rst_n``
(and ``u_parser3/rst_n``) to ``u_mbist.fail[5]`` and its neighbours inside
the partition (five endpoints, worst -25.3 ps): the top's wire reaches the
partition's input buffer ``wire5150`` with a slow edge, and that buffer takes
140.3 ps. The hold misses were an artifact of the flat run (section 5).

4 Views with a check table over the input transition (cb779c2)
==============================================================

``flow/views_final.tcl`` now writes each corner's model twice in its own
session, at 0 ps and at 80 ps of input transition on every data input
(``view_input_slew`` in the partition's configuration), and merges them into
one Liberty file: each setup and hold check becomes a table over the
constrained pin's transition with the points 0 and 80 ps, and each data
input gets ``max_transition : 80``, so that the top's repair keeps every
partition input within the table. Every other line of the two models must
be equal, or the step stops. On ``csr_wdata[17]`` at SS the setup value
goes from -55.2 ps at 0 ps to -42.7 ps at 80 ps, and hold from 85.1 to
72.5 ps.

``make view-compare`` now times every check at 0 ps, 40 ps and 80 ps on the
routed partition. On the new views: 1,602 checks, worst +2.23 ps at SS,
-2.51 ps at TT and +2.37 ps at FF (the table's straight line against the
partition's curve at 40 ps), within its 3 ps; clock to output and clock
insertion within 0.01 ps. ``make view-compare-bad`` fails, as it should, on
the slow view at the fast corner, on a view written with ideal clocks, and
on a view of one value per check (+18.55 ps at FF).

5 Flat timing's port reference
==============================

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off installation's SDC helper). At the top
the partitions are blocks and their registers are not counted; in the flat
run they were, which moved the reference of every port. The flat run now
leaves the partitions' registers out of that list while the SDC is read.
On w1's final netlists (the flat script of commit 6f1e5c2, run by hand on
w1's build):

.. code-block:: text

   func, capture, bist, tap at SS:  setup -25.3 ps, hold +7.3 ps
   func, capture, bist, tap at FF:  setup +232.1 ps, hold +4.2 ps
   shift at SS and FF:         setup +58.9 and +387.4 ps, hold +14.1 and +4.2 ps

The setup miss of section 3 remains on w1, which used the views of one
value per check.

6 Run w2
========

The top of w2 read, at the ECO's setup step, one endpoint below zero:
``u_parser0/rst_n`` at -28.8 ps (pin slew 23.8 ps, the view's setup check of
169.7 ps), the path that flat timing found on w1; every other endpoint was at
+1.8 ps or better. The ECO's hold step ended at -7.4 ps at FF with no router
violation.

``make final-timing-spc_top`` on w2 (top through the new views): setup
-14.5 ps at SS in func, capture, bist and tap, on ``u_parser0/rst_n`` alone
(TNS -14.5 ps), shift +56.8 ps; hold +17.6 ps at SS and +4.2 ps at FF in
every mode. The fix-up's setup repair, which may only size cells (its
buffering once stopped on RSZ-0074), left it at -17.4 ps with the test pins
held; its slew mend found 26 pins over 290 ps and buffered one net (25
ports left). The fix-up routed with 0 violations.

7 Flat timing of w2, and the views' missing derates
===================================================

``make flat-timing`` on w2's final netlists (both levels, flat script of
section 5):

.. code-block:: text

   func, capture, bist, tap at SS:  setup -40.4 ps (TNS -95.9 ps), hold +7.3 ps
   func, capture, bist, tap at FF:  setup +226.1 ps, hold +1.3 ps
   shift at SS and FF:              setup +56.8 and +383.5 ps, hold +17.6 and +1.3 ps

Hold now passes flat at both corners. The setup misses are the path of
section 6 and its neighbours: ``reset_held_n$_DFF_P_`` through
``u_parser0/rst_n`` to ``u_mbist.fail[5]`` (-40.4 ps), ``fail[1]`` and
``fail[2]`` (-26.0 and -25.7 ps), ``s3_axis_tvalid`` to
``u_parser3/u_writer.lane_held`` (-2.2 ps) and ``u_parser3``'s ``fail[5]``
(-1.7 ps).

The remaining difference between the top's run through the views (-14.5 ps)
and flat (-40.4 ps) is the partition's on-chip variation derate
(``set_timing_derate -early 0.95 -late 1.05`` of the partition's
constraints), which ``write_timing_model`` sets aside. The same flat run
with the derates of the partitions' 173,684 leaf cells set to 1.0 (a one-off
copy of the flat script, func at SS) read setup -14.7 ps and hold +17.6 ps,
equal to the top's run through the views within 0.2 ps. The views therefore
agree with the partition's netlist at every input transition, and miss only
the derate inside the partition: about 5% of the partition's internal data
path plus 5% of its internal clock latency, 26 ps on this path.
``make view-compare`` does not see it, since it removes the derates as the
writer does.

8 Sign-off
==========

8.1 Partition
-------------

``signoff run signoff/spc_parser.toml --record`` on w1 (at 250a294) and on
w2's partition folder (the same layout, with the views of cb779c2) both
ended in SIGNOFF PASS, 30 passed (frozen, antenna, levels and record not
applicable), with the figures of p3: setup +15.3 ps, hold +5.0 ps, 37.58 mW,
die 15,676 um². The first try of the w2 run was stopped, since a compile of
its ``mutants`` check had been killed by hand among other jobs (section 9);
the run above is the second.

``signoff run signoff/spc_parser.toml --release`` (own ``--out``) on the same
folder, started at commit 1760271, ended in SIGNOFF PASS: 31 passed (frozen,
antenna and levels not applicable), the record's 16 figures within their
bounds. The partition is released at the views of cb779c2.

8.2 Top, run w2
---------------

``signoff run signoff/spc_top.toml --record`` on w2's final top, with the
partition's w2 run in ``build/signoff/spc_parser``, after ``make handoff
chain-description views-commit``:

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, design, equiv, grid,
         parasitics, corners, bench, crossings, coverage, power (194.19 mW),
         lvs, macros, gatesim, clocks (55 of 55), constrained, exceptions,
         sdc, routing, mutants, rtl, drc, levels, goals, faults
   FAIL  slack        98 of 102: setup -14.506 ps at SS in func, capture,
                      bist and tap, reset_held_n$_DFF_P_/QN to u_parser0/rst_n,
                      1 of 11,506 endpoints; hold +4.233 ps
   FAIL  electrical   31 of 32: every pin within its limit; the one failure is
                      the stale pending row of v3 ("nothing fails under the
                      pending row spc_top:electrical: remove the row")
   OPEN  ir           drop/VDD 3.6889 % at u_parser2, drop/VSS 3.7753 % at
                      u_parser3 (the partitions' single nodes; 'tool:' row,
                      tried again with signoff 1.6d)
   SIGNOFF FAIL spc_top (not signed off): 28 passed; failed: slack, electrical; open: ir

The slack row was written into the pending file while this run was going,
and the run judged slack as failed, not open. The electrical row was removed, and ``--only
slack,electrical`` (own ``--out``) then gave electrical PASS (31 of 31) and
slack OPEN (-14.506 ps under ``spc_top:slack``). Port register skew at SS
is 35.9 ps (limit 47.05 ps) and clock-pin slew at TT 42.9 ps in func (limit
60 ps). The figures are in ``runs/signoff.csv``.

8.3 The project's own checks on w2
----------------------------------

======================  =========================================================
Check                   Result
======================  =========================================================
four-state              PASS at RTL and on the netlists, all four partitions
scan-shift              PASS, both levels
check-floorplan         top PASS (channels 8.64 um, SLVT 10.6%, 8 chains of 611
                        to 612 flops, 48 of 48 segments through the
                        partitions); partition FAIL at 57.3% (band 55% to 57%)
chain-description       PASS (``views/spc_top_chains.txt`` committed)
view-compare            PASS at SS, TT and FF (section 4); its bad inputs fail
flat-timing             FAIL: setup -40.4 ps at SS (section 7); hold passes
ir-spread               VDD 1.469 % (``u_queue.u_macro``), VSS 1.568 %
                        (``u_parser3``'s tiles by the south-west corner), both
                        within the top's 1.6 %; its single-node bad input
                        reads 3.689 % and fails, as it should
ir-combined             PASS 2.405 % (1.25 x (0.356 % + 1.568 %), limit 3 %)
bist-netlist            PASS: every controller done, no fail, IDCODE read
                        (337 s of simulation); its planted fault
                        (``make bist-netlist-bad``) reads lane 3 of every
                        partition failed, and the verdict FAIL, as it should
======================  =========================================================

9 Incidents
===========

A detailed route of the top takes about 14 GB. The first fix-up of w2 was
stopped by the kernel for memory, with two sign-off runs and four flat
timing sessions running beside it; it was run again from its stage and
routed with 0 violations. Stopping the project's own simulations then also
killed Verilator compiles belonging to the w1 top's and the first w2
partition's sign-off runs. Both runs were stopped, their results were not
used, and only the w2 runs above were recorded.

10 Release runs and tag
=======================

``signoff run signoff/spc_top.toml --release`` (own ``--out``) on w2's final
top at commit 336abd3 ended in SIGNOFF FAIL: 30 passed, failed ir and slack,
the two items of ``signoff/pending`` (a release run takes no pending row),
frozen and antenna not applicable. The partition's release run passed
(section 8.1). Release 1.0 is tagged at the commit of this record with the
top's open items listed in ``signoff/pending`` and the README: the setup
miss of -14.5 ps on ``u_parser0/rst_n`` (-40.4 ps flat) and the IR
``tool:`` row. The top is not signed off.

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
On w1's final netlists (commit of this record's flat script, run by hand on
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

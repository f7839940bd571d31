..
   ===========================================================================
   2026-12-23-spc_parser-closure.rst
   Partition rebuilt at the die-area goal
   ===========================================================================

=================================
spc_parser Closure at 15,676 um²
=================================

1 Runs
======

The partition was built from an empty build root with ``make gds-spc_parser
final-timing-spc_parser final-views`` at 8 threads (the count pinned in the
Makefile). The runs are listed in the following table. Run r1 is the one
whose views the top reads and whose sign-off is recorded.

=====  =======  ==============================================================
Run    Commit   Content
=====  =======  ==============================================================
f1     e228de7  outline 129.600 x 120.960 um, flow to GDS, ECO in two steps
r1     513dd2f  same layout up to the ECO, then the fix-up stage after the
                ECO's extraction (setup with the test pins held, then hold)
=====  =======  ==============================================================

Run r1 repeats f1 exactly up to the routed database (same slack, area and
router result at every stage), because the thread count is pinned.

2 Cause
=======

The ECO's hold step times on the parasitics of the routed database. A net
that its setup step split still carries its old wire there. The scan path
from ``g_lane[5].u_lane.u_tokenizer.last`` to ``u_sdp.port[5]/SI`` lost its
19.3 fF load in the setup step, so its clock-to-output fell from 58.2 ps to
32.9 ps once it was routed again, and hold at FF went from +14.6 ps to
-19.3 ps after the round had reported no endpoint left.

.. code-block:: text

   19.3  106.5   58.2  186.6 v u_tokenizer.last$_SDFF_PP0_/QN   (8_route)
    2.6   21.1   32.9  161.6 v u_tokenizer.last$_SDFF_PP0_/QN   (9_eco)
                            -19.3   slack (VIOLATED)

Setup at SS read -17.3 ps in ``func``, ``capture`` and ``bist`` (``rst_n``
to ``u_mbist.fail[5]``, and a lane's CRC into ``u_merger.desc_data``). The
flow leaves ``test_mode`` free with a 450 ps budget, and its paths to the
lane buffers (-126 ps, static on the tester) took the ECO's setup repair.

3 Fix
=====

A fix-up stage (``flow/eco_post.tcl``) follows the ECO and times on the
ECO's own extraction with both corners loaded. It repairs setup with
``test_mode`` and ``scan_en`` held at 0 as in ``func``, releases them, puts
a ``BUFx2`` beside each endpoint under 5 ps of hold, routes the touched nets
and extracts again.

.. code-block:: text

                                         eco   repaired     fix-up
   setup WNS, test pins held (ps)      -32.5       15.5
   hold WNS (ps)                       -19.3                   5.0
   delay buffers                          34
   new or resized cells                   39
   nets routed again                      75
   router violations                       0

4 Result
========

The final timing of run r1 by mode is given in the following table (ps,
``reports/timing_final.txt``).

=========  ======  ========  ======
Mode       Corner  Setup     Hold
=========  ======  ========  ======
func       SS      +15.3     +5.3
func       FF      +222.9    +5.0
capture    SS      +15.3     +5.3
bist       SS      +15.3     +5.3
shift      SS      +5,380.0  +27.3
shift      FF      +5,645.7  +5.5
=========  ======  ========  ======

The stages of run r1 are compared in the following table.

=======================  =======  =======  =======  =======  =========
Figure                   CTS      route    ECO      fix-up   final
=======================  =======  =======  =======  =======  =========
cell area (um²)          5,882.9  5,909.1                    5,955.2
utilization (%)          56.6     56.8                       57.3
hold WNS, flow (ps)      +2.4     +0.4     -19.3    +5.0     +5.0
router violations                 0        0        0
=======================  =======  =======  =======  =======  =========

The floorplan and scan target script on the final database:

.. code-block:: text

   utilization   FAIL  57.3% (5955 um2 of cells over 14613 - 4213 um2), limits 55% to 57%
   scan chains   PASS  12 of 12 chains traced, 460 to 461 flops
   SLVT share    PASS  14.2% (6183 of 43410 cells), limit 28%

Utilization misses its bound by 0.3 points. The die-area goal of 15,700 um²
was derived from 5,745 um² of cells at 56%, and the routed partition holds
5,955 um². The next step of outline width (0.432 um) gives 15,728.7 um² and
breaks the goal, so at this cell area no outline within the goal reaches
57%. The item stays open in ``signoff/pending``.

Clock insertion at the registers is 293.1 ps at SS (skew 110.7 ps over all
5,523 registers, gated branches included) and 172.4 ps at FF
(``reports/final_clocks.txt``).

5 Sign-off
==========

The whole sign-off run of r1 with ``--record`` ended in SIGNOFF PASS at
commit 513dd2f (27 checks passed, lock not compared because the run stood
outside the project's home folder). Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed, 5397 s
   PASS  goals        2 of 2 items passed
   figures: die_area_um2=15676 cell_area_um2=5861 power_mw=37.577
            setup_slack_ns=0.015308 hold_slack_ns=0.00499
   SIGNOFF PASS spc_parser: 27 passed; not applicable: lock, frozen, antenna,
            rebuilt, levels, faults, record

The run had no ``[[rebuilt]]`` or ``[[fault]]`` entries, which were added to
the configuration afterwards. The sign-off cell area (5,861 um²) leaves out
the taps that the floorplan script counts.

5.1 Second Run in the Project's Home
------------------------------------

The partition's build was copied from r1 into the project's build folder
(the stage stamps compare content, so no stage ran again), its views and
mode SDCs were committed in ``views/``, and the whole run
``signoff run signoff/spc_parser.toml --record`` was made again at commit
9123bf0 (run m1). It ended in SIGNOFF PASS with 30 checks passed, now with
the lock compared, the ``[[rebuilt]]`` entries (8 of 8) and the
``[[fault]]`` entry (1 of 1). Its 14 figures equal r1's, so
``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  slack        72 of 72 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 5288 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 175 s
   SIGNOFF PASS spc_parser: 30 passed; not applicable: frozen, antenna,
            levels, record

Later commits change ``flow/eco_post.tcl``: the setup repair takes options
from the level's configuration, and the route of every signal net can be
asked for. The partition's configuration sets neither, so its commands are
unchanged. The partition's fix-up stage was not run again after these
edits.

6 Not Checked
=============

The partition's sign-off run ran its DRC deck on 36 of 169 windows, as the
sign-off command does by default.

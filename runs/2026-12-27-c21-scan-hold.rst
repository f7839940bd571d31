..
   ===========================================================================
   2026-12-27-c21-scan-hold.rst
   Run c21: scan-input hold after the skew ECO
   ===========================================================================

=================================================
Run c21: Scan-Input Hold after the Skew ECO
=================================================

1 Cause
=======

Run c20's top missed hold by 3.4 ps at FF on one path after the skew ECO,
from ``u_dialog_table.s7_scale_a[2]`` to ``s7_steps_a[16]/SI`` (record
c20, section 6). The stage gave five registers a later clock branch and
chose them by the hold at D alone. The scan input of a delayed register
is driven by its chain neighbour on the earlier clock, so its hold lost
the whole stage delay. CI on c20's landing also failed ``table_rate``: the
power run's ``read_vcd`` stopped with ``Error: stoll`` on the real
variable ``plant_ns`` that the bank model had gained for ``+plant_sram``.

2 Fix
=====

``flow/eco_skew.tcl`` now gives the scan input of every delayed register
the same stages as its clock (31a5408, d9b087b), so that the shift hold
keeps the margin it had before the stage. The first run of the new stage
stopped in its own extraction (``STA-1670``), because the stage names kept
the backslash of an escaped bus index. The names now keep letters, digits
and underscores only. The bank model reads the plant time inside an
automatic function and holds it in picoseconds (04aa70b).

The top was built again from c20's Vt-ECO database in a copy of c20's
build folder, so only the skew ECO and the stages after it ran (705 s for
the skew ECO). Its report:

.. code-block:: text

                                            Vt ECO   skew ECO
   setup WNS, functional pins held (ps)      -21.9        5.8
   hold WNS (ps)                               8.4        8.4
   clock nets split                              2
   clock delay stages                            2
   scan input delay stages                       5
   router violations                             0

Final timing (``make final-timing``), before and after:

.. code-block:: text

   mode     corner   c20 setup  c20 hold   c21 setup  c21 hold
   func     slow          5.4       1.6         5.8      20.5
   func     fast        229.1      -3.4       229.6       8.4
   shift    slow         44.4       1.6        44.4      20.5
   shift    fast        360.7      -3.4       360.7       8.4
   (bist, capture and tap as func)

The hand-off SDCs were written again (``make views-commit``, 9ba1b9c).
Their port budgets now name ``u_intake.port_fields[798]`` as reference
register in place of ``[797]``, and the chain lengths did not change.

3 Sign-off
==========

The whole run of the final top (``signoff run signoff/spc_top.toml -j 8
--record`` at 9ba1b9c, 83 minutes beside the project's own checks and a
partition run) ended in SIGNOFF FAIL with 29 checks passed:

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, equiv,
         crossings (20 of 20), lvs, parasitics, electrical (31 of 31),
         corners, power (194.63 mW), bench (17 of 17), macros, coverage
         (94.0% lines, 93.0% branches), constrained, clocks (55 of 55),
         exceptions, sdc, routing, gatesim (24 of 24), rtl, mutants
         (26 of 30, 19 of 20 in control logic), drc, levels, goals, faults
   FAIL  slack   102 of 103: nothing fails under the pending row
                 spc_top:slack: remove the row
   FAIL  ir      drop/VDD: 3.6827 % (at most 1.6) at u_parser2
                 drop/VSS: 3.7687 % (at most 1.6) at u_parser3

Every timing item passes: setup +5.8 ps at SS, hold +8.4 ps at FF, clock
slew 39.0 ps at TT and port register skew 31.8 ps at SS against 47.05 ps.
The hold row of c20 was removed from ``signoff/pending``.

The ``ir`` item fails at the partitions' single nodes, as on c17 and c19.
c20's run had passed it at 1.46% because its build folder, a copy of
c19's without its sign-off output, held no sign-off run of the partition.
Sign-off then gave each partition 0 W (44.6 mW in all against 194.6) and
said nothing of it, and c20 took the pass for a mend and removed the
``tool:`` row. c21's folder held the partition's run of 6bbc6bc, so each
partition carried its 37.5 mW again. The row is back in
``signoff/pending`` with c21's figures, and ``make ir-spread`` stands in
for the item again.

4 The Project's Own Checks
==========================

On the final top (``make ... CHECK_STAGE=final`` at 9ba1b9c):
``check-floorplan`` passes (SLVT 13.3%, channels 8.64 um), and
``flat-timing`` passes in all ten runs, with hold +8.6 ps at SS and
+4.1 ps at FF in every mode and setup +5.8 ps at SS (+44.4 ps in shift).
The flat hold at FF is 4.3 ps below the figure through the partition's
views. ``scan-shift`` flushes every chain of both levels, ``four-state`` passes
at RTL and on the netlists, ``bist-netlist`` passes and
``bist-netlist-bad`` fails its planted fault as it must. ``ir-spread``
reads 1.480% on VDD (at ``u_queue.u_macro``) and 1.562% on VSS (at
``u_parser3``'s tiles) against 1.6%, ``ir-spread-bad`` fails at 3.683%
with the single node, and ``ir-combined`` reads 2.421% against 3%.

CI (``.ci/run`` with an empty ``HOME``, on a fresh clone at 04aa70b)
passed all 18 of its steps, ``table_rate`` among them (24.467 mW at 0.450
lookups a cycle on c20's synthesized top). Its mutant run of the top
caught 26 of 30 (86.7%) and 19 of 20 in control logic.

5 Tests for Mutant Survivors
============================

CI's mutant run of the top at 04aa70b caught 26 of 30 and 19 of 20 in
control logic, over both bars, and left five alive. Two tests were
extended within their existing runs, so the bench keeps 12 runs
(f6bd330, f79e32f):

.. code-block:: text

   mutant                                    caught by        failing line on the mutated copy
   0  relay hold loads at every reg_clk edge reset_reg        SCRATCH 88880001 after a write of 77770001
                                                              cut by reg_rst_n at the end of the sweep
   15 bank 1 scrub due while no move pends   evict_age        record 10 differs (age_move part)
   27 bank 1 moved stamp bit 15 stuck at 1   evict_age        record 4 differs (age_move part)
   14 scale-6 constant                       none             equal below sequence number 2^24
   95 scrub read waits until overdue         none             still one row every 2,000 lookups

``test=reset_reg`` now holds a SCRATCH write through the sweep and cuts it
with ``reg_rst_n`` as it is served, with other data on ``reg_wdata``
(Interface Specification, section 4.2). ``test=age_move`` plants a
saturated scale-7 stamp in bank 1 and entries due for a move in bank 1
rows 5 to 10, and its misses leave bank 1 free at every issue. On the RTL
``reset_reg`` takes 22,784 cycles (17,949 before) and ``evict_age``
296,790 (296,376). ``make top-mutants-bad`` builds the bench on the three
mutated copies (``tests/faults/top_survivors.py``) and expects each to
fail. It passed, each copy failing the test named above.
CI on a fresh clone at 1e70cdd then caught 29 of 30 mutants and 19 of 20
in control logic, with 94.1% of lines and 93.7% of branches covered, and
passed all 18 steps in 37 minutes. On c21's final
netlists, ``signoff run --only lock,design,bench,coverage,mutants,gatesim``
at 2c94335 passed all six checks, ``gatesim`` 24 of 24 with the extended
tests (118 minutes at -j 4 beside the release runs).

6 Release 1.5
=============

Both release runs (``--release``, each with its own ``--out``) were made
on c21's build folder, the partition's at 491601d and the top's at
0a02788. The partition's inputs are the same at both commits.

.. code-block:: text

   spc_parser   SIGNOFF PASS, 31 passed (frozen, antenna, levels not applicable), 49 min at -j 3
   spc_top      SIGNOFF FAIL, 31 passed, failed: ir, 106 min at -j 6

The top's one failure is ``ir`` at the figures of section 3, since a
release run takes no pending row. ``--only slack,ir`` at b3df9ac gave
``slack`` 102 of 102 and ``ir`` open under its ``tool:`` row. Release 1.5
(tag ``v1.5`` at 0a02788) goes out with the IR row, ``table_tests``,
``throughput_mix`` and ``tap_static`` listed, as release 1.4 did with the
IR row and ``tap_static``. The extended tests of section 5 came after the
release commit.

7 Table Rate, Third Attempt
===========================

A lookup on the same bank and row as the lookup just before it can take
that lookup's written word instead of reading the bank, which frees the
read cycle for the scrub. This was built on the branch
``table-rate-elision`` (36a0479) and run on the RTL only:

.. code-block:: text

   stream (40,000-cycle windows)          d9b087b                36a0479
   misses on one Call-ID                  20,000 in 40,010 FAIL  20,005 in 40,010 PASS
   ACKs hitting one dialog                20,001 in 40,011 FAIL  20,005 in 40,011 PASS
   hits on distinct rows of bank 0        20,000 in 40,010 FAIL  20,000 in 40,010 FAIL
   top synthesis (cells)                  29,385                 34,838

The twelve bench runs, ``make table-tests`` and ``make table-tests-bad``
pass on the branch. A stream of hits on distinct rows of one bank still
reads and writes that bank in every cycle, so the fault stays for it. The
branch adds 18.6% to the top's cells and a multiplexer on the bank's read
data, on the paths that c20 closed only with the skew ECO, so it was not
laid out and is not on main.

8 Sign-off Again on c21
=======================

Both levels' whole sign-off runs were made again on c21's build folder,
each with its own ``--out``, the top's at 3259e34 (``--record``, 112 min
at -j 8) and the partition's at d29253d (``--record``, 50 min at -j 8).
The design inputs are those of the release runs, and ``runs/signoff.csv``
did not change.

.. code-block:: text

   spc_parser   SIGNOFF PASS, 30 passed (frozen, antenna, levels, record not applicable)
   spc_top      SIGNOFF OPEN, 30 passed, open: ir (tool: row); mutants 29 of 30 and 19 of 20,
                lines 94.1% and branches 93.7%, gatesim 24 of 24, slack 102 of 102

The top's ``ir`` row was also tried again on its own (``--only ir`` at
3259e34, signoff 1.6d). It read the figures of section 3:

.. code-block:: text

   fail drop/VDD: 3.6827 % (at most 1.6), 25.8 mV at u_parser2 (73.008, 191.517)
   fail drop/VSS: 3.7687 % (at most 1.6), 26.4 mV at u_parser3 (73.008, 61.533)

The partition's timing views are written in one session a corner
(``flow/views_final.tcl`` with ``CORNER`` set by make), so the fast view
carries the fast corner's delays. Its clock-to-output arc of
``desc_valid`` starts at 286.1 ps in the FF view and 480.3 ps in the SS
view.

Copies of the top bench (not committed) tested the kill of mutant 15 of
section 5. With 0 to 15 idle cycles before the misses, or with up to 300
lookups between the sweep and the plants, which moves the scrub against
the traffic, the mutant failed at every offset and the RTL passed. With
random beat gaps of 70 to 90%, which slow the misses below one issue
every two cycles, the mutant survived in 1 to 4 of 4 seeds. The kill
therefore rests on the rate of the misses, and the README says so.

CI (``.ci/run`` without ``HOME``, on a fresh clone at 8a3d467) passed all
18 of its steps in 58 minutes, 31 of them in ``top_function``.

9 What Is Open
==============

- The top's IR ``tool:`` row.
- The table rate of a stream that keeps to one bank (0.4999 a cycle).
- The partition's throughput mixes at ``LANES`` 6.
- ``make tap-static``, as before.

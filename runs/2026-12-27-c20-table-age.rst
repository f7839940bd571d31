..
   ===========================================================================
   2026-12-27-c20-table-age.rst
   Run c20: dialog-table ages and scan stitch, top built again
   ===========================================================================

===========================================================
Run c20: Dialog-Table Ages and Scan Stitch, Top Built Again
===========================================================

1 Cause
=======

Two faults of the dialog table were reported after run c19. With ages
saturated at 2,048 lookups and ties to half A, two candidates both idle
that long always lost half A, whatever their idle times. The age scrub,
which visited each row once in 1,792 lookups, held the issue of a stream
that keeps to one bank every sixth lookup. c19's top had also failed
sign-off's ``crossings`` on the scan stitch (record c19, section 6). Run
c20 repairs the table and the stitch and builds the top again against
c19's partition views. The partition's RTL did not change.

2 Dialog Table
==============

An entry's row is the hash of its key, so nine signature bits of an entry
follow from its row and the rest of its signature (``m[8:0]`` in half A,
``m[24:16]`` in half B, Interface Specification, section 7.1). The table
stores the low nine bits of a 21-bit age stamp there and restores the
signature in the export record. Below 2^19 lookups the stamp holds the
sequence number of the latest hit or insert. The scrub then moves it to
steps of 2^(6 + 3c) lookups, keeping at least 13 significant bits, and
holds it at 2^43 lookups (4.6 hours at the table's full rate). Ages are
counted in cycle 6 off the write path and compared in cycle 7.

The first version (6f4ef34) checked and moved a row in one visit. Its
write enable came from the stamp through a 20-bit subtraction, and the
first placement missed setup at the bank's ``we_in`` pin:

.. code-block:: text

   Startpoint: g_bank[2].u_bank.u_macro
   Endpoint: g_bank[2].u_bank.u_macro
     239.8 v g_bank[2].u_bank.u_macro/rd_out[250] (fakeram7_256x256)
     891.2 ^ g_bank[2].u_bank.u_macro/we_in (fakeram7_256x256)
                             -28.2   slack (VIOLATED)

The second (6bbc6bc) checks a row with one read and registers whether its
stamp must move, then reads the row again and writes it in the next cycle
with the registered stamp. A lookup write to that row in between cancels
the move. A visit therefore takes one cycle of the bank, and a bank that
has waited 2,000 lookups, or has a move pending, holds one issue for one
cycle. Placement then met setup after repair (0.0 ps, with -5.7 ps on the
scrub's row pointer before its decision got a register of its own).

Working on the scrub showed a fault of the old table as well: a descriptor
that the table ignores (no start line or Call-ID) still put its row on the
address of the bank it selects, so a scrub read in that cycle read that
row, and a rewrite wrote that row's word into the scrub's row. The address
now follows only a looked-up descriptor.

A Python copy of the stamp arithmetic (not committed) was run over 8.5
million checks of random idle times, with rows checked at intervals of up
to 512,512 lookups and moves written up to 2,002 lookups later: every age
below 2^19 was exact, every age of 2^43 or more counted as 2^43, and the
worst relative error between was 1.2023e-4 against the bound of 1/8,191
(1.2209e-4).

3 Tests
=======

The top bench's ``test=evict_age`` now holds the report's sequences (K0
hit 2,101 and 4,001 lookups before K2, K1 idle 4,202 and 9,002) and the
older report's (K1 hit 50 lookups before, K0 idle 4,100, and the same with
12,240 lookups before the hit), with expectations from the new rule.
``test=evict_age_long`` checks an entry idle 2^21 + 4 lookups against one
530 younger, in both halves. ``test=lookup_rate`` reads ``LOOKUPS`` over
windows of 4,000 and 40,000 cycles while four streams miss on one key and
then hit one dialog. The two long tests run outside sign-off's bench list
in ``make table-tests``. Results on the RTL:

.. code-block:: text

   test              before (7937b48)                       after (6bbc6bc)
   evict_age         record 0 differs (K0 out, not K1)      PASS
   evict_age_long    record 0 differs                       PASS (8.4 million cycles)
   lookup_rate       misses 0.4286, hits 0.3748 (4,000)     misses 0.5000, hits 0.4999 (4,000)
                     misses 0.4286, hits 0.3750 (40,000)    misses 0.4999, hits 0.4999 (40,000), FAIL

``lookup_rate`` fails on its long windows: 20,000 lookups in 40,010
cycles with misses and 20,001 in 40,011 with hits. Each row must be
checked within 512,512 lookups, and a bank that every lookup selects has
no free cycle, so the scrub takes one in about 4,000. The miss is listed
in ``signoff/pending`` (``table_tests``). ``make table-tests-bad`` plants
capped ages and a scrub overdue after six lookups
(``tests/faults/table_age_capped.py``): ``evict_age_long`` then fails on
record 0 and ``lookup_rate`` reads 0.4616. Its first run failed its own
line that expected a hit rate below 0.45, since the faulty copy holds one
cycle in 13; the line now expects below 0.47, and the second run passed.
Under Verilator, ``workload`` (29,134 bytes per 1,000 cycles against
28,914 before, since the scrub no longer holds the issue), ``dialogs``,
``backpressure``, ``registers``, ``bist``, ``reset_main``, ``reset_reg``,
``reset_tap``, ``tap`` and ``arbitration`` passed on the first version,
and ``workload``, ``dialogs``, ``backpressure``, ``registers`` and ``bist``
on the second. Sign-off's bench runs them all on the RTL and netlists
(section 7).

Sign-off's mutant run of the top (CI on 2460227) caught 25 of 30, under
the 85% bar. The survivors included a scrub that never sets a move
pending, since no test reached an age of 2^19. The bank model gained a
backdoor, ``+plant_sram``, that writes given words into given rows after
the sweep on RTL and netlists alike, and ``test=age_move`` plants in each
bank an entry 1,036,000 lookups old beside one 2^19 + 1,000 old, so that a
bank that never moves its stamp evicts the wrong one 14,000 lookups later.
It failed on four copies of the RTL, each with one bank's move removed.
Sign-off allows at most 12 bench runs, so it runs inside
``test=evict_age`` (296,376 cycles).

4 Scan Stitch
=============

``flow/scan_stitch.tcl`` now orders a chain's clock segments with the
head's domain first and the largest domain last, and swaps the last flop
of every segment off a synchronizer's first stage, as it did for the
chain's last flop. On c19's placed databases the order was computed again
without stitching: top chain 7 became ``tck`` (70 flops, ending on
``u_bist_seq.u_status_sync.sync_out[0]``), ``reg_clk`` (83, ending on
``u_reg_relay.reg_rdata[29]``) and ``clk`` (385), with two lockup latches
instead of three, and the partition's order was the same flop for flop.
The partition's global placement was run again under ``make`` and gave
the same database, so no later stage of the partition ran again. The
crossing entry for ``sync_out`` to ``scan_out`` was removed, since no
``tck`` flop drives a scan output now.

5 Throughput Repair
===================

The lane-buffer overlap of run c19 (branch ``lane-buffer-overlap``) did
not survive its session. Its saved Verilator build showed that its writer
lowered ``s_axis_tready`` inside a message whenever a lane claimed the
buffer port, which the Interface Specification, section 3, forbids, so
its figures do not stand. A second version keeps ``s_axis_tready`` by
writing accepted beats through a 9-beat queue. It passes every mix and
the partition bench, but synthesis grows from 39,227 to 43,080 cells:

.. code-block:: text

   LANES  m300   m800   m800_300  m800_300x5  bound
   6      5,865  5,661  5,612     5,335       5,100
   10     7,894  8,000  7,971     7,931       7,600

With a room of 5 words instead of 7 the growth is 2,798 cells and
``m800_300x5`` reaches 5,181. The partition's die area at 56% utilization
cannot take either, so neither is on main and the item stays open.

6 The Top
=========

The top was built in a copy of c19's build folder at 6bbc6bc with ``make
-j2 gds final-timing final-views`` (7 threads, the routed stages at one
thread and the router at 7). The partition's global placement ran again
for the new stitch script and gave the same database, so no later
partition stage ran. Stage times of the top (seconds):

.. code-block:: text

   synth  place*  tree   route  ECO setup  ECO    fix-up  clock ECO  Vt ECO  skew ECO
   53     ~330    1,107  3,680  178        2,152  2,223   627        964     1,037

   * floorplan, grid, scan swap, global and detailed placement

Synthesis gave 29,562 cells against c19's 25,566 (area 16,309 um2 against
15,906). The new stitch gave chain 7 as the TAP segment, ``tck`` (70
flops), ``reg_clk`` (83) and ``clk``, with two lockup latches, and the
chain description reads 642 to 643 flops a top chain (563 for chain 7
under SCAN). Timing along the flow, setup at SS and hold:

.. code-block:: text

   stage                         c19 setup  c20 setup  c20 hold
   place (repaired)              +1.0       0.0        +5.7
   clock tree (repaired)         -92.2      -58.7      +5.0
   route, global (repaired)      -129.7     -70.7      +0.3
   ECO setup step                -11.8      -10.8
   fix-up, test pins held        -19.6      -14.0      +4.2
   final after the Vt ECO        +13.0      -21.9      +8.4 (FF)

The Vt ECO found no swap left on the worst paths: every cell from the
bank's read data to the age steps was already SLVT.

.. code-block:: text

   Startpoint: g_bank[1].u_bank.u_macro (rd_out[248], 239.8 ps after its clock)
   Endpoint: u_dialog_table.s7_steps_a[18]$_SDFFCE_PP0P_
                      524.6  clock network delay of the bank
                      421.6  clock network delay of the register
                      -21.9   slack (VIOLATED)

The bank's clock comes 103 ps after the register's, and the 20-bit
subtraction behind it is 35 cells deep. The registers after the age steps
had 47 ps or more of setup and their inputs 44 ps or more of hold. A new
stage, ``flow/eco_skew.tcl``, gives such registers a later clock branch of
RVT BUFx2 stages next to their clock leaf and routes the clock nets again
(5db79ab). Its first run took 15 ps a stage and gave two stages; they came
about 66 ps late, so ``s7_steps_a[16]`` failed setup after it (-18.6 ps)
and hold at its input (-16.9 ps at FF). At 30 ps a stage each register got
one:

.. code-block:: text

   register                        D before  Q after   stages
   s7_steps_a[18]                  -21.9     194.1     1
   s7_steps_a[17]                  -15.1     197.5     1
   s7_steps_a[19]                  -15.0     137.4     1
   sequence_number[42]             -4.3      185.4     1
   s7_steps_a[16]                  -0.9      47.2      1

Final timing (``make final-timing``):

.. code-block:: text

   mode     corner   setup_ps    hold_ps
   func     slow          5.4        1.6
   func     fast        229.1       -3.4
   shift    slow         44.4        1.6
   shift    fast        360.7       -3.4
   (bist, capture and tap as func)

The hold miss is the scan path from ``u_dialog_table.s7_scale_a[2]`` into
``s7_steps_a[16]/SI``, whose clock now comes later. The stage repairs no
hold. A delay buffer on that scan input, in the stage or a fix-up after
it, was not tried in this session.

7 Sign-off
==========

The partition's whole run at 6bbc6bc (``signoff run
signoff/spc_parser.toml -j 4 --record``, 62 minutes) ended in SIGNOFF
PASS, 30 checks passed, with c19's figures (setup +39.1 ps at SS, hold
+4.1 ps at FF, power 37.51 mW). ``runs/signoff.csv`` did not change.

A whole run of the top's Vt-ECO database at fd4915b was stopped after its
``lvs`` passed, because its ``design`` check failed on 13 bench runs (at
most 12) once ``test=age_move`` had its own run; ecc44f8 moved it into
``test=evict_age``.

The whole run of the final top (``signoff run signoff/spc_top.toml -j 8
--record`` at a65d97e) had reached these checks when this record was
written:

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, equiv, grid
   PASS  lvs           7 of 7, 1,723 s
   FAIL  crossings     20 of 21: nothing fails under the pending row
                       spc_top:crossings: remove the row
   PASS  parasitics, electrical (31 of 31), corners, macros (15 of 15)
   FAIL  slack         92 of 102: hold/*/FF -0.003443 ns and hold/*/TT
                       -0.002391 ns, s7_scale_a[2]/QN to s7_steps_a[16]/SI,
                       1 of 12,017 endpoints

After that, ``power``, ``clocks`` (55 of 55), ``constrained``,
``exceptions``, ``sdc``, ``coverage``, ``gatesim`` (24 of 24, the planted
rows included), ``bench`` (17 of 17), ``routing`` and ``ir`` passed. The
``ir`` check noted that nothing fails under the pending row spc_top:ir any
more, so that ``tool:`` row was removed. ``mutants``, ``rtl`` and ``drc``
had not ended at landing.

Every crossing item passes, so the stitch's row was removed from
``signoff/pending``. The hold miss is listed there with its two attempts.

8 The Project's Own Checks
==========================

On the final top (``make ... CHECK_STAGE=final``): ``check-floorplan``
passes at both levels (partition 56.3%, SLVT 15.8%; top SLVT 13.3%),
``four-state`` passes at RTL and on the netlists, ``scan-shift`` passes
every chain of both levels, ``bist-netlist`` passes and
``bist-netlist-bad`` fails its planted fault as it must. ``flat-timing``
fails on the same path as sign-off: setup +5.4 ps at SS and hold +1.6 ps
at SS in every mode, hold -3.4 ps at FF. ``make table-tests`` fails on
``lookup_rate`` (section 3), and ``make table-tests-bad`` passes.
``ir-spread`` and ``ir-combined`` need the top's sign-off IR run and were
not run.

9 What Is Open
==============

- The top's hold at FF on one scan path after the skew ECO (-3.4 ps).
- The table rate of a stream that keeps to one bank (0.4999 a cycle).
- The partition's throughput mixes at ``LANES`` 6.
- ``make tap-static``, as before.

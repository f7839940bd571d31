..
   ===========================================================================
   2026-12-24-v3-port-fence-alone.rst
   Run v3 of 2026-12-24: the port fence without the channel blockage
   ===========================================================================

=====================================================
Run v3: Port Fence Alone, Timing Met in Every Mode
=====================================================

1 Build
=======

Run v3 is a fresh clone at commit 14d30ca with an empty build folder for the
top, built with ``make finish-spc_top`` and ``make final-timing-spc_top`` at
7 threads against the committed partition views. Commit 14d30ca takes the
channel blockage of runs c1 and v2 out again and keeps the fence of v2: the
436 port registers of ``u_parser1`` and ``u_parser2`` are set out east of
half A and held during global placement (``flow/port_fence.tcl``), and the
channel beside half A takes cells and buffers. Main's flow, constraints and
RTL equal 14d30ca's (merge 1ae2ebf).

Stage times from the build log (seconds): synthesis 25, floorplan 8, grid
17, scan 9, global placement 58, placement 44, tree 688, route 1,644, ECO
setup 46, ECO 1,823, fix-up 1,804, finish 69 (about 103 minutes).

2 Stages
========

============  ====================================  ==========================
Stage         Setup WNS (ps)                        Hold WNS (ps)
============  ====================================  ==========================
placement     -192.6 legalized, +21.6 repaired      +5.1 (scratch run, same
                                                    code)
tree          -192.8, -39.7 repaired                
route         -43.7 global, -25.4 repaired          +4.8; 0 router violations
ECO setup     -13.6 routed, +9.6 repaired
ECO                                                 -20.1 at FF; 0 violations
fix-up        -2.1, +11.0 with test pins held       +3.8
============  ====================================  ==========================

The flow's own figures (``reports/final.txt``) read -55.3 ps, all on paths
from ``test_mode``, which every sign-off mode holds constant.

3 Final timing
==============

``make final-timing-spc_top`` (``reports/timing_final.txt``), every sign-off
mode at both corners:

=======  ======  ==========  =========
Mode     Corner  Setup (ps)  Hold (ps)
=======  ======  ==========  =========
func     SS      +8.7        +17.3
func     FF      +248.5      +3.8
shift    SS      +75.0       +17.3
shift    FF      +401.1      +3.8
capture  SS      +8.7        +17.3
bist     SS      +8.7        +17.3
tap      SS      +8.7        +17.3
=======  ======  ==========  =========

Capture, bist and tap read the same at FF as func. Cell area 4,781.9 um²,
sign-off utilization 61.3%.

4 Not yet run
=============

At the time of this record the top's GDS, hand-off views, whole sign-off
run and the project's own checks on v3's final netlists had not been run;
the partition was being rebuilt at 14d30ca (run p3).

5 Sign-off
==========

5.1 Whole run
-------------

``signoff run signoff/spc_top.toml --record`` on v3's final top, after
``make gds-spc_top handoff chain-description views-commit``, with the
partition's sign-off run of p2 (c694c1c) copied in place, since p3's
release run at 14d30ca was still going:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, equiv, grid,
         parasitics, corners, crossings (19 of 19), coverage, bench (16 of 16),
         lvs, power, clocks (55 of 55), exceptions, constrained, sdc, macros,
         gatesim (22 of 22), ir, routing, rtl, mutants (3 of 3), drc, goals,
         faults
   OPEN  electrical  26 of 31: slew at SS in every mode, 1 pin over,
                     u_reg_relay.csr_req[2]$_SDFF_PN0_/D 0.3277 ns (limit 0.32)
   FAIL  slack       102 of 103: every timing item passes; the one failure is
                     the stale pending row ("nothing fails under the pending
                     row spc_top:slack: remove the row")
   FAIL  levels      spc_parser: no run of its own has judged this GDS
   SIGNOFF FAIL spc_top (not signed off): 28 passed; failed: slack, levels

The partition's run had judged p2's GDS, not p3's (the two differ in their
header dates), so sign-off counted each partition at 0 mW ("the power of
spc_parser is only what Liberty states"): the power (43.8 mW) and IR
figures of this run leave the partitions out and are not valid. Its
figures were not recorded in ``runs/signoff.csv``. The slack row is removed
from ``signoff/pending``.

5.2 Partition at the same commit
--------------------------------

Run p3 built the partition from an empty folder at 14d30ca (8 threads,
beside v3), and its rebuilt LEF and Liberty (SS, TT, FF) are byte-identical
to ``views/``. ``signoff run signoff/spc_parser.toml --release`` on it ended
in SIGNOFF PASS (31 passed; frozen, antenna and levels not applicable), with
the same figures as p2. Its build was copied into v3's folder before the
top's GDS, and ``make`` rebuilt nothing of it.

5.3 Power, IR, levels and slack with p3's run in place
------------------------------------------------------

With p3's release run copied into v3's folder, ``signoff run
signoff/spc_top.toml --only power,ir,levels,slack,electrical --record``
(own ``--out``) gave:

.. code-block:: text

   PASS  slack       102 of 102 (setup +8.717 ps, hold +3.758 ps)
   PASS  power       194.11 mW, each spc_parser with its own run's power
   PASS  levels
   OPEN  electrical  26 of 31, the one pin of section 5.1
   OPEN  ir          drop/VDD 3.6889 % at u_parser2, drop/VSS 3.775 % at
                     u_parser3 (the partitions' single nodes; 'tool:' row)
   SIGNOFF PARTIAL spc_top: 3 passed; open: ir, electrical

Its four figures (power, period, setup and hold slack) and the whole run's
others are in ``runs/signoff.csv``; the whole run's power figure of
43.8 mW was replaced by this run's.

6 The project's own checks on v3
================================

======================  =========================================================
Check                   Result
======================  =========================================================
four-state              PASS at RTL and on the netlists
scan-shift              PASS, both levels
check-floorplan         top PASS (channels 8.64 um, SLVT 10.8%, 8 chains of 611
                        to 612 flops); the partition's is p2's (57.3%, FAIL)
chain-description       PASS
flat-timing             FAIL: setup -36.8 ps at SS (func, capture, bist, tap),
                        +266.4 ps at FF; hold -16.7 ps at SS and -5.7 ps at FF;
                        the paths were not yet read
======================  =========================================================

``make ir-spread`` with the IR scripts of the run of section 5.3 reads VDD
1.470 % (worst at ``u_queue.u_macro``) and VSS 1.565 % (``u_parser3``'s tiles
by the south-west corner), both within the top's 1.6 %, and ``make
ir-combined`` reads 2.402 % (1.25 x (0.356 % + 1.565 %), limit 3 %); its
single-node bad input (``make ir-spread-bad``) reads 3.689 % and fails, as
it should. ``make bist-netlist`` on v3's final netlists passes: every
controller done, no fail, IDCODE read (352 s of simulation). Its planted
fault (``make bist-netlist-bad``) was not run on v3; it was caught on v2.

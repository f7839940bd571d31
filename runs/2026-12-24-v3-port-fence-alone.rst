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

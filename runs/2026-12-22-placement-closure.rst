..
   ===========================================================================
   2026-12-22-placement-closure.rst
   Placed timing of both levels brought within the period
   ===========================================================================

===========================================
Placement Closure of the Partition and Top
===========================================

1 Starting Point
================

The first placement of the committed RTL (run 2026-12-22-spc_top-place, commit
2d15882) left the top at -183.8 ps in func, bist and tap at the slow corner
and the partition at -31.3 ps, with ideal clocks. The worst top paths were
all structural, not logic depth::

   -183.8  u_bist_seq.bist_hold          g_bank[2].u_bank.u_macro/wd_in
   -175.3  u_bist_seq.u_request_sync     u_parser0/bist_start
    -90.2  m_axis_tready                 u_export.queue_level
   -172.2  u_bank_mbist.element[2]       g_bank[2].u_bank.u_macro/wd_in

2 Causes and Fixes
==================

Each fix went into the RTL or the flow SDC, and every later run was started
from synthesis.

- The March C- write data was decoded from the element register into 1,024
  macro data pins. It now comes from a flop (commit 9593624).
- The BIST select left the sequencer and steered every macro input of the
  spine. Each SRAM wrapper now registers it, and the controllers start one
  cycle later (commit 7633fae).
- The export level took ``m_axis_tready`` through its adder. It now drops
  one cycle after the registered transfer (commit 7633fae).
- In the dialog table the cycle-7 close came from ``s7_valid``, which also
  enables 256 record bits. A flop for each bank now holds it (commit
  7633fae).
- After those, the run of commit 7633fae showed the reset tree itself:
  ``u_tap.scan_held`` through the synchronizer's test-mode bypass to
  ``u_intake`` at -119.7 ps (a tck crossing bounded to 941 ps), and the
  partition's internal reset fanout behind its ``rst_n`` pin at -117.3 ps.
  The ``clk`` reset now passes one register at the top and one inside each
  partition (commit 7acd354).
- The flow SDC timed ``scan_en`` against 941 ps, which cost repair on a net
  of thousands of loads at the partition's global route (-305 ps on a
  scan-enable pin). Its setup is cut in the flow SDC only, and sign-off
  times it in mode shift (commit 5d45729).

3 Results
=========

The results are listed in the following table. Setup is the worst of func,
bist, capture and tap at the slow corner, and hold the worst at the fast
corner, from ``flow/report_timing.tcl`` on the placed database with ideal
clocks, 5% derates and 10% on the SRAMs.

=================  ===============  ============  ===========  ===========
Level              Run (commit)     Setup (ps)    Hold (ps)    Cells
=================  ===============  ============  ===========  ===========
spc_parser         2d15882          -31.3         8.1          42,629
spc_parser         7633fae          -4.3          4.9          --
spc_parser         7acd354          -11.0         5.3          --
spc_parser         5d45729          +4.0          4.4          42,338
spc_top            2d15882          -183.8        6.8          40,719
spc_top            7633fae          -119.7        7.0          --
spc_top            5d45729          +2.9          5.1          40,271
=================  ===============  ============  ===========  ===========

The partition lost 15 ps with the registered reset of commit 7acd354 and
gained it back once ``scan_en`` no longer competed for repair. Cells not
recorded for a run are marked with a dash.

Cell counts include the tap cells (3,230 in the partition, 13,328 at the
top). Mode shift has +5,473 ps at the partition and +495.9 ps at the top.
SLVT cells are 15.9% of the partition and 6.0% of the top. The partition's
plan utilization is 51.4% (65.1% by the sign-off figure). Chains are 12 of
460 flops in the partition, and 8 of 600 or 601 at the top with chain 7
made of the 79-flop TAP segment and 521 stitched flops behind three lockup
latches.

4 Not Checked
=============

The top run of commit 5d45729 was placed against views of the placed
partition (written from its 6_place.odb, one corner a session), because
the make rules place the top only against the routed partition. Clocks are
ideal in every figure here, so skew and the tree's hold buffers are not
included.

..
   ===========================================================================
   2026-12-25-c11-clean-rebuild.rst
   Run c11 of 2026-12-25: both levels from an empty build folder at one commit
   ===========================================================================

==========================================================
Run c11: Both Levels from an Empty Build Folder
==========================================================

1 Build
=======

Run c11 is ``make -j2 gds final-timing final-views`` in a fresh clone of
commit da5ef20, with ``build`` linked to an empty folder. The two levels
were built side by side, the partition at 8 threads and the top at 7 (the
Makefile's ``THREADS`` and ``TOP_THREADS``), since the top reads the
committed partition views. The hand-off (``make handoff``), the chain
description and the committed top SDCs followed (commit a9f84f9, whose flow
inputs equal da5ef20's), then both sign-off runs and the project's own
checks. Every figure below is from that one build folder.

The one change against run w3 is in the top's ECO fix-up (da5ef20): its
hold margin is 10 ps (was 5), since w3 read +4.6 ps at FF through the views
and +1.0 ps in flat timing on the same path (``u_parser2``'s descriptor
register to ``u_intake.port_fields[520]``). On w3's final top 237 endpoints
lay below 10 ps at FF. The fix-up has no setup repair after its delay
buffers, so an endpoint whose setup slack at SS is below 40 ps
(``eco_post_setup_guard``) keeps its path: on w3 the worst of the 237 was
``g_bank[1].u_bank.u_macro/wd_in[4]`` at +30.8 ps, and a BUFx2 takes about
25 ps at SS. A first version read the setup slack inside the loop over the
hold path ends and stopped OpenSTA on an assertion, since the new search
frees those path ends; the slack is now read after the loop (tried on w3's
final top before the run).

Wall time from the empty folder to both GDS: 96 minutes. Stage times
(seconds, build logs):

==========  =====  =====  =====  ======  ====  =====  ======  ======  ======
Level       synth  place  tree   route   mend  ECO    ECO     fix-up  clock
                                               setup                  ECO
==========  =====  =====  =====  ======  ====  =====  ======  ======  ======
partition   89     217    327    1,366   0     45     955     424
top         30     128    575    1,675   0     56     1,214   1,248   397
==========  =====  =====  =====  ======  ====  =====  ======  ======  ======

"place" counts floorplan, grid, scan, global and detailed placement. Both
route stages ended without a violation, so neither mend stage had a net to
route.

2 Repeatability
===============

The partition repeats run w1 (and w3): its netlist and its three views are
byte-identical to the committed ones, and its sign-off figures are w1's.
Its final database differs from w3's in 195 bytes.

The top does not repeat w3 exactly. Its synthesis, floorplan, grid, scan
and global placement databases are byte-identical to w3's; its detailed
placement database differs in 12 bytes, which a dump of every instance's
master, location and orientation shows to be orientation flips of
``u_bist_seq.u_status_sync.meta[11]`` and ``meta[2]`` and of the buffer
``wire1692`` (same sites). The clock stage's log then differs by 0.1 ps in
three ``tck`` stage lines, the route stage ended with no marker where w3's
had one at ``u_queue.u_macro``, and every later stage differs. The same
inputs at the same thread count thus gave two different top layouts; the
cause inside the detailed placer was not found. The block clock ECO's two
pins (``u_parser0/clk`` and ``u_parser3/clk``) were those of w3's layout and
served this one too: the clock stage's lines for the partition pins are the
same as w3's (``u_parser0`` at 173.8 ps and ``u_parser3`` at 176.4 ps with
no stage; ``u_parser1`` and ``u_parser2`` given one, to 179.6 and 182.6 ps).
The top's detailed placement is listed as a weakness in the README.

3 ECO fix-up
============

.. code-block:: text

   fix-up (top)            w3 (5 ps)        c11 (10 ps, 40 ps guard)
   delay buffers           23               341
   kept by the guard       -                2  (u_reg_relay.reg_rdata[7] and [4], D)
   slew mend               7 buffers        1 buffer (29 pins over 290 ps, 28 left)
   hold after fix-up       +4.6 ps          +3.7 ps  (flow SDC, both corners)
   hold after clock ECO    +4.6 ps          +7.2 ps

The fix-up times on the ECO's own extraction, and its new wires are routed
after it, so its end figure lies below the margin.

4 The top through the views
===========================

Final timing through the partition views (``make final-timing``), every
mode:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +18.7 ps, hold +20.5 ps
   func, capture, bist, tap at FF:  setup +235.3 ps, hold +7.2 ps
   shift at SS and FF:              setup +59.2 and +381.9 ps, hold +20.5 and +7.2 ps

Worst setup: the stream inputs into ``u_parser1`` (``s1_axis_tvalid``,
+18.7 ps), then ``u_dialog_table.s6_sequence[7]`` to ``record_data[10]``
(+20.5 ps). Worst hold at FF: ``u_parser1`` to
``u_intake.port_fields[292]`` (+7.2 ps).

5 Flat timing
=============

``make flat-timing`` on c11's final netlists (both levels with their SPEF):

.. code-block:: text

   func, capture, bist, tap at SS:  setup +16.6 ps, hold +8.0 ps
   func, capture, bist, tap at FF:  setup +235.0 ps, hold +4.9 ps
   shift at SS and FF:              setup +59.2 and +381.9 ps, hold +20.5 and +4.9 ps
   FLAT TIMING PASS: 10 runs, setup met at the slow corner and hold at both

Hold at FF rose from +1.0 ps (w3) to +4.9 ps. Its worst path is still
``u_parser2``'s descriptor register to ``u_intake.port_fields[520]``, now
2.3 ps below the top's figure through the views; next come paths inside the
partitions at +5.0 ps (``u_crc.crc[32]`` to ``u_lane.result[32]``), the
partition's own +5.0 ps. Worst setup is inside the partitions (+16.6 ps,
``u_merger.desc_data[237]``), the partition's own +15.3 ps.

6 Sign-off
==========

6.1 Partition
-------------

``signoff run signoff/spc_parser.toml --record`` on c11's partition:
SIGNOFF PASS, 30 passed (frozen, antenna, levels and record not
applicable). Setup +15.3 ps, hold +5.0 ps at FF, 37.58 mW, IR drop 0.356%,
die 15,676 um², cell area 5,861 um² (sign-off's count, fill, decap and taps
aside), clock-pin slew 49.7 ps, port skew 37.3 ps.

6.2 Top
-------

``signoff run signoff/spc_top.toml --record`` on c11's top, after the
partition's run: SIGNOFF OPEN, 30 passed (frozen, antenna and record not
applicable), ``levels`` among them, and ``ir`` open under its ``tool:``
row: 3.6884% on VDD at ``u_parser2`` and 3.7753% on VSS at ``u_parser3``,
the partitions' single nodes, at 194.21 mW. The same figures as w3's: the
analysis is unchanged (signoff 1.6d; ``--only power,ir,levels`` on w3's top
on the same day read them too). Other figures: setup +18.7 ps, hold +7.2
ps, clock-pin slew 43.6 ps at TT, port register skew 32.3 ps at SS,
electrical 31 of 31, router violations 0, drc 3 of 3, coverage 93.7% of
lines and 93.5% of branches, mutants 96.7% (29 of 30, the held-``wdata``
survivor) and 100% in control, synthesized cells 24,527, throughput 28,914
bytes per 1,000 cycles, wire length 621,538 um.

7 The project's own checks on c11
=================================

.. code-block:: text

   make check-floorplan           partition FAIL: utilization 57.3% (band 55% to 57%);
                                  top PASS: SLVT 8.9%, chains 611 to 612, channels 8.64 um
   make four-state                PASS at RTL and on the netlists, four partitions traced
   make scan-shift                PASS at both levels
   make view-compare              PASS: worst check -2.64 ps at TT (tolerance 3 ps), arcs and tree 0.00 ps
   make bist-netlist              PASS: all controllers done, no fail, IDCODE read
   make bist-netlist-bad          PASS: the planted stuck bit reads lane 3 of every partition failed
   make flat-timing               PASS (section 5)
   make ir-spread                 PASS: VDD 1.470%, VSS 1.568% (limit 1.6%)
   make ir-spread-bad             PASS: the single-node run fails at 3.688% on VDD, as sign-off does
   make ir-combined               PASS: 2.405% = 1.25 x (0.356% + 1.568%)
   make chain-description         PASS: top 8 chains of 611 to 612, partition 12 of 460 to 461;
                                  chain 7 under the SCAN instruction 532

``make check-floorplan`` stopped after the partition's check failed on its
utilization, before the top's; the top's was then run by hand with the same
command (``LEVEL=spc_top CHECK_STAGE=final``). Two make calls run side by
side in one checkout (the hand-off and flat timing) stopped each other: both
rewrote the same stamp files' ``.new`` copies. The stamps themselves were
intact, and the two targets were run again one after the other.

8 Layout
========

``runs/spc_top_plan.png`` is c11's final top (``make plan-picture-spc_top``).

9 Release runs
==============

Both release runs (``--release``, own ``--out``) were made on c11's build
at commit 9ec73c1:

.. code-block:: text

   spc_parser   SIGNOFF PASS, 31 passed (record compared: 16 of 16)
   spc_top      SIGNOFF FAIL, 31 passed, failed: ir (the release bars fail an open item)

The top's one failure is the IR ``tool:`` row, with the figures of
section 6.2. Release 1.1 goes out with it listed, as release 1.0 did.

10 SCAN test mode check
=======================

``make tap-static`` (commit 03abd88) runs the RTL bench's TAP tests in
Verilator with ``tb/spc_tap_static_check.sv`` bound to the top. It asserts
that ``u_tap.scan_held`` changes only on the ``tck`` edge that leaves
Update-IR (or with ``trst_n``) and only while the block is idle, the two
rules on which the static crossing entry of ``u_tap.scan_held`` rests.

.. code-block:: text

   tap:        PASS, 2 changes of scan_held, 0 violations
   reset_tap:  FAIL, 4 changes, 2 violations
               scan_held rose while the logic is not idle: tvalid 1111 open 1111 (clk cycle 858)
               scan_held fell while the logic is not idle: tvalid 1111 open 1111 reg_req 1 (clk cycle 1140)
   bist:       PASS, 0 changes
   registers:  PASS, 0 changes
   TAP STATIC FAIL: reset_tap

The bench's ``reset_tap`` test loads SCAN and later pulses ``trst_n``
while all four streams carry messages. Both changes came on legal edges,
and the bench passes, because no reset edge or BIST run was in flight. The
idle rule is an integration rule (Integration Notes, section 8.2) that this
test does not follow, so the check is listed as an open item and the test
is left as it is. ``make tap-static-bad`` fails each of three bad TAP
copies (``scan_held`` also set in Capture-DR, decoded on the falling edge,
and a SCAN code that is never loaded). The crossing entry's reason now
states both rules; ``signoff run --only crossings`` on it passes (c11's
build, commit 03abd88). The check does not run on the netlists, and its
idle condition reads the ports, so a lane still parsing after its last
beat is not seen. Test-Logic-Reset through ``tms`` with SCAN selected is
not exercised by the bench.

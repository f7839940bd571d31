..
   ===========================================================================
   2026-12-26-c18-repairs.rst
   Run c18: four repairs laid out at both levels
   ===========================================================================

===================================================
Run c18: Four Repairs Laid Out at Both Levels
===================================================

1 Cause
=======

Four faults were found after the layout of c17, and all four are repaired
in one new build of both levels:

- The dialog table's age was ``(s - last_seen) mod 4096``, so an entry
  idle for 4,096 lookups or more looked young and could outlive a dialog
  hit moments before.
- A partition fell below its throughput bound when short messages
  followed a long one, because a lane waiting with a finished result took
  no message until the head of line had left.
- ``LANE_BUSY`` read 0 for the one cycle in which a finished result moved
  into the lane's result register.
- ``scan_en`` was held by case analysis in every sign-off mode, shift
  included, so none of its paths was timed, and the partition's Liberty
  views had no setup check on it.

Each RTL change names its failing test in the Specification's RTL freeze
table (section 13).

2 Repairs and Their Tests
=========================

The tests were written from the Interface Specification apart from the
RTL, and each was run on the RTL before the repair. The figures below are
from those runs and from the runs at 996a447 and later.

.. code-block:: text

   test                                  before the repair                    after
   top test=evict_age                    FAIL: record of K1 (hit 50 lookups   PASS, every sequence, all four banks
                                         before) instead of K0's
   partition test=lane_busy              FAIL: bit 0, read 325 cycles after   PASS
                                         the first beat of message 30
   make throughput-mix, LANES 6          5,193  5,289  4,849  4,863           5,319  5,336  5,010  4,932  (bound 5,100)
   make throughput-mix, LANES 10         7,894  8,000  7,971  7,298           7,894  8,000  7,971  7,931  (bound 7,600)
   (mixes: 300 only, 800 only, 800 and 300 in turn, 800 then five of 300)

The dialog table's ages now saturate at 2,048 lookups, and an age scrub
rewrites ``last_seen`` of a valid entry found 2,048 or more lookups old to
``s - 2048``. A bank is visited in the issue cycle and the next of a lookup
that does not select it, once it has waited four lookups; a bank that has
waited six holds the next issue that selects it. A row is therefore visited
at least once in 1,792 lookups and no stored age reaches 4,096. The
``evict_age`` run covers both banks of each half, with K1 hit and with K0
hit, over 4,100 and over 12,000 lookups.

In the partition, a lane waiting with a finished result, or whose
serializer holds the word with the message's last byte, takes the next
message into its buffer and starts it once its parse units are free. The
writer prefers lanes whose parse units are free, and the order FIFO holds
three entries a lane. ``LANES`` 10 now meets its bound for every mix. At
``LANES`` 6 the two mixed runs stay below 5,100: lanes also wait while the
one writer fills another lane, which the single-port buffer cannot hide.
The miss is listed in ``signoff/pending`` (``throughput_mix``).

``scan_en`` is now free in shift at both levels, with an input delay
referred to ``clk`` as ``scan_in`` has (3 ns at the top, 4 ns at the
partition). The flow keeps its setup false path for repair alone, and the
views are written with the setup check (``timing_views`` in
``flow/views_final.tcl`` and ``scripts/view_compare.tcl``).

The functional sign-off groups at 17e1507 and before it:

.. code-block:: text

   level       coverage (lines, branches)   mutants (all, control)
   partition   97.0%, 97.4%                 29 of 30, 20 of 20
   top         93.9%, 93.7%                 28 of 30, 19 of 20

The partition's survivor (``active`` held at 1 in the set term of
``waiting``) changes nothing, since ``parse_last`` is high only while the
lane parses. Two of the top's survivors change only how often the age
scrub visits a bank (its pace threshold, and bank 0's visits in another
lookup's cycles), which no age sequence can show, since every age stays
below 4,096 either way; the third is the register relay's held
``wdata``, listed before.

3 The Partition of c18
======================

The partition was built from an empty folder at 996a447 with ``make
gds-spc_parser final-timing-spc_parser final-views`` (7 threads, the
routed stages at one thread and the router at 7). Its views and hand-off
SDCs were committed at 219571d. Stage times (seconds):

.. code-block:: text

   synth  place*  tree  route  ECO setup  ECO    fix-up           finish  views (3)
   104    205     500   3,134  79         1,486  1,539 (third)    70      422

   * floorplan, grid, scan swap, global and detailed placement

The fix-up ran three times:

- The first stopped in its detailed route on ``DRT-1231``: the SE pin of
  ``g_lane[5].u_lane.u_sdp.address_high[0]`` had no access point. Its net
  (``net1373``, a branch of the ``scan_en`` tree) was not among the
  touched nets, so its wire from the ECO round was kept; the cell's
  neighbourhood was the same as in the ECO database. The top's fix-up had
  met the same error on run r1 and routes every net again since. The
  partition now does too (``eco_post_route_all``, de65e9b).
- The second finished with no router violation, but routed again its
  setup fell from +15.3 ps (the repair's estimate) to -11.4 ps at SS,
  from the order FIFO's registered read address through the head select
  to ``u_merger.desc_data[244]`` (29 levels, launch clock 87 ps later than
  capture). The fix-up now repairs to a margin of its own,
  ``eco_post_setup_margin``, 40 ps at the partition (2fef92a).
- The third repaired to +40.4 ps (84 cells resized, 2 pin swaps, 17 delay
  buffers, 253 nets routed again) and ended at +13.1 ps at SS.

Figures from the flow's final timing and the project's checks:

.. code-block:: text

   setup at SS (every mode)            +13.1 ps   g_lane[4] remaining[6] to u_buffer addr_in[7]
   hold at FF                           +3.5 ps   (shift), +4.6 ps in the flow's own timing
   scan_en in shift at SS           +3,896.9 ps   to g_lane[0].u_lane.u_parse_gate SE (4 ns budget)
   cell area (floorplan check)         5,861 um2, utilization 56.4% (band 55% to 57%)
   SLVT share                          16.4%
   scan chains                         12 of 468 to 469 flops
   make view-compare                   PASS at SS, TT and FF: checks 1,608 (1,602 on c16s1, scan_en's
                                       setup now among them), worst -2.58 ps at TT; early arcs
                                       +29.96 ps at SS and +15.78 ps at FF (not judged)

The Liberty views now carry a ``setup_rising`` check on ``scan_en`` beside
its hold check, and the shift hand-off SDC gives ``scan_en`` an input delay
of 4,000 ps referred to ``clk`` in place of case analysis.

4 Partition Sign-off
====================

``signoff run signoff/spc_parser.toml --record -j 2`` at 219571d (signoff
1.6d) ended in SIGNOFF FAIL on one check, ``clocks``: the port register
skew at SS is 48.74 ps against 47.05 ps in func, capture and bist, 11 of
494 port registers over, the earliest ``u_merger.desc_data[240]`` at
225.6 ps against a mean of 274.4 ps. c16s1 read 39.8 ps. Every other
check passed, among them ``slack`` (72 of 72, setup and hold in every
mode at SS and FF, ``scan_en`` timed in shift), ``equiv``, ``gatesim``
(18 of 18 from random starts and from all ones), ``lvs``, ``drc``,
``ir`` and ``coverage``. The tree was not changed in this run, so the
skew is a result of the new placement of the merger's descriptor
register, which the clock stage does not balance against the other port
registers.

5 Four-state Netlist Run and the Merger Reset
=============================================

CI on a fresh clone at 2fef92a (``.ci/run``, empty HOME) passed 17 steps
and failed ``four_state_netlist``: on the synthesized netlists,
``desc_valid`` of all four partitions went unknown at 1,270 ns of the
traffic case, and ``desc_ready`` one cycle later. A dump of
``u_parser0`` traced the unknown back to the unwritten entries 4 and 5 of
the merger's order FIFO and to three flops of its read port: synthesis
maps the 18-entry FIFO to a memory with a registered read address, and
the head read of the empty queue carried X into the logic of
``desc_valid``, which the RTL masks with the level. The gate-level runs
of sign-off (``gatesim``, random starts) passed on the same netlist, so
the silicon does not depend on the unwritten entries, but the four-state
run is the check that no control output is unknown after reset.

The FIFO's entries are now cleared by ``rst_n`` (b132b50). With that RTL
the partition was synthesized again and ``make four-state-netlist`` passed
(the traffic case with no unknown handshake and records from every
partition). The c18 layouts are of the RTL before this change.

6 The Top of c18, Built Against c18's Views
===========================================

The top was built from an empty top folder at 219571d against the
committed c18 views (``make gds-spc_top final-timing-spc_top``, 7
threads). Stage times so far (seconds): synthesis 43, floorplan to
placement 220, tree 770, route 3,325, ECO setup step 80, ECO 1,921. The flow's own
figures, in its ``flow`` mode:

.. code-block:: text

   stage                  setup WNS (ps)        hold WNS (ps)
   tree, repaired         -87.2 (c17 -18.1)     +5.0
   route, global          -90.1                 -26.4
   route, repaired        -71.2                 +4.1
   ECO setup step         -79.5 to -45.3        --
   ECO                    --                    -15.2 to -11.5 at FF (c17 -35.9 to +2.5)

The worst paths of the ``flow`` mode start at ``test_mode``: to
``u_reg_relay.reg_rdata`` through the reset bypass (-65.1 ps at the tree,
under the 941 ps bound of the ``clk`` to ``reg_clk`` crossing, counted from
the mean ``clk`` arrival of 481.3 ps) and to ``u_parser0/test_mode`` after
the ECO's setup step (-45.3 ps). No sign-off mode times these paths, since
every mode holds ``test_mode`` by case analysis; the ECO round and the
fix-up repair with the test pins held. The ECO round (1,921 s, 264 cells
changed, 518 nets routed again, no router violation) left hold at -11.5 ps
at FF for the fix-up's delay buffers. The fix-up was still running when
this record was written, so the top has no final timing, flat timing or
sign-off run in c18.

7 CI
====

``.ci/run`` on a fresh clone at 2fef92a, with an empty HOME, took 55
minutes beside two layout runs and a sign-off run: 17 passed and 1 failed
(``four_state_netlist``, section 5). The steps that changed: the
partition's functional sign-off with coverage 115 s, the top's 787 s
(coverage 282 s of it when run alone), and ``throughput_mix_bad`` 24 s.

8 What Is Open
==============

- Neither level is signed off on c18. The partition fails ``clocks`` on
  port register skew (section 4), and the top has no final database.
- The RTL of main (a72531d) clears the merger's FIFO entries by reset and
  has not been laid out. Both levels must be built again from it, and the
  partition's views committed again, before either can be signed off.
- ``make throughput-mix`` misses the bound at ``LANES`` 6 for the two
  mixes of long and short messages (``signoff/pending``).
- Two of the top's mutation survivors change only the age scrub's pace
  (section 2), which no functional test shows.
- The IR ``tool:`` row and ``make tap-static`` stand as before.

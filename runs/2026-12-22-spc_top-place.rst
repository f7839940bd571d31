..
   ===========================================================================
   2026-12-22-spc_top-place.rst
   First top-level run through placement
   ===========================================================================

==============================
spc_top Placement, First RTL
==============================

1 Run
=====

The top was taken from synthesis to 6_place.odb with ``make place`` at 6
threads, on the RTL and constraints of commit 2d15882, with the four
partitions as hard macros read from the partition's abstract LEF and its
one-corner Liberty views (LANES 6). Clocks are ideal. Every stage took
about a minute or less: synthesis 24 s, floorplan 14 s, power grid 10 s,
scan swap 7 s, global placement 51 s, placement and repair 68 s, and each
of the ten timing runs 9 to 10 s.

2 Floorplan
===========

The die follows from the partition's outline. The partitions stand in a
column on the west edge with 8.64 um channels (8 um rounded to the 2.16 um
row and M4 grid), so the core is 4 x 120.96 + 3 x 8.64 = 509.76 um tall.
The spine holds the half-A banks (MY, pins east) at x = 149.0 um, 40 um of
compare logic, and the half-B banks and the export queue (R0, pins west) at
x = 222.5 um, all centred on the core's mid-height. The die is
263.952 x 514.080 um, against the plan's 250 x 500.

The first power grid ran core M5 and M6 straps along the partitions' edges,
up to 1 um inside their outlines, where the abstract LEF obstructs M1 to
M6. A halo of 2 um on the partitions' macro grid removed them, and
``check_power_grid`` passed on VDD and VSS in both versions.

3 Results
=========

The placed figures are listed in the following table.

================================  ===============
Figure                            Value
================================  ===============
cells after synthesis             24,321
placed cells (taps included)      40,719
tap and end cells                 13,328
scan flops, chains                4,717 in 8
lockup latches                    3 (chain 7)
utilization, plan figure          8.0%
utilization, signoff figure       61.5%
SLVT share of cells               5.8%
================================  ===============

Chain 7 carries the 79 flops of the TAP segment ahead of 520 stitched
flops, and chains 0 to 6 carry 599 or 600. The slack of each mode is listed
in the following table. Hold is met everywhere, and setup is met at the
slow corner in shift only.

========  ===========  ===========  ===========  ===========
Mode      Setup slow   TNS slow     Setup fast   Hold fast
          (ps)         (ps)         (ps)         (ps)
========  ===========  ===========  ===========  ===========
func      -183.8       -8,006.7     135.6        6.8
capture   -175.3       -832.8       135.6        6.8
shift     111.0        0.0          404.3        6.8
bist      -183.8       -8,006.7     135.6        6.8
tap       -183.8       -8,006.7     135.6        6.8
========  ===========  ===========  ===========  ===========

4 Worst Paths
=============

The failing paths fall into three groups, all of them set by the RTL or by
the partition's port budgets rather than by the flow.

.. code-block:: text

     slack_ps  depth  startpoint                                endpoint
       -183.8     10  u_bist_seq.bist_hold$_DFF_P_/QN           g_bank[2].u_bank.u_macro/wd_in[44]
       -175.3      1  u_bist_seq.u_request_sync.sync_out$_DFF_P_/QN  u_parser0/bist_start
        -90.2     12  m_axis_tready                             u_export.queue_level[6]$_SDFF_PN0_/D

- BIST select. ``u_bist_seq.bist_hold`` selects the BIST multiplexers in
  front of all four banks and the queue, over 1,000 data bits. From its
  flop at mid-spine to bank 2's write-data pins (40 to 76 um up the bank's
  west edge) it takes 10 cells. A copy of the select registered in each
  bank wrapper would remove the path.
- Partition BIST start. The partition view asks for ``bist_start`` 444 ps
  (and ``rst_n`` 441 ps) before the clock edge, because both fan out to
  every lane register inside the partition. The request synchronizer sits
  at mid-spine, 265 um (Manhattan) from the pin of ``u_parser0``. A
  register at each partition's input, inside the partition or beside its
  pins at the top, would give the top a full cycle.
- Export credit. ``m_axis_tready`` feeds the 7-bit ``u_export.queue_level``
  counter through 12 cells. The port's input budget lets it arrive 380 ps
  into the cycle.

5 Open Items
============

The top's flops are placed in the middle of the spine, so the south strip
holds only the pins. Bank orientation was not studied: the control pins
(``ce_in``, ``we_in``, ``addr_in``, ``clk``) are at the top end of each bank
and ``rd_out`` at the bottom, so flipping the upper banks would shorten one
of the two table paths and lengthen the other. The M6 to M7 and M8 to M9
cut pitches are untested by DRC. No sign-off check was run.

..
   ===========================================================================
   2026-12-22-spc_parser-route.rst
   Partition clock tree, routing, GDS and final views
   ===========================================================================

=====================================
spc_parser Clock Tree and Routing
=====================================

1 Run
=====

The partition was taken from 6_place.odb to final.gds and the routed views
with ``make gds-spc_parser final-timing-spc_parser`` at 8 threads, in a
build root of its own, from a copy of the working tree on
commit c57ce76 with its uncommitted RTL and flow edits. The RTL list was
given on the command line, as in the placement run. Detailed routing took
976 s, the clock tree 257 s, finish 59 s, streaming 6 s and each view
about 37 s.

2 Clock Tree
============

The six lane buffers were taken off the clock before the tree was built.
The tree uses BUFx12f, BUFx8 and BUFx4 (LVT) with clusters of 20 sinks
within 40 um, and clock wires are estimated on M5. The tree builder split
``clk`` into a register tree (``clk_regs``, 863 free flops) and a tree to
the 12 lane clock gates, and balanced the two within 4 ps at the slow
corner, so no balancing buffer was added.

The first placement of the SRAM clock pins hung each pin on the nearest
register leaf net. The tool's lines (tree stage, fast corner) show the result:

.. code-block:: text

   clk  fast  macro       6   180.1   199.1   223.0    42.9
   clk  fast  register 5520   149.5   169.8   198.2    48.7
   hold  -12.5  next_address[7] -> g_lane[0].u_buffer.u_ram/addr_in[7]

The leaf net carried 69 fF, with a 113 ps slew and 49 ps of wire delay at the
SRAM pin, so the SRAM was clocked up to 80 ps after the flop that feeds it,
on top of its 50 ps hold time. Each SRAM now gets a leaf buffer of its own,
placed on the nearest leaf buffer and fed from the same net. That took the
worst hold after the tree's repair from -12.5 to -7.7 ps, but the SRAMs
still arrive about 25 ps after the register mean, because the new buffer
drives the whole distance to the pin.

The clock figures are listed in the following table (late arrivals,
estimated at the tree and extracted after routing).

==========================  =========  =========  ==========  ==========
Figure                      tree slow  tree fast  final slow  final fast
==========================  =========  =========  ==========  ==========
register mean (ps)          295.8      169.5      295.9       171.0
register skew (ps)          87.5       62.1       95.8        64.5
SRAM mean (ps)              319.6      195.1      317.0       193.4
==========================  =========  =========  ==========  ==========

3 Routing
=========

Global routing had no overflow. Setup and hold were repaired on the global
route's parasitics, and decap and filler cells of all three Vt flavours were
placed before detailed routing, which ended with no violation after five
iterations. ASAP7 has no antenna rules, so no diode was needed.

The timing after each stage is listed in the following table (func mode
and flow SDC, WNS in ps).

===============================  =========  =========
Stage                            setup      hold
===============================  =========  =========
6_place                          4.8        4.8
7_cts, repaired                  -30.8      -3.1
8_route, global route            -313.5     -23.8
8_route, repaired                -0.2       4.4
final, func slow (extracted)     -1.7       -8.9
final, func fast (extracted)     223.5      -4.5
final, shift fast (extracted)    5632.4     -0.2
===============================  =========  =========

The setup miss after the tree is the ``test_mode`` fanout into lane 5's
SRAM in the flow SDC, where the test pins are free. Repair on the global
route met both checks. After extraction four hold paths at the fast
corner and two at the slow corner are short by under 9 ps, and one setup
path by 1.7 ps.

4 Results
=========

The routed figures are listed in the following table.

==============================  ==========
Figure                          Value
==============================  ==========
global route overflow           0
router violations               0
antenna violations              0
cell area (um2)                 5,819.5
utilization, plan figure        54.1%
utilization, signoff figure     67.0%
filler and decap cells          48,362
==============================  ==========

5 ECO
=====

``make eco-spc_parser`` (flow/eco.tcl, 4 threads, 758 s) read the extracted
parasitics, repaired hold and setup, fixed every unchanged cell while the new
ones were legalized, destroyed the wires of the 448 nets on the 230 changed
cells and routed them again. Detailed routing ended with no violation. The
result was extracted and timed in a scratch folder with flow/finish.tcl, and
is listed in the following table.

===============================  ==========  ==========
Figure (ps)                      8_route     9_eco
===============================  ==========  ==========
func setup, slow                 -1.7        1.3
func hold, slow                  -8.9        7.7
func hold, fast                  -4.5        0.0
shift hold, fast                 -0.2        4.8
===============================  ==========  ==========

The ECO's own report reads setup and hold from the global route's estimate
after detailed routing, and its figures (41.8 and -62.2 ps) are not to be
used. The flow SDC, in which ``scan_en`` is free, shows -93.9 ps of setup on
the ``scan_en`` fanout after the ECO, which no sign-off mode times.

6 Open Items
============

The final database, GDS and views are still made from 8_route.odb, and the
top was built on those views, so the ECO result is not in the delivered
layout. The register skew of 96 ps at the slow corner comes from the gated
lane trees, and was not checked against sign-off's port skew limit. Bist
and capture were not timed on the ECO database. No sign-off check was run.

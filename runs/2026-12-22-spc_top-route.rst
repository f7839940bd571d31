..
   ===========================================================================
   2026-12-22-spc_top-route.rst
   Top clock tree and global route on routed views
   ===========================================================================

====================================================
spc_top Clock Tree and Global Route, Routed Views
====================================================

1 Run
=====

The top was built with ``make gds-spc_top`` at 6 threads in the same build
root as the partition's routed run, from synthesis onwards,
on the routed partition's abstract LEF and its slow and fast views. It
reached 7_cts.odb. Global routing did not converge before the run had to
be stopped, so the top has no routed database and no GDS.

2 Clock Tree
============

The five SRAMs were taken off the tree and each was given a leaf buffer of
its own. The tree builder put the four partitions on a macro tree with the
view's insertion delay (max_clock_tree_path 282 ps at the slow corner) and
added delay buffers ahead of the register tree. The clock figures after the
tree are listed in the following table (late arrivals in ps).

==========================  ==========  ==========
Figure                      slow        fast
==========================  ==========  ==========
clk register mean           681.7       418.6
clk register skew           97.4        88.1
clk macro pins (min, max)   208, 793    141, 522
reg_clk register mean       188.3       128.1
tck register mean           284.9       183.0
==========================  ==========  ==========

The partitions' clock pins arrived at 205 to 306 ps, so their own registers
stood at about 490 to 590 ps, 100 to 190 ps ahead of the top's registers.
The worst paths into the partitions show it:

.. code-block:: text

   -290.4  u_bist_seq.start_delayed  -> u_parser3
   -288.6  partition_rst_n           -> u_parser1
   -283.9  test_mode                 -> u_parser0

flow/cts.tcl now adds BUFx4 stages ahead of each partition's clock pin until
the pin's arrival plus the view's latency is within 15 ps of the register
mean. That step was run on the same 6_place.odb in a scratch folder only
(4 to 7 stages a partition, about 25 ps each), with the following result.

==========================================  ==========  ==========
Figure (ps, slow, after the tree's repair)  stock       aligned
==========================================  ==========  ==========
start_delayed to u_parser3                  -290.4      -209.6
partition_rst_n to u_parser0                -265.8      -207.0
rst_n to u_intake.transport_full[0]         -408.0      -369.8
setup WNS (flow SDC, scan_en)               -616.6      -527.9
buffers in the netlist                      10,098      7,191
==========================================  ==========  ==========

The remaining misses are paths of the top itself. In the flow SDC
``scan_en``, ``test_mode`` and ``rst_n`` are free, and their fanout to the
partitions and the intake takes 600 ps of buffers along the partition
column. Hold was met after the tree (4.4 ps) with 4,764 hold buffers.

3 Global Route
==============

Global routing of 7_cts.odb ran for 30 minutes in the flow without an
answer. A probe with three congestion iterations and ``-allow_congestion``
gave the following table.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1632620        123689            7.58%             1 /  0 / 242
   M3             2064428        359372           17.41%             0 /  3 / 159
   M5             1659184        301006           18.14%             0 /  3 / 139
   M7             1187867        147943           12.45%             0 /  2 / 103
   Total          9311627       1132697           12.16%             6 /  8 / 863

The usage is low, and the overflow sits in a few places. 233 of the 751
congested gcells list one net (``net2277``), which joins two repair
buffers at (6.7, 198.0) and (142.3, 197.5) um straight across u_parser2.
The routed partition's abstract blocks M1 to M6 over the whole partition,
and M7 runs vertically, so no horizontal track crosses a partition. A
horizontal net between the west strip and the spine must go round through
an 8.64 um channel. The other hot spot (184 gcells at x 140 to 160 um,
y 160 to 200 um) is at the half-A banks' pin edge beside the partition
column.

4 Open Items
============

The top needs a floorplan in which nothing crosses the partition column
horizontally: ports on the west edge that the spine drives must move to the
channels, or their repair buffers must be kept out of the partitions'
rows. Until then the top has no routed layout, no GDS, no extracted timing
and no final views. The alignment step in flow/cts.tcl has not been run
through routing. No sign-off check was run.

5 Repeat on Commit 5d45729
==========================

The top was built again by ``make gds-spc_top`` in a separate
build root, on the partition routed from the same commit (setup
+2.9 ps and hold -15.0 ps in the flow's extracted report, no overflow and no
router violation). The tree's repair left the top at -233.3 ps setup and
-21.7 ps hold in the flow SDC, with register insertion of 681 ps mean and
111 ps skew at the slow corner and 426 ps spread over the macros' clock
pins. Global routing again gave no answer after pin access, and the run
was stopped after 17 minutes. The cause above stands.

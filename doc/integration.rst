..
   ===========================================================================
   integration.rst
   Views and requirements for placing the block
   ===========================================================================


=================================
Merrickhill-SPC Integration Notes
=================================

1 Design
========

Merrickhill-SPC is a hard block in ASAP7 that parses SIP and SDP messages from
four 64-bit AXI4-Stream inputs and sends correlated dialogs on one 256-bit
AXI4-Stream output, at a main clock of 1.0625 GHz (941 ps) at the slow corner
(SS, 0.63 V, 100 C). The top ``spc_top`` contains four placements of the
hardened partition ``spc_parser``, ``u_parser0`` at the north to ``u_parser3``
at the south, and 29 SRAM macros, because ``LANES`` is 6. These are the 24
lane buffers in the partitions, the four dialog banks and the export queue.
The ports and behaviour of the block are given in the Interface
Specification.

The two levels are compared in the following table. The outlines follow from
the floorplan scripts at the partition's die-area goal of 15,700 um².

=========  ===================  ===========================================  ===============
Level      Outline (um)         Signal pins                                  Signal routing
=========  ===================  ===========================================  ===============
partition  129.600 x 120.960    76 west and 369 east, on M4                  M2 to M6
top        260.928 x 514.080    302 west and 259 east on M4, 201 south on    M2 to M7
                                M5
=========  ===================  ===========================================  ===============

The partitions stand in a column along the west edge, 8.64 um apart, each
beside its input stream. The export leaves on the east edge, and the register
port, TAP and scan pins are on the south edge, east of the partition column.
M8 and M9 over the block carry only its power mesh. Setup is timed at SS, and
hold at SS and FF (0.77 V, 0 C).

2 Ports and Timing Budgets
==========================

2.1 Modes
---------

The block is timed in the five modes listed in the following table. The
partition has ``clk`` only and is timed in the first four.

===========  =============  ===========  ==========  =======  ===========  =======  ================================
Mode         ``test_mode``  ``scan_en``  ``trst_n``  ``clk``  ``reg_clk``  ``tck``  Use
===========  =============  ===========  ==========  =======  ===========  =======  ================================
``func``     0              0            0           941 ps   10 ns        20 ns    normal operation, TAP in reset
``shift``    1              timed        free        10 ns    10 ns        10 ns    scan load and unload, clocks in
                                                                                    phase
``capture``  1              0            free        941 ps   10 ns        20 ns    at-speed launch-off-capture
``bist``     0              0            free        941 ps   10 ns        20 ns    March C- through the BIST
                                                                                    multiplexers
``tap``      0              0            free        941 ps   10 ns        20 ns    TAP running at its port budgets
===========  =============  ===========  ==========  =======  ===========  =======  ================================

Every clock has 28 ps of setup and 8 ps of hold uncertainty in every mode.
Cells and nets take a 5% early and late derate, and the SRAM macros take 10%
because their Liberty is typical only. At the top the partition's views take
10% early derate, because their early arcs can be up to 5% shorter than the
late arcs from which the views are written. In ``func`` the output of the
TAP's SCAN decode (``u_tap.scan_held``) is also held at its reset value,
since case analysis does not pass through the asynchronous clear from
``trst_n``.

2.2 Top Port Budgets
--------------------

Each budget is an external delay against the clock named, counted from the
mean arrival of that clock at the block's own registers, so the insertion
delay of section 3.2 is not part of it. Every minimum delay is 0. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The
maximum delays are listed in the following table (ps).

===  =======================================  ===========  ==========================  =========
Dir  Ports                                    Clock        ``func``, ``capture``,      ``shift``
                                                           ``bist``, ``tap``
===  =======================================  ===========  ==========================  =========
in   ``s*_axis_tdata``, ``s*_axis_tkeep``,    ``clk``      425                         3,000
     ``s*_axis_tlast``, ``s*_axis_tvalid``
out  ``s*_axis_tready``                       ``clk``      425                         3,000
in   ``m_axis_tready``                        ``clk``      380                         3,000
out  ``m_axis_tdata``, ``m_axis_tlast``,      ``clk``      380                         3,000
     ``m_axis_tvalid``
in   ``reg_req``, ``reg_we``, ``reg_addr``,   ``reg_clk``  5,000                       5,000
     ``reg_wdata``
out  ``reg_ack``, ``reg_rdata``               ``reg_clk``  5,000                       5,000
in   ``tms``, ``tdi``                         ``tck``      5,000                       3,000
out  ``tdo``                                  ``tck``      5,000                       3,000
in   ``scan_in[7]``                           ``tck``      hold only                   3,000
in   other ``scan_in``                        ``clk``      hold only                   3,000
out  ``scan_out``                             ``clk``      hold only                   3,000
===  =======================================  ===========  ==========================  =========

``tdo`` leaves on the falling edge of ``tck`` and is taken on the next rising
edge. In ``shift`` the tester runs ``tck`` at 10 ns, so ``tdo`` has 5 ns from
its edge and the 3 ns budget leaves 2 ns. ``scan_in[7]`` feeds the TAP
segment at the head of chain 7 and is therefore referred to ``tck``. The
register port keeps its 5 ns budgets in ``shift``. Outside ``shift`` the scan
ports carry no data that is sampled, and only their hold is checked.

The reset pins ``rst_n``, ``reg_rst_n`` and ``trst_n`` are referred to
``clk``, ``reg_clk`` and ``tck`` with a delay of 0 and are bounded by a
``set_max_delay`` of 941 ps without clock latency. Their hold is not checked.
Outside ``shift`` the paths between the clocks, which are the register
relay's handshake, the BIST request and status, and test mode from the SCAN
instruction, have the same 941 ps bound and no hold check. In ``shift`` the
three clocks are in phase, and those paths are timed as ordinary paths.
``test_mode`` is static and is set by case analysis in each mode.
``scan_en`` changes only between shift and capture. Every mode but
``shift`` holds it by case analysis, and ``shift`` times it at 10 ns as an
input with the 3 ns budget of the scan ports, referred to ``clk`` as
``scan_in`` is. The partition's timing views carry its setup and hold
checks, and its hand-off SDC for ``shift`` its input delay.

2.3 Partition Port Budgets
--------------------------

The partition's budgets are counted from the mean ``clk`` arrival at its own
registers, with the same driver and load as at the top. Their derivation is
given in the Merrickhill-SPC Specification, section 9.2. They are listed in
the following table (ps).

===  ============================================  ======================  =======  =========
Dir  Ports                                         ``func``, ``capture``,  Minimum  ``shift``
                                                   ``bist``
===  ============================================  ======================  =======  =========
in   ``s_axis_tdata``, ``s_axis_tkeep``,           500                     0        4,000
     ``s_axis_tlast``, ``s_axis_tvalid``
out  ``s_axis_tready``                             510                     0        4,000
in   ``desc_ready``, ``csr_req``, ``csr_we``,      300                     0        4,000
     ``csr_addr``, ``csr_wdata``, ``bist_start``
out  ``desc_data``, ``desc_valid``, ``csr_ack``,   250                     -20      4,000
     ``csr_rdata``, ``bist_done``, ``bist_fail``
in   ``rst_n``                                     400                     0        4,000
in   ``scan_in``, ``scan_en``                      300                     0        4,000
out  ``scan_out``                                  250                     0        4,000
===  ============================================  ======================  =======  =========

The minimum output delay of -20 ps makes the partition hold its registered
outputs for 20 ps past the clock edge at its registers, which leaves a hold
margin at the top's capture registers. The 4 ns in ``shift`` is the top's
3 ns plus the route between the top's pins and the partition.

3 Clocks
========

3.1 Clocks and Entry Points
---------------------------

The clocks and their entry points are listed in the following table.

===========  ======  ===========================================  ===============================
Clock        Period  Entry at the top                             Logic
===========  ======  ===========================================  ===============================
``clk``      941 ps  west edge, within 3 um of the middle of the  partitions, intake, dialog
                     channel between ``u_parser1`` and            table, export, BIST
                     ``u_parser2`` (y = 257.04 um), beside        controllers, relay ``clk`` side
                     ``rst_n``
``reg_clk``  10 ns   south edge                                   register port front end
``tck``      20 ns   south edge                                   TAP and BIST status
                                                                  synchronizer
===========  ======  ===========================================  ===============================

In the partition, ``clk`` enters on the west edge within 1 um of mid-height.
The three clocks are asynchronous to each other in normal operation and need
no phase relation. In scan shift the tester drives all three in phase at
10 ns.

Each partition has its own ``clk`` tree, built when it is hardened, and its
lane buffers are balanced with its registers. At the top, the ``clk``
registers of the spine and the south strip are on one tree, and each SRAM
clock pin has a leaf buffer of its own on that tree. The four partition
``clk`` pins hang on a branch of their own that starts beside the ``clk``
port. The register tree is delayed at its root, and a partition that comes
early gets buffer stages ahead of its pin, until the partitions' registers
(pin arrival plus the view's latency) and the top's registers meet within
15 ps at SS. That branch is estimated from placement, and on the routed top
of run c11 every partition pin came 37 to 51 ps earlier than the estimate.
The clock ECO therefore measures the branch again on the routed database and
puts each partition pin whose registers come 19 ps or more ahead of the top's
register mean at SS (half the 37 ps of one stage) behind one more BUFx4. On
run c17 that gave ``u_parser0`` and ``u_parser3`` a stage (24.9 and 23.8 ps
early) and left ``u_parser1`` and ``u_parser2`` (9.4 and 7.7 ps). The
export's port registers and the intake registers facing
each partition are on branches of their own, aligned at SS to the register
mean and to that partition's registers. The ``reg_clk`` and ``tck`` trees are
delayed at their roots until their mean arrival is within 15 ps of that of
the ``clk`` registers at SS, to keep hold between the domains in shift.

3.2 Insertion Delay and Skew
----------------------------

Insertion delay is the mean arrival of the rising edge at the sinks, measured
from the clock port of the level on the routed and extracted layout. Skew is
the difference between the latest and the earliest sink. The figures are
given in the following table (ps), for the partition from the final database
of run c16s1 and for the top from the final database of run c17, both of
2026-12-26 (``reports/final_clocks.txt``, after the block clock ECO). The top's row for
macros holds the five SRAM macros and the four partitions' ``clk`` pins
together. The intake port registers are the four groups of ``u_intake`` that
capture one partition's descriptor each; their row gives the range of the four
groups' delays and the largest skew within a group.

=========  ===========  ==========================  ===========  =======  ===========  =======
Level      Clock        Sinks                       SS delay     SS skew  FF delay     FF skew
=========  ===========  ==========================  ===========  =======  ===========  =======
partition  ``clk``      registers                   291.1        104.5    170.8        62.5
partition  ``clk``      lane buffers                302.3        52.3     185.5        32.4
top        ``clk``      registers                   461.0        75.8     279.6        58.4
top        ``clk``      export port registers       454.3        20.5     278.6        18.1
top        ``clk``      intake port registers       455.3-479.6  11.5     276.2-287.4  10.7
top        ``clk``      SRAM macros and partitions  329.5        336.8    200.6        202.5
top        ``reg_clk``  registers                   477.0        64.0     295.0        45.0
top        ``tck``      registers                   453.5        23.0     277.5        21.5
=========  ===========  ==========================  ===========  =======  ===========  =======

The arrival at a partition's registers through the top is the arrival at its
``clk`` pin plus the partition's own register delay from the first row.

4 Resets
========

4.1 Reset Pins and Order
------------------------

The block has one active-low reset for each clock, listed in the following
table.

=============  ===========  =============================  ===================================================
Reset          Clock        Kind                           Requirement
=============  ===========  =============================  ===================================================
``rst_n``      ``clk``      two-stage synchronizer, then   low for at least four ``clk`` cycles with ``clk``
                            synchronous                    running
``reg_rst_n``  ``reg_clk``  two-stage synchronizer, then   low for at least four ``reg_clk`` cycles with
                            synchronous                    ``reg_clk`` running
``trst_n``     ``tck``      asynchronous                   low whenever the TAP is not in use, released with
                                                           ``tms`` high
=============  ===========  =============================  ===================================================

The resets are applied in the following order at power-up.

1. Hold ``trst_n`` low. This keeps the TAP in Test-Logic-Reset with test
   mode and the BIST request off, whatever ``tck`` does.
2. Hold ``test_mode`` and ``scan_en`` low.
3. Start ``clk`` and ``reg_clk`` and hold ``rst_n`` and ``reg_rst_n`` low for
   at least four cycles of their clocks.
4. Release ``rst_n`` and ``reg_rst_n`` in either order. Both are synchronized
   inside the block, so they may be released at any time.
5. Release ``trst_n`` only when the TAP is to be used, with ``tms`` high, so
   that the controller stays in Test-Logic-Reset whichever ``tck`` edge comes
   first.

The ``clk`` reset passes one more register after its synchronizer: one
for the top's own logic and one beside each partition, all loaded in the same
cycle, and then one more in each partition. In test mode both synchronizers are
bypassed and the pins act directly. When ``rst_n`` ends, the streams accept
beats again and the dialog table clears its valid bits in 256 ``clk``
cycles. Descriptors and register accesses wait until the sweep has ended.

4.2 Reset During a Run
----------------------

The effect of each reset on an operation in progress is given in the
following table. The effect of each reset alone is also given in the
Interface Specification, section 4.2.

=============  ===============  ===================================================================
Reset          Operation        Effect
=============  ===============  ===================================================================
``rst_n``      BIST run         Every controller is cleared with its done and fail bits. If
                                BIST_RUN is still selected when ``rst_n`` rises, every controller
                                starts again from the beginning. Otherwise no run follows and
                                BIST_STATUS reads 0.
``rst_n``      scan test        The pin acts directly in test mode and is a pattern input in
                                capture. It is held high during shift.
``rst_n``      register access  A pending request is served once, after the sweep. An access that
                                was acknowledged before the reset may complete with its original
                                read data.
``rst_n``      stream traffic   Messages in the partitions and records in the export queue are
                                lost. After the reset the rest of a cut message is parsed as a
                                new message, and the dialog table ignores it only when its first
                                line is not a start line or it has no Call-ID.
``reg_rst_n``  BIST run         None.
``reg_rst_n``  scan test        As ``rst_n``, for the register port front end.
``reg_rst_n``  register access  ``reg_ack`` falls and the request to the ``clk`` side is dropped.
                                A write that the ``clk`` side has taken takes effect once. A
                                ``reg_req`` still high after the reset is taken as a new access,
                                so the host must reset its side at the same time.
``reg_rst_n``  stream traffic   None.
``trst_n``     BIST run         The BIST request falls and IDCODE is selected, but a run that has
                                started continues to its end. Its done and fail bits remain and
                                are read after BIST_STATUS is loaded again.
``trst_n``     scan test        Test mode from the SCAN instruction falls at once and the test
                                is lost. In a test entered by the pin, it clears the TAP's state,
                                instruction, ``tdo`` and decode flip-flops in chain 7. ``trst_n``
                                must therefore stay high for the whole test.
``trst_n``     register access  None.
``trst_n``     stream traffic   None.
=============  ===============  ===================================================================

5 Power
=======

5.1 Grid
--------

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The
stripes of the grid are listed in the following table (um).

=====  ===================  =====  =======  =====  ======  =========
Layer  Kind                 Width  Spacing  Pitch  Offset  Levels
=====  ===================  =====  =======  =====  ======  =========
M1     rails on the rows    0.018           0.54   0       both
M2     rails on the rows    0.018           0.54   0       both
M5     straps               0.120  0.072    2.7    0.300   both
M6     straps               0.288  0.096    5.4    0.513   both
M7     straps               0.544  0.256    10.8   2.0     top
M8     mesh                 1.6    1.6      25.0   6.0     top
M9     mesh                 1.6    1.6      25.0   6.0     top
=====  ===================  =====  =======  =====  ======  =========

Each level connects M1 to M2, M2 to M5 and M5 to M6, and the top also
connects M6 to M7, M7 to M8 and M8 to M9. The partition's supply pins are its
M6 straps, which the top's M7 straps reach through M6 to M7 vias. The SRAM
macros connect from M4 to M5. Every macro, each partition included, has a
grid halo equal to its placement keep-out, 1 um at both levels.

5.2 Bumps
---------

The top is fed from flip-chip bumps, each a 16 um pad over an M9 strap of its
net. Each rail has its bumps at 50 um pitch on every second M9 strap of the
net. The pad centres in the top's sign-off configuration are given in the
following table, in the top's coordinates with the origin at the lower left
corner.

=======  =====  =============================  =============================
Net      Bumps  x (um)                         y (um)
=======  =====  =============================  =============================
``VDD``  55     11.36 + 50 i, i = 0 to 4       7.04 + 50 j, j = 0 to 10
``VSS``  50     33.16 + 50 i, i = 0 to 4       32.04 + 50 j, j = 0 to 9
=======  =====  =============================  =============================

The ``VDD`` rows are centred on the core, so that the outer two lie 4.9 um
inside its south and north edges and their pads reach beyond the block; the
chip's bump array must be aligned to them. The ``VSS`` rows lie half a pitch
above the ``VDD`` rows, 29.9 um from both edges of the core.

Sign-off feeds each bump at nine points, 2 um apart along its strap under the
pad, and at fewer where the pad reaches beyond the strap (seven on the outer
``VDD`` rows). The positions are written from the top's grid by
``make bump-sources``.
Drop in the package and in the bumps is not part of the figures of
section 5.3.

5.3 IR Drop
-----------

The static drop of the top and that of a partition add at every cell of a
partition. The limit of 3% per rail at 1.25 times the workload power is
therefore shared between the levels, as derived in the Merrickhill-SPC
Specification, section 8.2. The shares and the results of runs c19 (the
partition) and c21 (the top) of 2026-12-27 are given in the following
table. Each drop is that of the worse rail, and the last row is
1.25 times the sum of the two levels' drops (``make ir-combined``).

==============================  ===================  =====  ==========================
Level                           Workload power (mW)  Limit  Static drop
==============================  ===================  =====  ==========================
partition, at workload power    37.5                 0.8%   0.37% (sign-off)
top, at workload power          194.6                1.6%   1.56% (``make ir-spread``)
top, sign-off's single node     194.6                1.6%   3.77%
both, at 1.25 x workload power                       3.0%   2.42%
==============================  ===================  =====  ==========================

The top's workload power is that of the whole block. Sign-off reads each
partition as one node at its centre that carries the partition's whole
current, and those nodes are the top's worst: 3.69% on VDD at
``u_parser2`` and 3.77% on VSS at ``u_parser3``. That node is joined to the
partition's straps only along the line through its centre, so the
partition's whole current enters the top's grid at a few M6 to M7 vias,
where in the layout it is drawn along all 22 straps of each net. The item
stays open under a ``tool:`` row of the project's open items.

On the placed top of run b1, with each partition's 37.6 mW as the only
load, the drop read 2.12% on VDD with the single node and 0.48% with each
partition's current spread evenly over its straps in tiles of about
10.8 um. ``make ir-spread`` gives the top's figure so, from the inputs of
sign-off's own analysis (1.480% on VDD at ``u_queue.u_macro`` and 1.562%
on VSS at ``u_parser3``'s tiles by the south-west corner, run c21),
and ``make ir-combined`` takes the top's share from it.

6 Partition Abstract
====================

6.1 Pins
--------

The partition's signal pins are all on M4, on its west and east edges, as
listed in the following table. The north and south edges have no pins.

=====  ====  ===================================================================
Edge   Pins  Placement
=====  ====  ===================================================================
west   76    ``clk`` within 1 um of mid-height, and the ``s_axis_*`` pins with
             ``s_axis_tdata`` in bit order, placed at least 2 um from the
             corners
east   369   spread evenly from 1 um above the core's lower edge to 1 um below
             its upper edge, about 0.31 um apart, each on an M4 track
=====  ====  ===================================================================

The east pins run from south to north in the following order: ``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``, ``bist_done``, ``bist_fail``,
``bist_start``, ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``,
``csr_ack``, ``csr_rdata``, ``desc_valid``, ``desc_ready`` and
``desc_data``, each bus in bit order. ``rst_n`` is inserted at the middle of
the edge, because it is driven from the top's reset register in the spine.
Each east pin is a 0.084 x 0.024 um shape at the die edge.

6.2 Blockages and Supply Pins
-----------------------------

The abstract is written from the routed partition with every occupied layer
covered, so M1 to M6 are blocked over the partition's area. The top routes
across a partition on M7 only, and M8 and M9 carry the power mesh. The supply
pins ``VDD`` and ``VSS`` are the horizontal M6 straps, 0.288 um wide and
5.4 um apart for each net, which span the core's width. At the top every
partition has a 2 um keep-out for cells.

7 Hand-off Views
================

The views handed over for each level are listed in the following table.

===========  =================================  ==========================================
View         ``spc_parser``                     ``spc_top``
===========  =================================  ==========================================
GDS          yes, lane buffers empty            yes, partition layout included, SRAM
                                                macros empty
LEF          abstract of section 6              no
Liberty      SS, TT and FF                      no
netlist      yes                                yes, instantiates ``spc_parser`` four
                                                times
SPEF         yes                                yes, partitions as blocks
SDC          ``func``, ``shift``, ``capture``,  ``func``, ``shift``, ``capture``,
             ``bist``                           ``bist``, ``tap``
===========  =================================  ==========================================

``make handoff`` collects the views in ``build/handoff`` with a manifest that
names the commit, whether the work tree was clean, and the size and SHA-256
of every file. The partition's LEF, its Liberty views and every SDC are also
committed in ``views/``. The netlists leave out fill, decap and tap cells.
One SPEF for each level serves every corner, because ASAP7 has one set of
extraction rules. The partition's SPEF is read under each of its four
instances.

Each SDC is written from the mode's constraints as read on the final netlist
and parasitics, and needs no other file. It holds the clocks, the case
analysis and the port budgets of section 2, with the port delays referred to
the register clock pin nearest the clock's mean arrival. Each is read again
alone and must time the netlist as its source does.

Each of the partition's Liberty views gives its input setup and hold checks
as tables over the constrained pin's transition, with points at 0 ps and
80 ps, and gives every data input a ``max_transition`` of 80 ps. The checks
are written from the routed partition twice in one session of the corner,
at each of the two input transitions (``flow/views_final.tcl``). A
partition input must therefore be driven within 80 ps at the top. A view
with one value per check, taken at 0 ps, read 96 ps short of the flat path
at 368.6 ps of slew on run w1 (record "Runs w1 and w2: Slew Mend and the
Views' Input Transition", section 3). Each
check is timed from its port with the partition's on-chip variation derates
in place (0.95 early and 1.05 late, 0.90 and 1.10 on the lane buffers),
which ``write_timing_model`` sets aside; the view's arcs and clock insertion
carry no derate, since the top derates them as cell delays. Without the
derates the checks were short by up to 26 ps (run w2, ``rst_n`` at SS).
``make view-compare`` times the routed partition at 0, 40 and 80 ps with
the derates and compares every check within 3 ps (worst 2.57 ps at TT on
the views of run c16s1).

The SRAM macros are the kit's fakeram views and are not part of the hand-off.
Their LEF and Liberty are taken from the kit.

8 Test
======

8.1 Test Access Port
--------------------

The TAP follows IEEE 1149.1 for its state machine and the timing of ``tdi``,
``tms`` and ``tdo``. ``tdo`` changes on the falling edge of ``tck`` and is 0
outside Shift-IR and Shift-DR. Registers shift least significant bit first.
The 4-bit instruction register captures ``4'b0101``. The instructions are
listed in the following table. Every other code selects BYPASS, and IDCODE is
selected in Test-Logic-Reset.

====  ===========  =============  ============================================
Code  Instruction  Data register  Effect
====  ===========  =============  ============================================
0001  IDCODE       32 bits        captures ``32'h15350001``
0010  SCAN         bypass         test mode while selected
0100  BIST_RUN     bypass         starts memory BIST and holds the functional
                                  ``clk`` logic in reset
0101  BIST_STATUS  64 bits        captures the BIST status
1111  BYPASS       bypass         none
====  ===========  =============  ============================================

The fields of the IDCODE value are given in the following table.

=====  =====================  =========
Bits   Field                  Value
=====  =====================  =========
31:28  version                ``4'h1``
27:12  part number            ``16'h5350``
11:1   manufacturer identity  ``11'h0``
0      fixed                  1
=====  =====================  =========

8.2 Scan
--------

The block has 56 scan chains on ``scan_in[55:0]`` and ``scan_out[55:0]``,
assigned as in the following table. The chains of a level are equal in
length within 3 flip-flops.

===================  ============  =============  ===================================
Chains               Level         Length         Notes
===================  ============  =============  ===================================
0 to 7               top           642 to 643     chain 7 starts with the TAP segment
8 + 12p to 19 + 12p  partition p   471 to 472     ``scan_in[c]`` of partition p is
                                                   chain 8 + 12p + c
===================  ============  =============  ===================================

The lengths are those of the chain description of the final netlists of run
c20 (``make chain-description``, ``views/spc_top_chains.txt``). Under the
SCAN instruction chain 7 holds 563 flip-flops, because the TAP segment is
skipped.

Test mode is entered in one of two ways.

- By the pin. ``test_mode`` is held high. Every chain shifts in full,
  chain 7 included with its TAP segment at the head.
- By the TAP. With ``test_mode`` low and ``trst_n`` high, SCAN (``0010``) is
  loaded and the TAP is left in Run-Test/Idle, with ``tms`` held low for the
  whole test while ``tck`` runs. The TAP segment then keeps its state and
  chain 7 passes it by, so chain 7 is shorter by the segment's length (79
  flip-flops in the RTL).

SCAN must be loaded and left only while the block is idle: no beat on an
input stream or the export, no open message, no register request and no
BIST run. Test mode switches the reset bypass and the BIST multiplexers, so
a change during traffic can disturb the resets. Loaded and left while idle
with ``scan_en`` low, SCAN changes no register, counter or dialog. The TAP
changes test mode only on the ``tck`` edge that leaves Update-IR, and clears
it with ``trst_n`` or in Test-Logic-Reset.

In test mode the reset synchronizers are bypassed by the reset pins and the
BIST multiplexers are deselected. The clock gates pass the clock whenever
``scan_en`` is high. Shift runs with ``scan_en`` high, with ``rst_n``,
``reg_rst_n`` and ``trst_n`` high, and with ``clk``, ``reg_clk`` and ``tck``
pulsed in phase at 10 ns. Falling-edge elements take their bit in the second half of the same cycle.
Capture runs with ``scan_en`` low. The block has no clock controller of its
own, so the at-speed launch and capture pulses on ``clk`` (941 ps) come from
the tester. ``reg_clk`` and ``tck`` are timed at 10 ns and 20 ns in capture.
Paths between the clocks are not timed for hold in capture. A capture cycle
must therefore pulse one clock only, or the patterns must mask the
flip-flops that a path from another clock reaches.

``make chain-description`` writes the chain description for the tester to
``build/handoff/spc_top_chains.txt`` from the final netlists. It gives the
shift conditions, the length, lockup latches, inversion and clocks of every
chain, the chains that differ under the SCAN instruction, and every element
in shift order.

8.3 Memory BIST
---------------

Every macro is tested at the main clock by a March C- controller with ten
operations for each word. The controllers are listed in the following table.
Counted from its first access, each sets its done bit after the number of
``clk`` cycles given in the last column. The top's two controllers register
their read compare, so they end one cycle later.

============================  ====================================  =====  ============
Controller                    Macros                                Words  Done after
============================  ====================================  =====  ============
one in each partition         6 lane buffers (``fakeram_256x64``)   256    2,560
dialog banks                  4 banks (``fakeram7_256x256``)        256    2,561
export queue                  1 queue (``fakeram7_64x256``)         64     641
============================  ====================================  =====  ============

All controllers start together, so the run takes 2.41 us at 941 ps. BIST is
run through the TAP with ``clk`` at 941 ps, ``rst_n``, ``reg_rst_n`` and
``trst_n`` high, and ``test_mode`` and ``scan_en`` low. The procedure is as
follows.

1. Reset the TAP, by a ``trst_n`` pulse with ``tms`` high or by five ``tck``
   cycles with ``tms`` high, and go to Run-Test/Idle.
2. Load BIST_RUN (``0100``). Once the request has crossed to ``clk``, the
   functional ``clk`` logic is held in reset and every controller starts.
3. Stay in Run-Test/Idle for at least 150 ``tck`` cycles (3.0 us at 20 ns).
   With both crossings the run ends within 2.5 us of Update-IR.
4. Load BIST_STATUS (``0101``), pass through Capture-DR and shift out 64
   bits.
5. The run has passed if the status is ``64'h000000000000003F``, with every
   done bit set and no fail bit. If a done bit is 0, the status is captured
   again.

The functional logic stays in reset while BIST_RUN is selected and until
every controller is idle. Streams are not ready, the export is not valid,
register accesses wait, and counters, ``SCRATCH`` and ``LANE_ENABLE`` return
to their reset values. Messages in flight and records in the export queue are
lost. Once BIST_RUN is left, the dialog table sweeps its entries in 256
``clk`` cycles and normal operation resumes. BIST_STATUS may also be loaded
before the run has ended, because a run that has started continues when
BIST_RUN is left. Done and fail bits hold until the next run or ``rst_n``.

The status bits are given in the following table. Every other bit reads 0.

========================  ===================================================
Bits                      Meaning when set
========================  ===================================================
0                         dialog bank controller done
1                         export queue controller done
5:2                       partition 0 to 3 controller done
11:8                      dialog bank 0 to 3 failed (``g_bank[b]``)
12                        export queue failed
16 + 10p + l, l = 0 to 5  partition p, lane buffer l failed (``g_lane[l]``)
========================  ===================================================

The lane buffer fail bits are 21:16, 31:26, 41:36 and 51:46 for partitions 0
to 3. The layout is also given in the Interface Specification, section 10.2.

9 Known Limits
==============

The block has the following limits.

- The block has no boundary-scan register, so it does not provide EXTEST,
  SAMPLE or PRELOAD.
- The manufacturer identity field of IDCODE is 0 and is fixed in the RTL.
- The block has no clock controller for at-speed test (section 8.2).
- BIST reports one fail bit for each macro and no failing address. A run
  clears the functional state, so it cannot be made while the block carries
  traffic.
- The SRAM macros are the kit's fakeram views, which have no layout and a
  Liberty view at the typical corner only (0.7 V, 25 C). The GDS therefore
  contains no layout for them, and timing through a macro is an estimate with
  a 10% derate.
- The partition's Liberty views take each arc from its late path, so their
  early arcs can be optimistic for hold at the partition's outputs. The top
  applies a 10% early derate to them, and the partition's netlist and SPEF
  give the reference for hold across the boundary.

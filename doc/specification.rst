..
   ===========================================================================
   specification.rst
   Design, floorplan, budgets and test of Merrickhill-SPC
   ===========================================================================


=============================
Merrickhill-SPC Specification
=============================

1 Design
========

Merrickhill-SPC is the SIP and SDP parser and dialog correlator of a carrier
VoIP monitoring probe. It receives SIP messages on four 64-bit AXI4-Stream
inputs, one for each 100GbE port of the probe, reduces each message to a
256-bit descriptor, and follows the descriptors as dialogs in an on-chip
table. Dialogs that close, or that are evicted to make room, leave on a
256-bit AXI4-Stream export. The block is built in ASAP7 for a main clock of
1.0625 GHz (941 ps) at the slow corner.

The design has two levels. The parser partition ``spc_parser`` is hardened
once and placed four times, as ``u_parser0`` (north, stream 0) to
``u_parser3`` (south, stream 3). The top ``spc_top`` places the partitions and
holds the dialog table, the export queue, the register relay, the TAP and the
BIST sequencing. The two levels are compared in the following table.

=========  ==============  ======  =========  ==============================  =============  ==========================
Level      Module          Copies  Own cells  Macros                          Signal layers  Supply layers
=========  ==============  ======  =========  ==============================  =============  ==========================
partition  ``spc_parser``  4       27,000     ``LANES`` x ``fakeram_256x64``  M1 to M6       M1 to M6, pins on M6
                                                                                             straps
top        ``spc_top``     1       17,000     4 x ``fakeram7_256x256``, 1 x   M1 to M7       M8 and M9 mesh to bumps,
                                              ``fakeram7_64x256``                            M7 connections
=========  ==============  ======  =========  ==============================  =============  ==========================

The cell counts are estimates until the first synthesis (section 12).

A partition writes each incoming message into the buffer of a free lane. After
the last beat is stored, the lane reads the buffer back a word at a time,
parses it one byte per cycle and holds the result, and the partition's merger
sends one descriptor per message to the top. The top registers the four
descriptor streams, arbitrates them onto one path and looks each descriptor up
in a two-choice table of four banks. A hit updates the dialog or closes it,
and an INVITE that misses is inserted, evicting the older candidate when both
are taken, with ages counted as the Interface Specification, section 7.1,
gives. Closed and evicted dialogs are queued for export. The register port
runs on a separate clock and reaches the counters and configuration of the
partitions and the top through the relay. The TAP gives access to scan and
memory BIST.

The ports, parsing rules, descriptor, dialog actions, export record,
registers, TAP instructions and the effect of each reset are given in the
Interface Specification and are not repeated here. ``LANES``, the number of
lanes in a partition, is 6 by default and may be set from 6 to 10
(section 12). Figures that depend on it name it.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The three clocks are listed in the following table. They are asynchronous to
each other, except in scan shift, where the tester drives all three in phase
at 10 ns.

===========  =======  =========  ====================================================
Clock        Period   In shift   Logic
===========  =======  =========  ====================================================
``clk``      941 ps   10 ns      partitions, descriptor intake, dialog table, export,
                                 BIST controllers, ``clk`` side of the register relay
``reg_clk``  10 ns    10 ns      register port front end
``tck``      20 ns    10 ns      TAP controller and its data registers
===========  =======  =========  ====================================================

2.2 Resets
----------

``rst_n`` and ``reg_rst_n`` each enter a two-stage reset synchronizer
(``spc_reset_sync``) in their clock domain, and the flip-flops behind them are
reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. A reset must therefore be held for at least four cycles of its clock
with the clock running. The partitions receive the top's synchronized ``clk``
reset on their ``rst_n`` port. In test mode the synchronizers are bypassed and
the reset pins act directly, so that the tester controls reset during capture.

The TAP is the exception. Its state register, instruction register and ``tdo``
flip-flop are reset asynchronously by ``trst_n``, so the TAP reaches
Test-Logic-Reset with ``tck`` stopped. The kit has no scan version of these
flip-flops, and their scan path is therefore written in the RTL as a
multiplexer at each D input. Test mode and the BIST request from the TAP are
also gated with the raw ``trst_n`` pin.

Selecting BIST_RUN holds the functional ``clk`` logic in reset (section 10.3).
The effect of each reset alone, and the behaviour of the ports while the logic
behind it is in reset, are given in the Interface Specification, section 4.

2.3 Modes
---------

The five sign-off modes are listed in the following table. The partition has
``clk`` only and is signed off in the first four.

===========  =============  ===========  =======  ===========  =======  ==================================
Mode         ``test_mode``  ``scan_en``  ``clk``  ``reg_clk``  ``tck``  Use
===========  =============  ===========  =======  ===========  =======  ==================================
``func``     0              0            941 ps   10 ns        20 ns    normal operation, BIST
                                                                        multiplexers deselected
``shift``    1              1            10 ns    10 ns        10 ns    scan load and unload at 100 MHz
``capture``  1              0            941 ps   10 ns        20 ns    at-speed launch-off-capture
``bist``     0              0            941 ps   10 ns        20 ns    March C- through the BIST
                                                                        multiplexers
``tap``      0              0            941 ps   10 ns        20 ns    TAP operation at its port budgets
                                                                        (top only)
===========  =============  ===========  =======  ===========  =======  ==================================

Test mode is the OR of the ``test_mode`` pin and the SCAN instruction. The top
passes it to each partition on the partition's ``test_mode`` port.

3 Partition
===========

3.1 Units
---------

The partition ``spc_parser`` contains the units listed in the following table,
one module per file.

=======================  ==============================================================
Unit                     Function
=======================  ==============================================================
writer                   AXI4-Stream intake, lane allocation, lane buffer writes
lane (``LANES`` copies)  buffer reads, byte serializer, tokenizer, extractors, SDP
                         parser, result register
tokenizer                line and CRLF detection, start line, header names matched
                         without regard to case, compact forms included
extractors               Call-ID, From tag, To tag, CSeq number and method, top Via
                         branch, with strings hashed byte-serially by CRC (no
                         multipliers)
SDP parser               ``c=`` address (IPv4 kept, IPv6 hashed and flagged) and first
                         ``m=`` port
merger                   FIFO of lane numbers in message arrival order, 256-bit
                         descriptor on ``desc_valid`` and ``desc_ready``
registers                counters and ``LANE_ENABLE`` on the ``csr_*`` bus
memory BIST              one March C- controller for all lane buffers, one fail bit for
                         each
=======================  ==============================================================

3.2 Lane Buffers and Throughput
-------------------------------

A lane buffer is one single-port ``fakeram_256x64``, which holds a message of
up to 2,048 bytes and serves both the writer and its lane. The writer owns the
port from the first beat of a message to its ``tlast`` beat, and the lane
starts to parse only after that (store and forward). The lane reads the buffer
until it has loaded the word that holds the message's last byte, and the
writer may start the next message in the following cycle. The two do not
meet on the port, so no arbitration or tail buffer is needed. When a message
starts and no enabled lane is free, ``s_axis_tready`` is low until one is.

A message of L bytes keeps its lane busy for L/8 write cycles, L parse cycles
and a turnaround of at most 10 cycles, which is L/8 + L + 10 cycles in all. A
lane therefore sustains L/(1.125 L + 10) bytes per cycle, and a partition
LANES x L/(1.125 L + 10), up to the 8 bytes per cycle that the 64-bit input
delivers. For the 300 to 800 byte INVITE and 200 OK messages of the workload a
lane sustains 0.863 to 0.879 bytes per cycle. The specification's bound is set
below the 300-byte figure, at 850 x ``LANES`` bytes per 1,000 cycles for each
partition. For 9 and 10 lanes it is capped at 7,600, which is 5% below the
input's 8,000. The figures for each allowed value of ``LANES`` are given in
the following table.

=========  ==========  ==========  ======
``LANES``  300 bytes   800 bytes   Bound
=========  ==========  ==========  ======
6          5.18        5.27        5,100
7          6.04        6.15        5,950
8          6.91        7.03        6,800
9          7.77        7.91        7,600
10         8.00        8.00        7,600
=========  ==========  ==========  ======

The middle columns are sustained bytes per cycle and the bound is in bytes per
1,000 cycles. With 8 lanes the bound is about 58 Gb/s for each partition,
against the 68 Gb/s at which the lanes parse, and the four partitions together
must reach 27,200 bytes per 1,000 cycles. The bound is measured with every
stream always valid, the export always ready, and a mix of INVITE and 200 OK
messages of 300 to 800 bytes. Each message carries a start line, the Via,
From, To, Call-ID, CSeq, Contact, Content-Type and Content-Length headers
(and Max-Forwards in an INVITE), further headers such as Allow, Supported and
User-Agent up to its length, and the SDP lines ``v=``, ``o=``, ``s=``, ``c=``,
``t=`` and ``m=``, with ``a=`` lines in about 60% of the messages.

Cut-through parsing, with the lane starting before the last beat, would raise
a partition to about 7.8 bytes per cycle. It needs about 4,000 flip-flops of
tail buffering in each partition, which costs about as many cells as one more
lane, so it is not used.

3.3 Descriptor Order
--------------------

Descriptors leave a partition in the order in which their messages arrived.
The writer pushes the number of each lane it fills into a FIFO, and the merger
sends the descriptor of the lane at the head of the FIFO once that lane has
finished. A lane that finishes before its turn holds its descriptor in its
result register and takes the next message at once. If that one also
finishes first, its result waits in the lane's parse units, and the lane
still takes a third message into its buffer, which it starts to parse once
the result register is free. A lane therefore holds up to three messages,
and the FIFO has three entries for each lane. The writer gives a message to a
lane whose parse units are free before one that still parses or waits. The
order between partitions is set by the top's arbitration and is free.

When short messages follow a long one, lanes also wait while the one writer
fills another lane, which store and forward with one buffer per lane cannot
avoid. The following table gives the throughput of such mixes, measured as
in section 3.2 with messages whose every line is parsed (a start line, Via,
From, To, Call-ID and CSeq, no body), by ``make throughput-mix`` on run c18.
At ``LANES`` 6 the two mixes stay below the bound.

=========  =====================  ==============  ======
``LANES``  Message sizes (bytes)  Bytes per 1000  Bound
=========  =====================  ==============  ======
6          300                    5,319           5,100
6          800                    5,336           5,100
6          800, 300 in turn       5,010           5,100
6          800 then five of 300   4,932           5,100
10         300                    7,894           7,600
10         800                    8,000           7,600
10         800, 300 in turn       7,971           7,600
10         800 then five of 300   7,931           7,600
=========  =====================  ==============  ======

4 Top
=====

4.1 Units
---------

The top ``spc_top`` contains the units listed in the following table.

=================  ====================================================================
Unit               Function
=================  ====================================================================
descriptor intake  a register at each partition port, a transport register on the
                   spine, pairwise then central round-robin arbitration
dialog table       key hash, two-choice lookup, update, insert and eviction over four
                   ``fakeram7_256x256`` banks
export             64-record queue in one ``fakeram7_64x256`` and the ``m_axis`` master
register relay     ``reg_clk`` front end, four-phase crossing to ``clk``, address
                   decode, ``csr_*`` strobes to the partitions and the top registers
TAP                IEEE 1149.1 controller, 4-bit instruction register, IDCODE, BYPASS,
                   SCAN, BIST_RUN and BIST_STATUS
BIST sequencing    March C- controllers for the four banks and for the export queue,
                   start and status crossings between ``tck`` and ``clk``
=================  ====================================================================

4.2 Dialog Table Pipeline
-------------------------

Without contention a descriptor reaches the table within six cycles of the
top's port, as shown in the following table. The north pair (partitions 0 and
1) and the south pair (partitions 2 and 3) are arbitrated first, and then the
two winners.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
1      partition port register
2      transport register on the spine
3      pairwise arbitration
4      central arbitration and key hash
5      read of both candidate rows started
6      read data, signature and CSeq compare, hit and way choice, write enable
       and write data registered into the SRAM
=====  ========================================================================

The banks capture the write at the edge that ends cycle 6, and the reads of
the next descriptor start one cycle later. The table therefore completes one
descriptor every two cycles, or every three when the descriptor closes or
evicts a dialog, and each lookup sees the write of the one before it, which orders two descriptors with the same key without a bypass. The
candidate banks and rows follow from the key as given in the Interface
Specification, section 7.1. The 32-bit compare of the stored INVITE CSeq
number, which decides whether a failure response closes the dialog, runs in
parallel with the 64-bit signature compare and adds no depth.

A descriptor without a valid start line or without a Call-ID is counted as
ignored and starts no read. The rest of a message cut by a reset is parsed as
a new message, and the table ignores it only when its first line is not a
start line or it has no Call-ID. No descriptor enters the table while the
export queue has no free entry. After ``rst_n`` and after a BIST run the
valid bits are cleared by a sweep of 256 writes, during which no descriptor
is taken.

The cycle from read data to write enable is the critical path of the top. The
two candidate banks stand on opposite sides of the compare logic, with their
pin edges facing it. The budget of this cycle at the slow corner is given in
the following table. The SRAM figures come from a typical-only view and are
derated by 10%, so the budget is an estimate.

=====  ==============================================
ps     Item
=====  ==============================================
941    clock period
-28    setup uncertainty
-240   SRAM clock to output, 218 ps derated by 10%
-55    SRAM setup, 50 ps derated by 10%
-20    clock skew between the two banks
-28    5% derate on the logic
570    available for logic and wire
=====  ==============================================

The planned use of the 570 ps is given in the following table.

=====  ==============================================
ps     Item
=====  ==============================================
130    64-bit signature compare
60     hit and way choice
50     crossing of the spine
120    write select fan-out to the SRAM inputs
25     BIST multiplexer in the SRAM wrapper
65     wires
0      hold padding
450    total, leaving 120 ps of margin
=====  ==============================================

Hold padding on the SRAM inputs amounts to about 50 ps at each corner. It is
placed on the register-side branches before they join the read-data path, to
avoid spending the margin of this cycle.

The workload of section 3.2 loads the table far below its rate. Four
partitions of ``LANES`` lanes deliver at most 4 x LANES/(1.125 L + 10)
descriptors per cycle, which for 8 lanes is 0.035 to 0.092 against the table's
0.5, or 7% to 18%. Saturation would take messages of under about 60 bytes even
with 10 lanes, and no legal SIP message is that short.

4.3 Register Relay
------------------

``reg_addr[11:9]`` selects partition 0 to 3 (values 0 to 3) or the top
(value 4), and a partition receives ``reg_addr[8:0]`` on ``csr_addr``. One
access is in flight at a time. The crossing between ``reg_clk`` and ``clk`` is
a four-phase level handshake, and each side's reset drives that side's level
low. The ``reg_clk`` side raises its request level only while the synchronized
acknowledge is low. The ``clk`` side serves a request level once, strobes
``csr_req`` for one cycle, stores the read data in the crossing register and
holds its acknowledge until the request falls. A request that is pending while
``rst_n`` is asserted is served once, after the sweep.

The read-data crossing register is not reset and changes only when a new
access is served. An access that was acknowledged before a ``rst_n`` therefore
completes with its original data. The ``reg_clk`` side takes the data only
after the acknowledge has passed its synchronizer, by which time the data has
been stable for at least one full ``reg_clk`` cycle. The data paths of each
crossing are bounded as given in section 9.1.

5 Memories
==========

The macros are the kit's fakeram views, listed in the following table. Each is
placed behind a wrapper that also contains its BIST multiplexer.

============  =====================  =============  ============  ==========================
Use           Macro                  Count          Size (um)     Access
============  =====================  =============  ============  ==========================
lane buffer   ``fakeram_256x64``     4 x ``LANES``  16.72 x 42.0  218 ps, typical view only
dialog bank   ``fakeram7_256x256``   4              33.25 x 84.0  218 ps, typical view only
export queue  ``fakeram7_64x256``    1              33.25 x 46.8  218 ps, typical view only
============  =====================  =============  ============  ==========================

With 8 lanes the design holds 37 macros. The macros have their pins on M4
along one long edge. The read latency is one cycle, and with ``ce_in`` high
``rd_out`` takes ``mem[addr_in]``, which is the old data on a write cycle. The
logic does not rely on ``rd_out`` holding its value in a cycle with ``ce_in``
low, nor on read-during-write data.

The kit's simulation models of ``fakeram_256x64`` and ``fakeram7_256x256`` OR
the write data into the stored word, and ``fakeram7_64x256`` has no model. The
testbench therefore uses plain-overwrite models of all three macros, and each
sign-off configuration names them.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a tall rectangle of about 1:2. The partitions form a column
along the west edge, ``u_parser0`` at the north, each beside its input stream.
The correlator spine lies east of them with the export on the east edge, and a
strip at the south of the spine takes the register relay, the TAP, the BIST
sequencing and the south pins. The regions as built are listed in the
following table (run r1 of 2026-12-23, top floorplan report). The first
estimates of the architecture (a 250 x 500 um die and 125 x 112 um
partitions) were replaced by these figures once the partition's outline had
been set by its die-area goal.

================  =========================  ================================================
Region            Extent (um)                Contents
================  =========================  ================================================
die               260.928 x 514.080          134,139 um², against the goal of 135,500 um²
core margin       2.160 on each side         no cells
west strip        x 2.16 to 8.21             input port buffers
partition column  x 8.208 to 137.808         four partitions of 129.600 x 120.960, with
                                             8.640 um channels between them
channel           x 137.808 to 146.016       8.208 um, descriptor and register wiring to the
                                             spine
spine             x 146.016 to 258.768       half A banks (pins east), 40.19 um of compare
                                             and pipeline logic, half B banks and export
                                             queue (pins west), 6.06 um east strip
south strip       under the spine            register relay, TAP, BIST sequencing
================  =========================  ================================================

The column is 4 x 120.960 + 3 x 8.640 = 509.76 um tall, which with the core
margins sets the die height at 514.08 um. Each micrometre of partition
height costs about 1,050 um² at the top and each micrometre of width about
505 um², so the partition is trimmed by width. The banks stand at mid-height
of the spine, so the four descriptor paths are of similar length. No channel
between macros, or between macros and partitions, is wider than 10 um. Every
macro has a placement keep-out of 1 um, and the power grid stops exactly at
the keep-out (a grid halo of 1 um), so no row of cells lies beyond the
straps.

The channel between the partition column and half A is walled by the
partitions' east pin edges and the banks' backs. The port registers of
``u_intake`` that face ``u_parser1`` and ``u_parser2`` (436 flip-flops) stand
in an 8 um band east of half A, set out in the order of their bits over the
half of the band that faces their partition, so that the partitions' nets
cross the banks on M5 to M7, which the banks leave free; the channel itself
is left to the wires and their buffers. Run b2 of 2026-12-23, without the
band, had 2,223 logic cells and about 1,500 repair buffers in that channel,
whose routes detoured by up to 200 um (-452.8 ps). Runs c1 and v2 of
2026-12-24 also blocked the channel for cells: without the band the
registers and their clock leaves spread to both of its mouths, and with it
the register broadcast had no room for a buffer along the channel
(-464.0 ps). Run v3, with the band alone, met setup and hold in every mode.

The pins on each edge of the top are counted in the following table.

======  ================================================  =====  ===========
Edge    Ports                                             Pins   Length (um)
======  ================================================  =====  ===========
west    four input streams (75 each), ``clk``, ``rst_n``  302    472
east    export                                            259    500
south   register port (82), TAP (5), scan (114)           201    250
======  ================================================  =====  ===========

The densest edge, at the south, has 1.24 um for each pin, which is about 25 M5
tracks. Each stream's 75 pins lie beside their partition, and ``clk`` and
``rst_n`` enter at mid-height of the west edge between ``u_parser1`` and
``u_parser2``.

6.2 Partition
-------------

The partition's outline is set by the die-area goal of 15,700 um², which was
derived from 5,745 um² of standard cells at 56% of the core less the six lane
buffers. Its height is a whole number of rows for an outline wider than tall,
and its width is the widest that stays within the goal. The figures as built
are given in the following table (run c16s1 of 2026-12-26, partition).

==================  ==========================  =======================================
Item                Value                       Basis
==================  ==========================  =======================================
outline             129.600 x 120.960 um        15,676 um², the next width step of
                                                0.432 um gives 15,729 um²
core                125.280 x 116.640 um        14,613 um²
lane buffers        6 x ``fakeram_256x64``      4,213 um²
standard cells      5,835 um²                   routed and after the ECO, taps included
utilization         56.1%                       5,835 / (14,613 - 4,213)
==================  ==========================  =======================================

Before the chains were walked by clock leaf (section 10.1), the routed
partition held 5,955 um² of cells (57.3%, run c11), 0.3 points above the band
of section 6.3, most of the difference in hold buffers on shift paths that
joined two leaves.

For another value of ``LANES`` the area is the synthesized cell area divided
by 0.56, plus 702 um² for each lane buffer. Half of the lane buffers stand flush
with the north edge and half with the south edge (three each at 6 lanes), in
mirrored pairs whose pin edges face a 10 um pin channel. A pair is 2 x 16.72 +
10 = 43.4 um wide. The writer is placed at the west edge beside
the stream pins, the merger at the east edge beside the descriptor pins, and
the lane logic in the 28 um band between the two rows of buffers. With an odd
``LANES`` the extra buffer stands on the north edge.

The partition's west edge carries the stream and ``clk`` pins (76). The east
edge carries the descriptor, register, BIST, scan and ``rst_n`` pins, 363 +
``LANES`` in all, spread evenly over its length in a fixed order, which
leaves 0.3 um or six M4 tracks for each pin. ``rst_n`` is driven by the top's
reset register in the spine, so it stands at mid-height of the east edge.
Spread pins matter at the top, where half A's banks stand 8 um east of the
two middle partitions and leave only M6 for the signals that cross them.

6.3 Utilization
---------------

Utilization is the standard-cell area (taps, buffers and clock tree included,
fill and decap excluded) divided by the core area less the macro area. The 56%
target applies to this figure on the routed partition and is measured by the
project's floorplan and scan target script. Sign-off reports a second figure,
which counts the macros as used area. For the layout of section 6.2 that
figure is (4,700 + 5,620) / 14,000, or about 74%. Both figures are reported.

7 Clocking
==========

The clock entry points are listed in the following table.

===========  ==================================  ========================================
Clock        Entry                               Reason
===========  ==================================  ========================================
``clk``      west edge, mid-height, between      equal distance to the four partitions
             ``u_parser1`` and ``u_parser2``     and the banks at mid-height
``reg_clk``  south edge                          beside the register port and the relay
                                                 front end
``tck``      south edge                          beside the TAP
===========  ==================================  ========================================

Each partition contains a ``clk`` tree, built when it is hardened. The top's
tree drives the registers of the spine and south strip. The four partition
``clk`` pins hang on a branch of their own that starts beside the ``clk`` pin
in the west strip, since the partitions' registers come a view latency
(about 280 ps at the slow corner) after their pins: the top's register tree
is delayed at its root until its mean arrival meets the partitions' registers,
and a partition that comes early gets buffer stages ahead of its pin. The SRAM clock pins are sinks of the same tree as the registers
that drive and capture them, and are balanced with those registers rather than
placed on a separate tree. This keeps the skew between two banks within the
20 ps of section 4.2. Clock gates are ``spc_clock_gate`` cells
(``ICGx1_ASAP7_75t_R``). The ``reg_clk`` and ``tck`` trees are small and stay
in the south strip. Paths across the partition boundary are timed with the
partition's netlist and parasitics in place.

8 Power
=======

8.1 Grid
--------

The power grid of each level is given in the following table. The supply nets
are ``VDD`` and ``VSS``.

=========  ==============================================  ==============================
Level      Layers                                          Connection
=========  ==============================================  ==============================
partition  M1 rails, M2 followpins, M5 and M6 straps       supply pins are the M6 straps
top        M1 rails, M2 followpins, M5 and M6 straps in    bumps at 50 um pitch
           the spine, M7 connections, M8 and M9 mesh
=========  ==============================================  ==============================

Each rail has its own bump array at 50 um pitch, offset from the other
rail's by half a pitch in both directions. The first estimate gave 60 ``VDD``
and 50 ``VSS`` bumps over a 250 x 500 um die. The as-built top of
260.928 x 514.08 um has 55 ``VDD`` bumps (five columns of eleven rows, the
rows centred on the core) and 50 ``VSS`` bumps (five columns of ten rows),
each a 16 um pad on the M9 straps; the Merrickhill-SPC Integration Notes,
section 5.2, give their positions. M8 and M9 carry power only.

8.2 IR Drop
-----------

The static drop in the top's grid and that in a partition's grid add at every
cell of a partition, so the limit of 3% per rail is divided between the
levels. Static drop is proportional to current, and the limit holds at 1.25
times the workload power, so the two shares at workload power total 2.4%,
which is 3.0% divided by 1.25. The split is given in the following table.

=========  =================  ========================
Level      At workload power  At 1.25 x workload power
=========  =================  ========================
partition  0.8%               1.0%
top        1.6%               2.0%
sum        2.4%               3.0%
=========  =================  ========================

The workload is the throughput mix of section 3.2 on every stream at full
rate, with the export always ready. It loads the table to only 7% to 18% of
its rate (section 4.2), so each macro is charged at its power for one access
per cycle, which is its saturated figure. The macro power is given in the
following table.

=====================  ==========  =============  ===================
Macro                  Power (mW)  Count          Total (mW), 8 lanes
=====================  ==========  =============  ===================
``fakeram_256x64``     1.2         4 x ``LANES``  38.4
``fakeram7_256x256``   3.5         4              14.0
``fakeram7_64x256``    2.0         1              2.0
=====================  ==========  =============  ===================

The logic power comes from the activity of the workload run. The top's logic
power at the table's full rate is taken from a separate run, and the margin
that it leaves under the 1.25 factor is stated with the IR results.

8.3 Power at the Table's Full Rate
----------------------------------

The top's logic power at the table's full rate is measured by a gate-level
run of the routed top netlist in which a bench source stands in for each
partition and offers a descriptor whenever the port accepts one
(``make table-rate-power``). Every close or eviction costs the table one more
cycle, so the mix of that run reaches 0.45 descriptors per cycle, its own
limit. The results of the routed layout of run 2026-12-23-spc_top-signoff
(eco-2) are given in the following table.

======================================  =========  ==========
Figure                                  Workload   Table rate
======================================  =========  ==========
descriptors per cycle at the table      0.09 max   0.45
top logic (mW)                          11.5       17.0
top SRAM macros (mW)                    15.0       15.0
block, partitions at workload (mW)      192.5      198.0
share of 1.25 x workload power          80%        82%
======================================  =========  ==========

The fakeram Liberty charges its energy on every clock edge, so the SRAM
figures do not follow the access rate. The block at the table's rate draws
3% more than at the workload, which leaves 42.6 mW under the 1.25 factor
that the IR limit is set at. The workload column is from the whole sign-off
run, and the table-rate column from OpenSTA at TT on the same netlist and
SPEF.

9 Port Budgets
==============

9.1 Top Port Budgets
--------------------

The top's port budgets are given in the following table. Delays are external,
relative to the clock named, and apply in all modes except shift.

==============================  ===========  ===========  ============  ==========================
Ports                           Clock        Input delay  Output delay  Basis
==============================  ===========  ===========  ============  ==========================
``s0_axis_*`` to ``s3_axis_*``  ``clk``      425 ps       425 ps        stream classifier adjacent
``m_axis_*``                    ``clk``      380 ps       380 ps        export sink on the same
                                                                        die
``reg_*``                       ``reg_clk``  5 ns         5 ns          half of 10 ns
``tms``, ``tdi``, ``tdo``       ``tck``      5 ns         5 ns          50 MHz TAP
``scan_*``                      ``clk``      3 ns         3 ns          100 MHz shift
==============================  ===========  ===========  ============  ==========================

The stream budget leaves 941 - 425 - 28 = 488 ps between the pin and the first
register, and the export budget leaves 533 ps. In mode ``shift`` all ports
have 3 ns each way. ``tck`` then has a 10 ns period and ``tdo`` changes on the
falling edge, 5 ns before the tester samples it, so the 3 ns budget leaves
2 ns where a 5 ns one would leave none. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 5 fF, because the neighbours are
on the same die. The crossings and the asynchronous inputs (``rst_n``,
``reg_rst_n`` and ``trst_n``) are bounded by ``set_max_delay`` of 941 ps, one
main clock period.

9.2 Partition Port Budgets
--------------------------

The partition's port budgets are derived from the top budgets of section 9.1
and the delay between each top pin or top register and the partition pin.
The figures are for the slow corner: an x1 flop's clock-to-output of 63 ps, a
BUFx4 stage of 72 ps with 16 ps of wire for each 75 um, and ASAP7 wire at
32 ohm/um and 0.17 fF/um. Each budget adds the 5% derate and 30 ps for the
partition's registers against the top's mean clock arrival. The budgets are
listed in the following table, as the latest arrival (inputs) or the time
needed outside (outputs) against a 941 ps cycle. Every minimum is 0.

=================================  ===========================================  ======
Ports                              Derivation (ps)                              Budget
=================================  ===========================================  ======
``s_axis_*`` inputs                425 + 34 port buffer + 1 wire + 2 + 30       500
``s_axis_tready``                  425 + 1 wire + 43 buffer into 5 fF + 2 + 30  510
``desc_*``, ``csr_*``, ``bist_*``  63 + 2 x (72 + 16) = 239, x 1.05, + 30       300
inputs
``desc_*``, ``csr_*``, ``bist_*``  2 x 88 for 150 um + 17 setup = 193, x 1.05,  250
outputs                            + 30
``rst_n``                          63 + 3 x 91 for 250 um = 336, x 1.05, + 30   400
``scan_*`` outside shift           as the other registered ports                300, 250
every port in shift                3,000 at the top + about 650 of route        4,000
``test_mode`` (flow only)          share of the 941 ps crossing bound spent     450
                                   crossing the top
=================================  ===========================================  ======

Every partition port has a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, as
at the top.

10 Test
=======

10.1 Scan Chains
----------------

The block has 56 scan chains, numbered as in the following table.

===========  ======  ===================  =========================
Level        Chains  Numbers at the top   Balance
===========  ======  ===================  =========================
top          8       0 to 7               equal within 3 flip-flops
partition p  12      8 + 12p to 19 + 12p  equal within 3 flip-flops
===========  ======  ===================  =========================

Scan is inserted by a project script on the database. Flip-flops are mapped to
``DFFHQN`` and ``DFFLQN`` cells and swapped for ``SDFH`` and ``SDFL`` after
the floorplan, and the chains are stitched in placement order after global
placement. In the partition each chain is walked again once the clock tree is
built, leaf by leaf and nearest flip-flop first, keeping its flip-flops and its
ends, so that a shift path crosses from one leaf to another only where the
chain moves on to the next leaf. The scan ports are declared in the RTL, where ``scan_out`` is tied
low.

Falling-edge flip-flops are placed at the head of their segment. A
falling-edge flip-flop behind a rising-edge one would take the new value in
the same shift cycle. A ``DLLx1`` lockup latch is inserted wherever a chain
passes from one clock domain or clock tree to another, and its phase is chosen
by the edge of the flip-flop that feeds it. Clock gates have SE on
``scan_en``. In test mode the reset synchronizers are bypassed by the reset
pins and the BIST multiplexers are deselected.

10.2 TAP Segment
----------------

The TAP's flip-flops form one segment at the head of top chain 7, fed from
``scan_in[7]``, with its falling-edge flip-flops first. The rest of chain 7
follows through a lockup latch, which holds the last TAP bit for half a period
and gives margin against skew between ``clk`` and ``tck`` at the tester. The
segment shifts only when ``scan_en`` and the ``test_mode`` pin are both high.
When test mode comes from the SCAN instruction alone, a multiplexer takes
``scan_in[7]`` past the segment to the rest of the chain, so the instruction
register keeps SCAN while the other chains shift. Chain 7 is then shorter by
the length of the segment.

10.3 Memory BIST
----------------

Each macro is tested at the main clock by a March C- controller. There is one
in each partition for its lane buffers, one for the four dialog banks, and one
for the export queue, which runs at its 64-word depth in parallel with the
others. With ten operations for each word, a 256-word run takes 2,560 cycles
of ``clk`` and the queue takes 640. The controllers of the banks and the queue
compare the read data in groups of 16 bits and register the group results,
because the access, the route across the spine and a 256-bit compare did not
fit one cycle at sign-off (10 ps short). Their runs end one cycle later.

BIST is run through the TAP. Selecting BIST_RUN holds the functional ``clk``
logic in reset, so the streams are not ready and the export is not valid, and
it starts all controllers. The start request crosses from ``tck`` to ``clk``
through a synchronizer. The done and fail bits hold until the next run and are
read through BIST_STATUS after they have crossed back to ``tck``. The
valid-bit sweep of the table runs when BIST ends. The algorithm, status layout
and the rules for a reset during a run are given in the Interface
Specification, sections 10 and 11.

11 Targets
==========

The targets are listed in the following table, with the check that measures
each one.

=====================  ==================================================  ==================================
Target                 Value                                               Checked by
=====================  ==================================================  ==================================
main clock             941 ps (1.0625 GHz) at SS, 0.63 V, 100 C            sign-off timing
hold                   at SS and at FF                                     sign-off timing
clock uncertainty      28 ps setup, 8 ps hold                              sign-off timing
on-chip variation      5%                                                  sign-off timing
register clock         100 MHz, asynchronous                               sign-off timing
test clock             50 MHz, asynchronous                                sign-off timing
scan shift             100 MHz                                             sign-off timing, mode ``shift``
stream ports           425 ps input and output delay                       sign-off port budgets
export ports           380 ps input and output delay                       sign-off port budgets
register port          5 ns each way                                       sign-off port budgets
partition utilization  56% as defined in section 6.3                       floorplan and scan target script
top channels           at most 10 um                                       floorplan and scan target script
outline and pins       tall, about 1:2, streams west, export east,         floorplan and scan target script
                       register port, TAP and scan south
routing layers         partition M1 to M6, top M1 to M7, M8 and M9 for     floorplan and scan target script
                       power
SLVT share             at most 28% of cells at each level                  project script
scan chains            12 per partition and 8 at the top, equal within 3   floorplan and scan target script
                       flip-flops at each level
static IR drop         at most 3% per rail at 1.25 x workload power        sign-off power grid
                       (section 8.2)
size                   about 125,000 placed cells and 37 macros with 8     sign-off
                       lanes
cell ceilings          54,000 per partition, 34,000 at the top             sign-off
throughput             850 x ``LANES`` bytes per 1,000 cycles per          partition and top
                       partition (section 3.2)                             ``test=workload``,
                                                                           ``make throughput-mix``
                                                                           (section 3.3)
memory BIST            passes through the TAP on the final netlists        top ``test=bist``
=====================  ==================================================  ==================================

12 Sizing
=========

``LANES`` sets the size of the design. It is chosen after the first synthesis
as the value from 6 to 10 at which four partitions and the top come nearest
125,000 placed cells. The lane module's cell count and that of the rest of the
partition are read from the hierarchical report of that synthesis, which is
run with 8 lanes. Each lane adds one ``fakeram_256x64``, so the macro count is
4 x ``LANES`` + 5, and the throughput bound follows the table of section 3.2.

The first synthesis (Yosys, ASAP7 slow corner, macros as black boxes) gave
42,011 cells for one partition with 8 lanes, of which about 4,790 are in each
lane, and 24,949 cells for the top. Four partitions and the top therefore
come to about 193,000 cells with 8 lanes and 155,000 with 6, and 6 is the
nearest value to 125,000. ``LANES`` is 6, so the block has 29 macros
(24 lane buffers and 5 at the top) in place of the 37 that 8 lanes give.

The placed counts of the flow run on the committed RTL are 39,399 cells for
the partition and 27,391 for the top, taps excluded, or 185,000 for the
block. The estimate of 27,000 cells for a partition did not hold because
each lane keeps a 256-bit result register and five CRC engines.

With 6 lanes the strict bound of section 3.2 is 5,100 bytes per 1,000
cycles. Each lane skips the bytes that cannot change its descriptor (the
rest of an ignored header line, and body lines other than ``c=`` and
``m=``), so the partition bench's workload run measures 7,215 bytes per
1,000 cycles on the 300 to 800 byte mix, and the specification's 6,800 for
each partition (27,200 for the block) still holds.

13 RTL Freeze
=============

The RTL is frozen at commit 73a4b9f. Its last change gives the keyword
matchers and the SDP parser's ``c_step`` a clear at the start of each
message, because the four-state netlist run held them at X and exported no
record. Any later RTL change must name a failing report, review case or test
as its reason.

The changes made after the freeze are listed in the following table with
their reasons.

=========================  =================================================  ===========================================
Module                     Change                                             Reason
=========================  =================================================  ===========================================
``spc_sdp_parser``         every connection and port register is cleared at   four-state netlist run, 32 bits of
                           the start of a message                             ``c_addr`` unknown in exported records
``spc_mbist`` at the top   read data compared in 16-bit groups whose results  top sign-off setup, -10.1 ps from SRAM read
                           are registered, so a run takes one cycle more      data to ``u_bist_seq.u_bank_mbist.fail[2]``
``spc_top``                the BIST request reaches each partition from a     top sign-off setup (run m1), -25.8 ps in func
                           flop of its own (``spc_keep_flop``), kept apart    from ``u_bist_seq.start_delayed`` to
                           from the others in synthesis; same cycle as        ``u_parser0/bist_start``: synthesis had
                           before, so the run's cycle count is unchanged      merged the partitions' request flop with the
                                                                              controllers' one, which then drove all four
                                                                              partitions across the spine
``spc_top``                each partition's ``rst_n`` comes from a flop of    top sign-off setup (run w2), -14.5 ps at SS
                           its own (``spc_keep_flop``) beside it, loaded      from ``reset_held_n`` to ``u_parser0/rst_n``
                           from the clk reset synchronizer as                 (the partition's setup check there is
                           ``reset_held_n`` is; same cycle as before          169.7 ps), and -40.4 ps flat: one flop drove
                                                                              all four partitions' resets across the spine
``spc_dialog_table``       each entry keeps a 21-bit age stamp whose step     top ``test=evict_age``: the 12-bit age
                           grows with the age, moved by an age scrub, so      wrapped after 4,096 lookups (a dialog hit
                           the older candidate is evicted at any idle time    50 lookups before was evicted in place of
                           (Interface Specification, section 7.1)             one idle 4,100), and with ages saturated at
                                                                              2,048 a dialog hit 2,101 lookups before was
                                                                              evicted in place of one idle 4,202
``spc_dialog_table``       the age scrub checks a row with one read and       ``make table-tests`` (``test=lookup_rate``):
                           holds an issue only after 2,000 lookups without    6 lookups in 14 cycles for a stream that
                           a visit, and the bank address follows only a       keeps to one bank; a scrub read in the cycle
                           looked-up descriptor                               of an ignored descriptor read that
                                                                              descriptor's row
``spc_lane``               ``LANE_BUSY`` includes the cycle in which the      partition ``test=lane_busy``: the bit read
                           result moves into the result register              0 for that cycle with the message still in
                                                                              the lane
``spc_lane``,              a lane that waits with a finished result, or has   ``make throughput-mix``: 4,850 and 4,863
``spc_writer``,            loaded its last word, takes the next message       bytes per 1,000 cycles at ``LANES`` 6 and
``spc_merger``             into its buffer, the writer prefers lanes whose    7,298 at ``LANES`` 10 for mixes of 800- and
                           parse units are free, and the order FIFO holds     300-byte messages, below the bounds of
                           three entries a lane (section 3.3)                 5,100 and 7,600
``spc_merger``             the order FIFO's entries are cleared by            four-state netlist run (run c18):
                           ``rst_n``                                          ``desc_valid`` of every partition unknown
                                                                              at 1,270 ns, from unwritten FIFO entries
                                                                              read through the synthesized memory
=========================  =================================================  ===========================================

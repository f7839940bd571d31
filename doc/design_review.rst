..
   ===========================================================================
   design_review.rst
   Failing cases found in review, with their fixes
   ===========================================================================


=============================
Merrickhill-SPC Design Review
=============================

1 Scope
=======

The architecture was reviewed before design work started, against the
customer's requirements alone. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clocking and the power grid, and the hazards of
the design itself. Only
faults shown by a failing case were kept, as rows R1 to R13. The later changes
to the architecture were reviewed in the same way, and their cases are rows S1
to S6. The die-area goals that followed the RTL freeze were reviewed once
more, and their cases are rows O1 to O3.

The recomputed figures that held are not listed. They include the
read-compare-write budget (570 ps available, 450 ps planned), same-key
ordering without a bypass, the macro sizes and pin edges, the pin counts per
edge, the six-cycle descriptor path and the IR split, in which 1.25 x (0.8% +
1.6%) is 3.0%.

2 Findings
==========

The findings are listed in the following table. Bench runs are named by level
and test (for example top ``test=dialogs``).

===  ==============================================  ========  ============================================  ============================
ID   Failing case                                    Severity  Fix, or reason for none                       Covered by
===  ==============================================  ========  ============================================  ============================
R1   Cut-through lanes with a 16-word tail buffer.   serious   Store and forward. The writer owns the        partition ``test=workload``
     The first read parks word 1, which the lane               buffer during a message and the lane starts   (throughput figure),
     needs again at cycle 9, so it parses stale                after ``tlast``. The bound is 850 x           partition ``test=corner``
     data or stalls. A 2 KB message parks 32 words,            ``LANES`` bytes per 1,000 cycles, and 68
     and one in-order tail drains 7/8 word per                 Gb/s is the parse rate, not the sustained
     cycle, which caps a partition at 7,000 bytes              rate.
     per 1,000 cycles.
R2   The kit's models of ``fakeram_256x64`` and      serious   Plain-overwrite models of all three macros,   partition ``test=workload``,
     ``fakeram7_256x256`` OR the write data into               used in every simulation and named in each    top ``test=dialogs``, top
     the stored word. A lane's first message reads             sign-off configuration.                       ``test=bist`` on RTL and
     X, later messages merge into earlier ones, a                                                            netlists
     valid bit cannot be cleared, and March C-
     fails every macro.
R3   A toggle handshake in the register relay,       serious   Four-phase level handshake, with each side's  top ``test=reset_main``, top
     reset on one side only. After ``reg_rst_n``               level cleared by that side's reset. A         ``test=reset_reg``
     alone the ``clk`` side sees a toggle and                  request is raised only while the
     replays the last access, and the next request             synchronized acknowledge is low, and one
     takes the false acknowledge with stale data.              pending across ``rst_n`` is served once
     After ``rst_n`` alone the last write is                   after the sweep.
     replayed after the sweep.
R4   Test mode entered through the TAP. If the TAP   serious   The TAP flip-flops form one segment of chain  scan shift simulation,
     flip-flops shift only under the pin, they                 7, now at its head (S3), that shifts only     entered once by the pin and
     capture functional data while the rest of                 under the pin, and a multiplexer skips the    once by SCAN
     their chain shifts. If they shift under the               segment when test mode comes from the TAP
     combined test mode, the first shift clock                 alone.
     overwrites the instruction register and test
     mode drops.
R5   A synchronous ``trst_n`` needs ``tck``. On a    serious   Test mode and the BIST request from the TAP   four-state simulation with
     board that never drives ``tck``, the                      are gated with the raw ``trst_n`` pin, and    ``tck`` stopped, top
     instruction register powers up at random,                 the TAP itself is now reset asynchronously    ``test=reset_tap``
     decodes SCAN in one case of sixteen, and test             (S1). The Merrickhill-SPC Integration Notes
     mode then bypasses the reset synchronizers in             require ``trst_n`` low when the TAP is
     normal operation.                                         unused.
R6   The power workload cannot saturate the dialog   serious   The workload is the throughput mix at full    top ``test=workload``
     table. Messages of 300 to 800 bytes give 0.035            rate. The banks and the queue are charged at  (activity), sign-off static
     to 0.09 descriptors per cycle against 0.5, and            one access per cycle through their macro      IR, table-rate power run
     no legal SIP message is short enough to reach             power, and the top's logic power at full
     0.5.                                                      table rate is taken from a separate run.
R7   The falling-edge TAP flip-flops (instruction    minor     ``DFFLQN`` is swapped for ``SDFL``,           scan shift simulation (chain
     and data update, ``tdo``) map to ``DFFLQN``,              falling-edge flip-flops head their segment,   7)
     which a swap to ``SDFH`` misses. Among                    and each lockup latch is chosen by the edge
     rising-edge flip-flops they capture in the                of its source.
     same shift cycle, and a ``DLLx1`` on ``clk``
     in front of an ``SDFL`` races it.
R8   BIST_RUN during traffic. The writer accepts     minor     BIST_RUN holds the functional ``clk`` logic   top ``test=bist``, partition
     beats whose writes the BIST multiplexers                  in reset, with the streams not ready and the  ``test=bist``
     discard, open dialogs vanish without export,              export not valid, and the valid-bit sweep
     and the export sends March C- data.                       runs after BIST.
R9   The 200 to a CANCEL closed the dialog before    minor     A failure response to an INVITE closes only   top ``test=dialogs``
     its 487 and ACK arrived, and a 491 to a                   before any 2xx, and a response to CANCEL
     re-INVITE closed a live call.                             does not close.
R10  One top BIST controller over the 64-word queue  minor     The queue has a controller of its own at      top ``test=bist``
     aliases its address and fails at address 64,              64-word depth, which runs in parallel with
     and a serial run takes 3,200 cycles.                      the banks (2,560 cycles).
R11  ``tdo`` in shift. With ``tck`` at 10 ns,        minor     The 5 ns TAP budgets apply outside shift,     sign-off timing in mode
     ``tdo`` leaves at the falling edge, so a 5 ns             and in shift the 3 ns budget applies.         ``shift``
     output budget leaves no time.
R12  Hold padding on the SRAM inputs (about 50 ps    minor     Padding is placed on the register-side        sign-off timing at the slow
     at each corner) was missing from the                      branches before they join the read-data       and fast corners
     read-compare-write budget, and five buffers               path, and the budget has a line for it.
     after the read-data join would use its 120 ps
     margin.
R13  The specification's utilization (cells over     minor     Both figures are reported, and the 56%        floorplan and scan target
     core less macros) differs from the sign-off               target applies to the specification's         script (see O3)
     figure (cells and macros over core), which                figure.
     reads about 74% for the same layout.
S1   A ``trst_n`` pulse with ``tck`` stopped.        serious   The TAP state, the instruction register and   top ``test=reset_tap``,
     ``trst_n`` entered a ``tck`` synchronizer and             ``tdo`` are reset asynchronously by           four-state simulation
     the TAP flip-flops were reset synchronously,              ``trst_n``, and their scan path is a
     so a random instruction could decode as                   multiplexer in the RTL at each D input.
     BIST_RUN or SCAN after ``trst_n`` rose with
     ``tck`` idle.
S2   A short response overtook its INVITE in a       serious   Descriptors leave each partition in message   top ``test=dialogs``,
     partition. Round-robin release of finished                arrival order through a FIFO of lane          partition ``test=workload``
     lanes let a 486 descriptor leave 460 cycles               numbers. A lane that finishes early keeps     (throughput figure),
     before its INVITE, so the dialog never closed.            its descriptor in its result register, a      ``make throughput-mix``
                                                               second result in its parse units and a
                                                               third message in its buffer. With short
                                                               messages behind long ones the bound holds
                                                               at ``LANES`` 10, and at ``LANES`` 6 it is
                                                               missed by up to 3.3% (Specification,
                                                               section 3.3).
S3   The lockup latch in front of the TAP segment    serious   The TAP segment is at the head of chain 7,    scan shift simulation
     at the end of chain 7 gave no margin against              fed from ``scan_in[7]`` with its
     skew between ``clk`` and ``tck`` at the                   falling-edge flip-flops first, and the rest
     tester.                                                   of the chain follows through a lockup latch.
S4   A retransmitted 407 for an old INVITE closed    serious   The entry keeps the CSeq number of the        top ``test=dialogs``
     the new call attempt, because the lookup used             inserting INVITE, and a failure response
     the Call-ID only.                                         closes the dialog only if its CSeq number is
                                                               equal. The compare runs in parallel with the
                                                               signature compare.
S5   After a reset in mid-message, the rest of the   minor     Each descriptor carries ``start_valid``. The  top ``test=dialogs``, top
     message (no start line, a Call-ID, CSeq INVITE            table counts a descriptor without a valid     ``test=reset_main``
     and no To tag) could insert a false dialog.               start line or without a Call-ID as ignored,
                                                               and it neither looks up, inserts nor closes.
S6   A ``rst_n`` could complete a register read      minor     The relay's read-data crossing register is    top ``test=reset_main``
     with zero instead of its data, because the                not reset and changes only when a new access
     acknowledge had already reached the                       is served. The Interface Specification,
     ``reg_clk`` side when the reset cleared the               section 4.2, states that an acknowledged
     read data.                                                access may complete with its original data.
O1   Rows of cells beyond the straps. The top's      serious   The grid's halo around every macro equals     top sign-off static IR, with
     keep-out around a partition was 1 um and its              the placement keep-out (1 um), so no row of   the drop map of the channels
     grid halo 2 um, so every M1 to M6 strap and               cells lies outside the straps and rails.      and strips in the run record
     rail stopped 2 um short of the partition while                                                          of the top (run m1)
     cells stood from 1 um. Two rows of the channel
     between ``u_parser1`` and ``u_parser2``
     crossed no strap for 137 um, and the top
     dropped 29.6%.
O2   Partition height against the top's area goal.   minor     The partition outline is trimmed by width     floorplan report of the
     Each micrometre of partition height costs                 and keeps its height of 120.96 um, so the     partition, top die-area
     about 1,050 um2 at the top, each micrometre of            top stands at 260.928 x 514.080 um.           figure at sign-off
     width about 505, so a partition taller than
     about 123 um breaks the top's 135,500 um2 with
     8.64 um channels.
O3   Utilization bounds too wide to show the 56%.    minor     The floorplan and scan target script holds    floorplan and scan target
     The floorplan check passed anything from 45%              the routed partition to 55% to 57% and only   script on the routed
     to 58%, and the routed partition stood at                 reports the placed one. Its bad case shows    partition, its bad-input
     54.3% while the check passed.                             it failing below 55%.                         test
===  ==============================================  ========  ============================================  ============================

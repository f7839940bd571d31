..
   ===========================================================================
   interface.rst
   Ports, registers, records and reset behaviour
   ===========================================================================

=======================================
Merrickhill-SPC Interface Specification
=======================================

1 Design
========

Merrickhill-SPC receives SIP messages on four 64-bit AXI4-Stream inputs,
parses each message into a 256-bit descriptor, and correlates the
descriptors into dialogs. Dialogs that close or are evicted leave on one
256-bit AXI4-Stream output. A request/acknowledge register port gives access
to counters and configuration, and an IEEE 1149.1 TAP gives access to scan
and memory BIST.

The block has two levels. The parser partition ``spc_parser`` is placed four
times (``u_parser0`` to ``u_parser3``, stream 0 to stream 3). The top
``spc_top`` holds the partitions, the dialog table, the export queue, the
register relay, the TAP and the BIST sequencing.

The partition's lane count is the parameter ``LANES`` (default 6). Every
figure below that depends on it names it.

2 Top-Level Ports
=================

2.1 Port List
-------------

The top-level ports are listed in the following table. Every input except
the clocks and the reset pins is sampled by the clock named in the table.

=========================  =====  =====  ===========  ==========================================
Port                       Dir    Width  Clock        Function
=========================  =====  =====  ===========  ==========================================
``clk``                    in     1      --           main clock, 941 ps
``rst_n``                  in     1      --           main reset, active low, asynchronous
``s0_axis_tdata`` ...      in     64     ``clk``      stream p data, byte 0 in bits 7:0
``sP_axis_tkeep``          in     8      ``clk``      stream p byte enables
``sP_axis_tlast``          in     1      ``clk``      stream p last beat of a message
``sP_axis_tvalid``         in     1      ``clk``      stream p beat valid
``sP_axis_tready``         out    1      ``clk``      stream p beat accepted
``m_axis_tdata``           out    256    ``clk``      export record
``m_axis_tlast``           out    1      ``clk``      always 1 with ``m_axis_tvalid``
``m_axis_tvalid``          out    1      ``clk``      export record valid
``m_axis_tready``          in     1      ``clk``      export record accepted
``reg_clk``                in     1      --           register clock, 10 ns
``reg_rst_n``              in     1      --           register reset, active low, asynchronous
``reg_req``                in     1      ``reg_clk``  access request level
``reg_we``                 in     1      ``reg_clk``  1 for a write
``reg_addr``               in     12     ``reg_clk``  word address
``reg_wdata``              in     32     ``reg_clk``  write data
``reg_ack``                out    1      ``reg_clk``  access acknowledge level
``reg_rdata``              out    32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``tck``                    in     1      --           test clock, 20 ns
``trst_n``                 in     1      --           TAP reset, active low, asynchronous
``tms``                    in     1      ``tck``      test mode select
``tdi``                    in     1      ``tck``      test data in
``tdo``                    out    1      ``tck``      test data out, falling edge, 0 outside Shift
``test_mode``              in     1      static       scan test mode
``scan_en``                in     1      static       scan shift enable
``scan_in``                in     56     ``clk``      scan chain inputs
``scan_out``               out    56     ``clk``      scan chain outputs
=========================  =====  =====  ===========  ==========================================

The four streams use the names ``s0_axis_*`` to ``s3_axis_*``. Stream p
feeds partition p only.

2.2 Clocks
----------

The three clocks are asynchronous to each other in normal operation. In
scan shift the tester drives all three in phase at 10 ns.

==============  ============  ============================================
Clock           Period        Logic
==============  ============  ============================================
``clk``         941 ps        partitions, dialog table, export, BIST
                              controllers, ``clk`` side of the relay
``reg_clk``     10 ns         register port front end
``tck``         20 ns         TAP controller and its data registers
==============  ============  ============================================

3 Partition Ports
=================

The partition ``spc_parser`` has the ports listed in the following table.
Every signal is synchronous to ``clk``. The top drives ``rst_n`` from its
synchronized main reset, so the partition uses it as a synchronous reset.

=====================  =====  ==========  ==============================================
Port                   Dir    Width       Function
=====================  =====  ==========  ==============================================
``clk``                in     1           main clock
``rst_n``              in     1           synchronous reset, active low
``s_axis_tdata``       in     64          stream data
``s_axis_tkeep``       in     8           stream byte enables
``s_axis_tlast``       in     1           stream last beat
``s_axis_tvalid``      in     1           stream beat valid
``s_axis_tready``      out    1           stream beat accepted
``desc_data``          out    256         descriptor (section 6)
``desc_valid``         out    1           descriptor valid
``desc_ready``         in     1           descriptor accepted
``csr_req``            in     1           register strobe, one cycle
``csr_we``             in     1           1 for a write, with ``csr_req``
``csr_addr``           in     9           register word address, with ``csr_req``
``csr_wdata``          in     32          write data, with ``csr_req``
``csr_ack``            out    1           register acknowledge, one cycle
``csr_rdata``          out    32          read data, with ``csr_ack``
``bist_start``         in     1           BIST request level
``bist_done``          out    1           BIST run complete, rises 2,561 ``clk`` cycles
                                          after the first edge that samples
                                          ``bist_start`` high
``bist_fail``          out    ``LANES``   one fail bit for each lane buffer
``test_mode``          in     1           test mode (static)
``scan_en``            in     1           scan shift enable (static)
``scan_in``            in     12          scan chain inputs
``scan_out``           out    12          scan chain outputs
=====================  =====  ==========  ==============================================

``s_axis_tready`` falls only before the first beat of a message, while no
enabled lane is free or for one cycle when ``LANE_ENABLE`` disables the lane
chosen for that message, and in reset or a BIST hold. Otherwise it is high,
whether or not ``s_axis_tvalid`` is.

Each strobe is answered by one cycle of ``csr_ack``, two cycles after the
``csr_req`` cycle, with ``csr_rdata`` valid in the same cycle. A strobe may
come in every cycle. ``csr_rdata`` is zero for a write and for an address
with no register. While the partition is in reset or held by BIST, a strobe
is ignored and no acknowledge follows.

``desc_valid`` and ``desc_ready`` follow the AXI4-Stream rules: a descriptor
is transferred in a cycle in which both are high, and ``desc_data`` does not
change while ``desc_valid`` is high and ``desc_ready`` is low.

4 Resets
========

4.1 Reset Pins
--------------

``rst_n`` and ``reg_rst_n`` each enter a two-stage synchronizer of their own
clock, and the logic behind them is reset synchronously. A reset must
therefore be held for at least four cycles of its clock with the clock
running. ``trst_n`` resets the TAP controller, its instruction register and
``tdo`` asynchronously, so it works with ``tck`` stopped. In test mode the
synchronizers are bypassed. In every mode the ``clk`` reset then passes one
more register of the top, and one register inside each partition.

4.2 Effect of Each Reset Alone
------------------------------

The effect of each reset, asserted while the other two are not, is given in
the following table.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
``rst_n``       Returns every register of section 9 to its reset value, and
                clears the partitions (every lane, buffer state and
                result), the descriptor intake, the export queue (records
                still queued are lost) and the ``clk`` side of the register
                relay. ``sP_axis_tready`` and ``m_axis_tvalid`` are low
                while the logic behind them is in reset. When the reset
                ends the partitions accept stream beats again, and the
                dialog table clears its valid bits by a sweep of 256
                cycles. Descriptors wait in the partitions until the sweep
                ends. A register request that is pending is served once,
                after the sweep. A request whose acknowledge was already
                raised before the reset may complete with its original read
                data, because the relay's read-data register is not reset.
                BIST status is cleared. The TAP and the ``reg_clk`` front
                end are unaffected.
``reg_rst_n``   Clears the register front end: ``reg_ack`` falls and the
                request level to the ``clk`` side drops. A write that the
                ``clk`` side has already taken takes effect exactly once. No
                new request is accepted until the ``clk`` side's acknowledge,
                seen through the synchronizer, is low. A ``reg_req`` still
                high after the reset is taken as a new access, so the host
                must reset its own side together with ``reg_rst_n``.
``trst_n``      Puts the TAP in Test-Logic-Reset with IDCODE selected, at
                once and without ``tck``. Test mode from the TAP and the BIST
                request fall at once. A BIST run already started continues to
                its end.
==============  ===========================================================

The partition registers its reset. A reset or a BIST hold takes effect at
the second ``clk`` edge at which the partition samples its ``rst_n`` low or
its ``bist_start`` high, and ends one edge after it samples both released,
so the first register strobe that is served comes one cycle after ``rst_n``
rises. A beat transferred before the reset takes effect belongs to the
message that the reset clears.
No port accepts a transfer while the logic behind it is in reset or held by
BIST: ``sP_axis_tready`` and ``desc_ready`` are low, ``desc_valid`` and
``m_axis_tvalid`` are low, and no register access is acknowledged.

5 Message Parsing
=================

5.1 Message Framing
-------------------

A message is the sequence of beats from the first beat after a ``tlast``
beat (or after reset) up to and including the next ``tlast`` beat. Byte 0 of
a beat is ``tdata[7:0]``. Every beat but the last carries 8 bytes, whatever
its ``tkeep``. In the last beat, the bytes kept are the low bytes up to the
lowest ``tkeep`` bit that is 0 (``tkeep`` of ``8'h0f`` keeps 4 bytes,
``8'h0d`` keeps 1 byte and ``8'h00`` keeps none).

The partition stores at most 2,048 bytes (256 beats) of a message. Later
beats are accepted and dropped. The descriptor's ``truncated`` bit is set
when the message has more than 2,048 bytes, so a 257th beat that keeps no
bytes does not set it. Parsing covers the stored bytes only.

Every message gives exactly one descriptor, also an empty or malformed one.
The descriptors of one partition leave in the order in which the messages
arrived. The order between descriptors of different partitions is set by
the top's arbitration and is free.

5.2 Lines
---------

The stored bytes are split into lines at each LF (0x0A). A CR (0x0D) just
before the LF is not part of the line. The last line may have no LF. The
first line is the start line. The lines after it are header lines, up to the
first empty line. The lines after the empty line form the body.

5.3 Start Line
--------------

The start line is one of two forms. Any other start line clears
``start_valid``, and the descriptor's ``request_method``, ``status_code`` and
``is_response`` are then zero.

- Response: the line starts with ``SIP/2.0``, one SP and three digits, the
  first of them 1 to 6, followed by SP or the end of the line.
  ``status_code`` is the three digits as a number and ``is_response`` is 1.
- Request: the line starts with one or more upper-case letters A to Z and
  one SP, and ends with SP followed by ``SIP/2.0``, where that SP is not the
  first SP of the line. ``request_method`` is the code of the letters
  (section 5.6).

5.4 Header Lines
----------------

The header name is the bytes before the first colon of the line, without
trailing SP or HT. It is compared with the names below without regard to
case. A line without a colon, a line that starts with SP or HT, and a line
with any other name are ignored. Only the first line of each kind counts.
The value is the bytes after the colon, without leading SP or HT.

==========================  ========  ===================================
Name                        Compact   Fields
==========================  ========  ===================================
``Call-ID``                 ``i``     ``call_id_hash``, ``has_call_id``
``From``                    ``f``     ``from_tag_hash``, ``has_from_tag``
``To``                      ``t``     ``to_tag_hash``, ``has_to_tag``
``Via``                     ``v``     ``via_branch_hash``, ``has_via_branch``
``CSeq``                    --        ``cseq_number``, ``cseq_method``, ``has_cseq``
``Content-Type``            ``c``     ``sdp``
==========================  ========  ===================================

The fields are taken from the value as follows.

- Call-ID: ``call_id_hash`` is the CRC-64 of the whole value, trailing SP and
  HT included. ``has_call_id`` is 1 if the value has at least one byte.
- From and To: a parameter starts at a semicolon that is outside double
  quotes and outside angle brackets. A double quote toggles the quoted state.
  Outside quotes, ``<`` enters and ``>`` leaves the bracketed state. The
  parameter's name is the bytes between the semicolon and the next ``=`` or
  semicolon, compared with ``tag`` without regard to case. The first ``tag``
  parameter's value is the bytes after the ``=`` up to the next semicolon,
  comma, SP, HT or end of line. Its CRC-24 is the tag hash, and the
  ``has_*_tag`` bit is 1 if the value has at least one byte.
- Via: as for a tag, with the name ``branch``, and only within the first
  value of the line, which ends at the first comma outside quotes and
  brackets.
- CSeq: one or more decimal digits, one or more SP or HT, and a method token
  (bytes up to SP, HT or end of line). ``cseq_number`` is the number,
  saturated at 4,294,967,295, and ``cseq_method`` is the token's code.
  ``has_cseq`` is 1 only if both parts are present. Otherwise the three
  fields are zero.
- Content-Type: ``sdp`` is 1 if the value starts with
  ``application/sdp``, compared without regard to case, followed by the end
  of the line, a semicolon, SP or HT.

5.5 SDP Body
------------

The body is parsed only if ``sdp`` is 1. Only the first body line that starts
with ``c=`` and the first that starts with ``m=`` are examined.

- ``c=IN IP4`` and one SP, followed by four decimal numbers of one to three
  digits, each at most 255, separated by dots and ending at the end of the
  line, SP or ``/``: ``c_addr`` is the address (first number in bits 31:24)
  and ``c_present`` is 1.
- ``c=IN IP6`` and one SP, followed by one or more bytes up to the end of the
  line, SP or ``/``: ``c_addr`` is the CRC-32 of those bytes, and
  ``c_ipv6`` and ``c_present`` are 1.
- ``m=``, a media token of one or more bytes other than SP, one SP, and one
  or more decimal digits ending at the end of the line, SP or ``/``:
  ``m_port`` is the number, saturated at 65,535, and ``m_present`` is 1.

``c_addr``, ``c_ipv6`` and ``c_present`` are zero for a message with ``sdp``
0, without a ``c=`` line, or with a ``c=`` line of any other form.
``m_port`` and ``m_present`` are zero in the same cases for the ``m=`` line.

5.6 Method Codes
----------------

Method names are compared with case, as SIP requires. Their codes are
listed in the following table.

=====  ============  =====  ============  =====  ============
Code   Method        Code   Method        Code   Method
=====  ============  =====  ============  =====  ============
0      none          5      REGISTER      10     SUBSCRIBE
1      INVITE        6      OPTIONS       11     NOTIFY
2      ACK           7      PRACK         12     REFER
3      BYE           8      UPDATE        13     MESSAGE
4      CANCEL        9      INFO          14     PUBLISH
--     --            --     --            15     any other
=====  ============  =====  ============  =====  ============

5.7 Hashes
----------

Every hash is a CRC computed most significant bit first, with the register
set to all ones before the first byte, no reflection and no final inversion.
For each byte the byte is XORed into the register's top eight bits, and the
register is then shifted left eight times, XORing the polynomial after each
shift that moves out a 1. A hash field is zero whenever its ``has_`` bit is
0.

=========  ======  ======================
Hash       Width   Polynomial
=========  ======  ======================
CRC-64     64      ``64'h42F0E1EBA9EA3693``
CRC-32     32      ``32'h04C11DB7``
CRC-24     24      ``24'h864CFB``
=========  ======  ======================

6 Descriptor
============

The descriptor fields are listed in the following table. Bits not named are
never set.

==========  ====================  ====================================================
Bits        Field                 Content
==========  ====================  ====================================================
63:0        ``call_id_hash``      CRC-64 of the Call-ID value
87:64       ``from_tag_hash``     CRC-24 of the From tag
111:88      ``to_tag_hash``       CRC-24 of the To tag
135:112     ``via_branch_hash``   CRC-24 of the top Via branch
167:136     ``cseq_number``       CSeq number
171:168     ``cseq_method``       CSeq method code
175:172     ``request_method``    request line method code
185:176     ``status_code``       response status code
186         ``is_response``       start line is a response
187         ``start_valid``       start line is a request or a response
219:188     ``c_addr``            SDP connection address or its hash
235:220     ``m_port``            SDP first media port
236         ``c_ipv6``            ``c_addr`` is a CRC-32 of an IPv6 address
237         ``c_present``         ``c_addr`` is valid
238         ``m_present``         ``m_port`` is valid
239         ``has_call_id``
240         ``has_from_tag``
241         ``has_to_tag``
242         ``has_cseq``
243         ``has_via_branch``
244         ``truncated``         message longer than 2,048 bytes
245         ``sdp``               Content-Type is ``application/sdp``
255:246     ``length_beats``      beats of the message, saturated at 1,023
==========  ====================  ====================================================

7 Dialog Table
==============

7.1 Lookup
----------

The table holds up to 1,024 dialogs in four banks of 256 entries. A
descriptor with ``start_valid`` and ``has_call_id`` both 1 is looked up. Any
other descriptor is counted as ignored and changes nothing else.

The key is ``call_id_hash``. With ``m`` the XOR of its two 32-bit halves,
the candidate in half A is bank ``m[0]`` at row ``m[8:1]``, and the candidate
in half B is bank ``2 + m[16]`` at row ``m[24:17]``. A candidate hits if it is
valid and its signature equals the key. Each looked-up descriptor gets a
sequence number ``s``, counting from 0 after reset.

The age of an entry is the number of lookups from its latest hit or insert
to the present one. An age below 524,288 lookups (2^19) is exact. A greater
age may be counted in steps of a power of two of at most 1/8,191 of the age,
and an age of 2^43 lookups or more counts as 2^43. At the table's full rate
of one lookup every two cycles, 2^19 lookups last 0.99 ms and 2^43 lookups
4.6 hours.

Each entry holds its age as a stamp of 21 bits, made of ``last_seen`` and
the nine signature bits that the entry's row implies (section 7.2). A hit or
an insert sets the stamp to ``s``. The stamp's encoding is given in the
following table, where ``t`` is the sequence number of the latest hit or
insert and c is a scale from 0 to 7.

=========  ===============  ==============================================
Bit 20     Bits 19:0        Age counted at sequence number ``s``
=========  ===============  ==============================================
0          ``t`` mod 2^20   (``s`` - ``t``) mod 2^20, exact
1          c (19:17) and    ((``s`` >> k) - ``f``) mod 2^17 steps of 2^k
           ``f`` (16:0)     lookups, with k = 6 + 3c; at c = 7, 2^16 steps
                            or more count as 2^43 lookups
=========  ===============  ==============================================

After the sweep, each bank's age scrub checks its rows in order from row 0,
one row at least every 2,000 lookups, so every row at least once in 512,512
lookups. A valid stamp found 2^19 lookups old (bit 20 clear), or 2^16 steps
old (bit 20 set), is moved to the next scale (c = 0 from bit 20 clear), with
``f`` = ``t`` >> k of the new scale, and at c = 7 it is set to 2^16 steps.
The move is written within eight cycles of the check, unless a hit or an
insert writes the row first. No stamp wraps.

7.2 Entry
---------

The entry layout is given in the following table.

==========  ===================  ==============================================
Bits        Field                Content
==========  ===================  ==============================================
63:0        ``signature``        ``call_id_hash`` of the dialog, except the
                                 low stamp bits in 8:0 (half A) or 24:16
                                 (half B)
95:64       ``invite_cseq``      CSeq number of the inserting INVITE
119:96      ``from_tag``         From tag hash of the inserting INVITE
143:120     ``to_tag``           To tag hash of the first 2xx with a To tag
175:144     ``caller_addr``      ``c_addr`` of the inserting INVITE
191:176     ``caller_port``      ``m_port`` of the inserting INVITE
223:192     ``callee_addr``      ``c_addr`` of the latest answer with one
239:224     ``callee_port``      ``m_port`` of the latest answer with one
251:240     ``last_seen``        upper stamp bits (section 7.1)
253:252     ``stream``           stream of the inserting INVITE
254         ``answered``         a 2xx to the INVITE was seen
255         ``valid``            the entry holds a dialog
==========  ===================  ==============================================

7.3 Hit
-------

On a hit, the stamp is set to ``s`` and the descriptor acts by the
first matching row of the following table. Half A is taken if both
candidates hit.

===========================================  =====================================================
Descriptor                                   Action
===========================================  =====================================================
response, CSeq method INVITE, 100 to 199     early media: ``callee_addr`` and ``callee_port`` from
                                             the SDP fields that are present, if ``sdp`` is 1
response, CSeq method INVITE, 200 to 299     ``answered`` set; ``to_tag`` taken if the entry's is
                                             zero and the descriptor has one; callee media as above
response, CSeq method INVITE, 300 to 699     closes the dialog as failed if ``answered`` is 0 and
                                             ``cseq_number`` equals ``invite_cseq``; else no action
response, CSeq method BYE, 200 to 699        closes the dialog as completed
anything else                                no action
===========================================  =====================================================

A response to CANCEL never closes a dialog, and a failure response to a
re-INVITE or to an older INVITE leaves the dialog open. A closed dialog is
written to the export queue and its entry is cleared to zero.

7.4 Miss
--------

On a miss, a request with method INVITE and ``has_to_tag`` 0 inserts a
dialog: ``valid``, ``signature``, ``invite_cseq``, ``from_tag``, the caller
media (each field zero unless ``sdp`` and its present bit are 1), the stamp
``s`` and ``stream``, with every other field zero. It goes into the half A
candidate if that is free, else into the half B candidate if that is free.
If both are valid, the one with the greater age (section 7.1) is evicted to
the export queue and the new dialog takes its place. On equal ages the half
A candidate is evicted. The older candidate is therefore evicted whenever
both ages are below 524,288 lookups, and otherwise whenever they differ by at
least 1/4,000 of the greater.
Any other miss is counted and changes nothing.

7.5 Ordering
------------

A descriptor is completed every two cycles at most. Two descriptors with the
same key are processed in the order in which the table takes them, and the
second sees every change made by the first. The table takes a descriptor
only while the export queue has room for its record. After ``rst_n`` and
after a BIST run, the table takes no descriptor until the 256-cycle sweep
has cleared every entry.

While the table takes descriptors, the partitions that have one waiting are
served in turn. The north and south pairs alternate, and so do the two
partitions of a pair, so a partition with a descriptor waiting is passed
over at most three times in a row. A lookup takes two cycles of the table
and a descriptor that closes or evicts a dialog takes three, so a descriptor
offered at a partition's descriptor port is accepted within 12 cycles, also
when every partition is offering.

8 Export
========

The export record is the dialog's entry with its whole signature and with
bits 255:240 replaced as listed in the following table. One record is sent per transfer, with ``m_axis_tlast``
high. Records leave in the order in which the table produced them. The queue
holds 64 records, and the table stalls while it is full.

==========  ==================  ==============================================
Bits        Field               Content
==========  ==================  ==============================================
239:0       as the entry        ``signature`` to ``callee_port``
249:240     ``status_code``     status of the closing response, 0 on eviction
251:250     ``reason``          1 completed by BYE, 2 failed, 3 evicted
253:252     ``stream``          as the entry
254         ``answered``        as the entry
255         ``valid``           always 1
==========  ==================  ==============================================

9 Register Port
===============

9.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds
them until ``reg_ack`` is high. The block raises ``reg_ack``, with
``reg_rdata`` valid for a read. ``reg_ack`` falls at the edge that first
samples ``reg_req`` low. The host may raise the next request once it has
seen ``reg_ack`` low. One access is in flight at a time. An access waits
while the partition or the table is in reset, held by BIST or sweeping.

While no BIST run, sweep or reset is in progress, ``reg_ack`` rises at the
third rising edge of ``reg_clk`` after the edge that first samples
``reg_req`` high, but never sooner than the sixth edge after its previous
rise. A host that raises the next request as soon as it sees ``reg_ack`` low
therefore sees its acknowledge four cycles after ``reg_req`` is sampled, and
completes at most one access every six cycles (60 ns). These figures hold
because the ``clk`` side serves a request in less than one ``reg_clk``
period at the clock periods of section 2.2.

``reg_addr[11:9]`` selects the region, and ``reg_addr[8:0]`` the register in
it. Regions 0 to 3 are partitions 0 to 3, region 4 is the top, and regions 5
to 7 are empty. A read of an empty region or of an address with no register
returns zero, and a write there has no effect.

9.2 Partition Registers
-----------------------

Each partition has the registers listed in the following table. Counters are
32 bits, wrap, and are cleared by ``rst_n``.

=======  ===============  ======  ============================================
Address  Name             Access  Content
=======  ===============  ======  ============================================
0x000    ``LANE_ENABLE``  RW      bit l enables lane l for new messages,
                                  reset value has all ``LANES`` bits set,
                                  bits ``LANES`` and above read 0
0x001    ``MESSAGES``     RO      messages received (each ``tlast`` beat)
0x002    ``BYTES``        RO      bytes received, dropped bytes included
0x003    ``TRUNCATED``    RO      messages longer than 2,048 bytes
0x004    ``INVALID``      RO      descriptors with ``start_valid`` 0
0x005    ``LANE_BUSY``    RO      bit l set from the first beat of a message
                                  in lane l until its descriptor has left the
                                  lane
0x006    ``SCRATCH``      RW      32 bits, no function, reset value 0
=======  ===============  ======  ============================================

With every lane disabled, ``s_axis_tready`` stays low before the next
message. A message already in a lane completes when its lane is disabled.

9.3 Top Registers
-----------------

The top's registers are listed in the following table, at region 4.
Counters are 32 bits, wrap, and are cleared by ``rst_n``.

=======  ================  ======  ===========================================
Address  Name              Access  Content
=======  ================  ======  ===========================================
0x800    ``ID``            RO      ``32'h53504331``
0x801    ``SCRATCH``       RW      32 bits, no function, reset value 0
0x802    ``LOOKUPS``       RO      descriptors looked up
0x803    ``HITS``          RO      lookups that hit
0x804    ``INSERTS``       RO      dialogs inserted
0x805    ``CLOSES``        RO      dialogs closed (completed or failed)
0x806    ``EVICTIONS``     RO      dialogs evicted
0x807    ``MISSES``        RO      misses that inserted nothing
0x808    ``IGNORED``       RO      descriptors not looked up
0x809    ``EXPORTED``      RO      records sent on ``m_axis``
0x80A    ``QUEUE_LEVEL``   RO      records not yet transferred on
                                   ``m_axis``, the one presented included,
                                   bits 6:0, lowered one cycle after each
                                   transfer
=======  ================  ======  ===========================================

10 Test Access Port
===================

10.1 Instructions
-----------------

The TAP follows IEEE 1149.1 for its state machine, TDI and TDO timing and
the instruction register, whose capture value is ``4'b0101``. The block has
no boundary-scan register. The instructions are listed in the following
table. Every other code selects BYPASS.

======  ===============  ==========  =============================================
Code    Instruction      Register    Effect
======  ===============  ==========  =============================================
0001    ``IDCODE``       32 bits     captures ``32'h15350001``; selected by reset
0010    ``SCAN``         bypass      test mode while selected
0100    ``BIST_RUN``     bypass      runs memory BIST (section 11)
0101    ``BIST_STATUS``  64 bits     captures BIST status (section 10.2)
1111    ``BYPASS``       bypass      --
======  ===============  ==========  =============================================

Test mode is the OR of the ``test_mode`` pin and SCAN selected while
``trst_n`` is high. SCAN must be loaded and left only while the block is idle,
as the Integration Notes, section 8.2, define it, because test mode switches
the reset bypass and the BIST multiplexers. The BIST request is BIST_RUN selected while ``trst_n`` is
high.

10.2 BIST Status Register
-------------------------

The 64-bit BIST status register is captured in Capture-DR and shifted out
least significant bit first. Its layout is given in the following table.

===========================  ================================================
Bits                         Content
===========================  ================================================
0                            dialog bank controller done
1                            export queue controller done
5:2                          partition 0 to 3 controller done
11:8                         dialog bank 0 to 3 failed
12                           export queue failed
16 + 10p + l                 partition p, lane buffer l failed (l < ``LANES``)
===========================  ================================================

Other bits read zero.

11 Memory BIST
==============

Every macro is tested by a March C- controller at the main clock: one for
the four dialog banks, one for the export queue and one in each partition for
its lane buffers. The algorithm is up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), with all-zero and all-one words, one operation per
cycle. A 256-word run takes 2,560 cycles and the 64-word queue takes 640, in
parallel. The top's two controllers register their read compare, so their
done and fail bits follow one cycle after the last read compare, at 2,561 and
641 cycles.

Selecting BIST_RUN holds the functional logic of the ``clk`` domain in reset,
so the streams are not ready, ``m_axis_tvalid`` is low and register accesses
wait. Counters, ``SCRATCH`` and ``LANE_ENABLE`` return to their reset values. Every controller then starts once. Done and fail bits hold until the
next run or ``rst_n``. When BIST_RUN is left and every controller is idle,
the dialog table sweeps its entries and normal operation resumes. A run that
has started continues to its end even if BIST_RUN is left or ``trst_n`` is
asserted. If ``rst_n`` is asserted during a run, the run restarts once the
reset ends while BIST_RUN is still selected.

12 Scan
=======

The block has 56 chains. Chains 0 to 7 belong to the top and chains
8 + 12p to 19 + 12p to partition p, on the partition's ``scan_in[11:0]`` and
``scan_out[11:0]``. In the RTL the scan outputs are tied low, and the chains
are inserted on the netlist.

The TAP's flip-flops form one segment at the head of top chain 7, starting
with its falling-edge flip-flops. The segment shifts only when ``scan_en``
and the ``test_mode`` pin are both high. When test mode comes from the SCAN
instruction alone, a multiplexer takes chain 7 past the segment, so the
instruction register keeps SCAN while the other chains shift.

13 Where Requests Meet
======================

The outcome wherever two requests can meet on one resource is given in the
following table.

==========================================  ===========================================
Case                                        Outcome
==========================================  ===========================================
two descriptors with the same key           processed in the table's order; the second
                                            sees the first's update
descriptors of different partitions         order set by arbitration, free
descriptors of one partition                arrival order of their messages
register access against ``rst_n``           section 4.2: a pending request is served
                                            once after the sweep
register access against ``reg_rst_n``       section 4.2: a write already taken takes
                                            effect once
register access during BIST or the sweep    waits, then is served once
BIST_RUN during traffic                     streams stop accepting, lanes and queue are
                                            cleared, messages in flight are lost
export back-pressure                        the queue fills, the table stalls, the
                                            partitions' results wait, and the streams
                                            stop accepting
stream beats during a partition reset       not accepted; after the reset the rest
                                            of a cut message is parsed as a new
                                            message, which the table ignores only
                                            when its first line is not a start line
                                            or it has no Call-ID
==========================================  ===========================================

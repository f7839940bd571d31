..
   ===========================================================================
   2026-12-24-v2-port-fence.rst
   Runs v1 and v2 of 2026-12-24: the top without the channel blockage, and
   with the blockage and a fence for the port registers
   ===========================================================================

==================================================
Runs v1 and v2: Top Floorplans after Run c1
==================================================

1 Runs
======

Each run is a fresh clone at its commit with an empty build folder for the
top, built with ``make finish-spc_top`` at 7 threads (the count pinned in the
Makefile), against the committed partition views in ``views/``.

====  =======  =====================================================  ==========================
Run   Commit   Top floorplan                                          Outcome
====  =======  =====================================================  ==========================
v1    1dfe1cd  as runs m1 and b2 (no blockage), ECO wire limit 150 um  stopped in the route stage
v2    c694c1c  channel along half A blocked (run c1), and the 436     final top, section 3
               port registers of ``u_parser1`` and ``u_parser2`` set
               out east of half A and held during global placement
====  =======  =====================================================  ==========================

The partition was built from an empty folder at commit c694c1c as well (run
p2, 8 threads, 55 minutes of stages); its rebuilt LEF and Liberty (SS, TT,
FF) are byte-identical to ``views/``, and its build was copied into v2's
folder for the top's GDS, where ``make`` rebuilt nothing of it.

2 Run v1
========

Run v1's tree stage equalled b2's (-77.8 ps of setup after repair, hold
+5.0 ps). In its route stage, the setup repair on global-route parasitics
ended at -87.1 ps (``u_reg_relay.reg_rdata[25]``, a ``test_mode`` path that
only the flow's constraints time), and its hold repair of 738 endpoints
ran for more than an hour with the global route updated after each buffer
(seen in a stack trace of the process). Run v2 had reached its ECO by then
with a cleaner route stage (section 3), so v1 was stopped to give its cores
to the partition build of run p2.

3 Run v2
========

3.1 Stages
----------

Stage times from the build log (seconds): synthesis 28, floorplan 9, grid
17, scan 8, global placement 63, placement 50, tree 510, route 2,437, ECO
setup 159, ECO 1,471, fix-up 1,413, finish 84 (about 105 minutes).

============  ===================================  ==============================
Stage         Setup WNS (ps)                       Hold WNS (ps)
============  ===================================  ==============================
placement     -182.6 legalized, 0.0 repaired       +5.0
tree          -186.0, -80.7 repaired               +5.0
route         -99.3 global, -22.6 repaired         -4.1 repaired; 0 overflow,
                                                   0 router violations
ECO setup     -108.4 routed, -20.0 repaired        (1,068 buffers on 379 long
                                                   wires at 150 um)
ECO                                                -12.3 at FF; 0 violations
fix-up        -694.9, -580.6 with test pins held   -0.8
============  ===================================  ==============================

The setup figures up to the ECO setup step are the flow's own constraints,
in which ``test_mode`` is free; their worst paths are ``test_mode`` to
``u_reg_relay.reg_rdata``, which every sign-off mode holds constant.

3.2 Final timing
----------------

``make final-timing-spc_top`` (``reports/timing_final.txt``), every sign-off
mode at both corners:

=======  ==========  ===========  =========
Mode     Corner      Setup (ps)   Hold (ps)
=======  ==========  ===========  =========
func     SS          -464.0        +13.5
func     FF          -193.0        +0.2
shift    SS          +27.1         +13.5
shift    FF          +271.1        -0.8
capture  SS          -464.0        +13.5
bist     SS          -464.0        +13.5
tap      SS          -464.0        +13.5
=======  ==========  ===========  =========

Every failing path of func at SS runs from ``u_reg_relay.csr_wdata`` or
``csr_addr`` to ``u_parser0`` or ``u_parser1``. The worst (``csr_wdata[10]``
to ``u_parser0``) has 537.2 ps of wire from ``max_cap1580`` at
(138.9, 152.0) um, south of the blocked channel, to ``wire7275`` at
(128.8, 257.9) um in the gap between ``u_parser1`` and ``u_parser2``, and
157.9 ps more to the partition's pin. The slew report lists pins up to
3.76 ns (``wire8039/A`` at (180.4, 206.6) um, driven by ``output731`` at
(132.5, 260.0) um in the same gap). The cause read from these places: with
the channel along half A blocked, cells in the gap between ``u_parser1`` and
``u_parser2`` and the register broadcast reach the spine and ``u_parser0``
only along the blocked channel or over the banks, with no room for a buffer
on the way, and the routes detour.

3.3 Picture
-----------

v2's final top (``make plan-picture-spc_top``; the committed picture
``runs/spc_top_plan.png`` is now run v3's) showed the port registers of ``u_intake`` (orange) stand east of half A, the channel
along half A is empty, and cells of ``u_top_regs`` and ``u_reg_relay`` fill
the gap between ``u_parser1`` and ``u_parser2``.

3.4 Sign-off
------------

``signoff run signoff/spc_top.toml --record`` on v2's final top, with the
partition's release run of p2 in place, gave the following (signoff 1.6d).

.. code-block:: text

   PASS  lock, rebuilt (6 of 6), size, placement, structure, design, equiv,
         grid, bench (16 of 16), coverage, crossings (19 of 19), parasitics,
         corners, power, lvs, macros, clocks (55 of 55), constrained, exceptions,
         sdc, gatesim (22 of 22), rtl, routing, mutants (3 of 3), drc (3 of 3),
         levels, goals, faults
   OPEN  electrical  1 of 31: slew/func/SS 131 pins over, worst wire8039/A
                     3.76 ns; capacitance 12 pins over, worst output731/Y
                     120.9 fF (limit 92.16 fF)
   OPEN  slack       89 of 102: setup/func/SS -464.01 ps, 74 of 11,506
                     endpoints, u_reg_relay.csr_wdata[10] to
                     u_parser0/csr_wdata[10]; hold/shift/FF -0.79 ps on 5
   OPEN  ir          drop/VDD 3.6881 % at u_parser2, drop/VSS 3.776 % at
                     u_parser3 (the partitions' single nodes; 'tool:' row)
   N/A   frozen, antenna, record (15 figures written to runs/signoff.csv)
   power_mw = 194.45
   SIGNOFF OPEN spc_top (not signed off): 28 passed; open: ir, slack, electrical

The run took 36 minutes, drc 2,136 s of it.

3.5 The project's own checks
----------------------------

Run on v2's final netlists (``CHECK_STAGE=final``):

======================  =========================================================
Check                   Result
======================  =========================================================
four-state              PASS at RTL and on the netlists
scan-shift              PASS, 12 chains of the partition and 8 of the top, the
                        top's through the four partitions' netlists
check-floorplan         top PASS (channels 8.64 um, SLVT 10.2%, 8 chains of 611
                        to 612 flops); partition FAIL, utilization 57.3% (band
                        55% to 57%)
chain-description       PASS
flat-timing             FAIL in every mode: setup -540.5 ps at SS and -251.8 ps
                        at FF, hold -4.2 ps at FF (-0.8 ps in shift)
bist-netlist            PASS: every controller done, no fail, IDCODE read
ir-spread               VDD 1.475 % PASS, VSS 1.566 % PASS (limit 1.6 %)
ir-spread-bad           PASS: the single-node run reads 3.688 % and fails
ir-combined             PASS, 2.403 % (1.25 x (0.356 % + 1.566 %), limit 3 %)
======================  =========================================================

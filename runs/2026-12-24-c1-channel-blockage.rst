..
   ===========================================================================
   2026-12-24-c1-channel-blockage.rst
   A placement blockage over the channel along half A (run c1 of 2026-12-24)
   ===========================================================================

===============================================
Run c1: Channel Blockage along Half A, Stopped
===============================================

This run of 2026-12-24 is named c1; it is not the partition outline trial of
2026-12-23 that the pending list also calls c1.

1 Purpose
=========

Run b2's final top (``runs/2026-12-23-b1-release.rst``, section 5) read
-452.8 ps of setup on nets through ECO wire buffers in the channel between
the partition column and half A (the banks ``g_bank[0]`` and ``g_bank[1]``).
The channel is 8.21 um wide (x 137.81 to 146.02 um) and is walled by the
partitions' east pin edges and the banks' backs. A count of the instances
placed in it (x 137 to 146 um, y 165 to 350 um) on b2's final database gave
2,223 logic cells, 840 ECO wire buffers (``wire*``), 429 hold buffers of the
route stage, 230 of the fix-up and about 800 port registers of ``u_intake``.

Commits d15d8b1 and 1df780e put a hard placement blockage over the channel
along half A (x 137.81 to 146.02 um, y 167.91 to 345.93 um), cut the rows
out of it (661 rows; the tap step had put 1,277 end caps in them, which
failed the detailed placer's check) and widened the detailed placer's
search at the top to 40 x 110 um (79 repair buffers in the middle of the
channel lay beyond its default 100 rows).

2 Results
=========

Both levels were built from an empty folder at commit 1df780e, the
partition at 8 threads and the top at 7.

- Partition: built to its final timing and views; the rebuilt LEF and
  Liberty (SS, TT, FF) are byte-identical to ``views/``.
- Top, placement: setup +1.4 ps after repair (b2: +21.5 ps), hold +5.1 ps,
  and no cell in the channel. The picture ``runs/spc_top_c1_placed.png``
  (from the placed database) shows the port registers of ``u_intake``
  (orange) at both mouths of the channel, along the partitions' east edges
  north of ``g_bank[0]`` and south of ``g_bank[1]``.
- Top, tree stage: setup -178.4 ps after repair (b2: -77.8 ps), all of it
  on ``test_mode`` to ``u_reg_relay.reg_rdata``, a path that only the flow's
  constraints time (the pin is held in every sign-off mode); the clock
  group's worst was +0.6 ps. Hold +4.7 ps.
- Top, route stage: the design repair on global-route parasitics found 437
  slew and 34 capacitance violations (b2: 207 and 7) and added 1,309
  buffers (b2: 366); the setup repair started from -1,458.8 ps
  (``u_parser0/csr_wdata[25]``) and ended at -1,153.0 ps on 1,192
  endpoints; the hold repair started from -1,219.1 ps. The run was stopped
  there.

A separate global route of the tree stage's database (same settings,
sign-off's slow corner) wrote no congestion report, so its overflow was
zero. Its hold path to ``u_intake.port_fields[622]`` shows why: that
register's clock arrives at 1,967.9 ps, of which 1,059.7 ps is the wire of
one leaf net of the ``intake2`` group (108.8 fF, ten sinks, driven by the
repair buffer ``wire3276``). The group's registers had been pushed out of
the channel to both of its mouths, so its leaves span the channel's
178 um length. The ``test_mode`` path of the same report reads -1,076.7 ps
through a 969.8 ps slew at the end of ``wire1058``.

3 Conclusion
============

Emptying the channel moves the load of the partitions' east pins onto long
nets and clock leaves along it, and the top's routed timing became far
worse than b2's. The blockage was taken out again in commit 1dfe1cd; the
top goes back to the floorplan of runs m1 and b2, with the ECO's wire limit
of m1 (150 um), which converged in routing and left 14 slew misses. What
would serve instead, not tried: a region for the port registers of
``u_parser1`` and ``u_parser2`` east of half A, so that their nets cross the
banks on M5 to M7, which the banks' views leave free (their obstructions
cover M1 to M4 only).

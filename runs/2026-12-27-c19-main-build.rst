..
   ===========================================================================
   2026-12-27-c19-main-build.rst
   Run c19: main's RTL laid out at both levels
   ===========================================================================

===================================================
Run c19: Main's RTL Laid Out at Both Levels
===================================================

1 Cause
=======

The layouts of run c18 were of 996a447. Main's RTL is one change ahead of
them: the merger's order FIFO entries are cleared by reset (a72531d,
record c18, section 5). Run c19 builds both levels from that RTL, commits
the partition's views, and runs both whole sign-offs.

2 The Partition
===============

The partition was built from an empty folder at b132b50, whose RTL, flow
and constraints are those of a72531d, with ``make gds-spc_parser
final-timing-spc_parser final-views`` (7 threads, the routed stages at one
thread and the router at 7). Stage times (seconds):

.. code-block:: text

   synth  place*  tree  route  ECO setup  ECO    fix-up        finish
   123    181     226   2,608  61         1,410  1,510, 1,506  92

   * floorplan, grid, scan swap, global and detailed placement

The first fix-up ended with hold at -0.5 ps at FF in every mode, from
``s_axis_tlast`` to ``u_writer.current_lane[4]``, and 0.0 ps to
``u_writer.beat_count[0]``, while the fix-up's own timing had read
+4.4 ps:

.. code-block:: text

   Startpoint: s_axis_tlast (input port clocked by clk)
   Endpoint: u_writer.current_lane[4]$_SDFFCE_PP0P_
                         150.8  150.8   clock network delay (propagated)
                                210.2   data arrival time
                                210.7   data required time
                                 -0.5   slack (VIOLATED)

The port budgets count from a reference register whose clock arrival is
nearest the mean. With both corners loaded, as in the fix-up, that is the
register nearest the mean at both corners, and at FF alone it is another,
so port paths read a few picoseconds apart in the two sessions. The ECO
round already gives port paths 10 ps of extra hold margin for this reason
(``eco_port_hold_extra``), and the fix-up now does too (58924eb). The
fix-up was run again from the same ECO database:

.. code-block:: text

   fix-up                       first       second (58924eb)
   delay buffers                10          49
   new or resized cells         45          84
   nets routed again            103         181
   setup at SS (every mode)     +36.0 ps    +39.1 ps
   hold at SS                   +6.7 ps     +6.2 ps
   hold at FF                   -0.5 ps     +4.1 ps

Views (154, 148 and 146 s, one corner a session) and the four hand-off
SDCs were committed at ba1f8ae. Figures of the project's checks on the
final database:

.. code-block:: text

   utilization (check-floorplan)   56.3% (5,853 um2 of cells over 10,399 um2), band 55% to 57%
   SLVT share                      15.8% (6,654 of 42,115 cells)
   scan chains                     12 of 471 to 472 flops
   make view-compare               PASS at SS, TT and FF: checks 1,608, worst -2.35, -2.57 and
                                   -2.48 ps; early arcs +34.54 ps at SS and +18.86 ps at FF
                                   (not judged)

3 Partition Sign-off
====================

``signoff run signoff/spc_parser.toml --record -j 4`` at ee416fd
(signoff 1.6d) ended in SIGNOFF PASS, 30 checks passed, and ``frozen``,
``antenna``, ``levels`` and ``record`` not applicable. The ``rtl`` check
took 3,969 s of it. Figures from its report:

.. code-block:: text

   setup at SS (every mode)        +39.1 ps   s_axis_tvalid to u_writer.current_lane[4]
   hold at FF                       +4.1 ps   g_lane[4] m_present to g_lane[5] start_valid (SI)
   port register skew at SS        34.28 ps   u_merger.desc_data[19] at 244.0 ps, mean 278.2 ps,
                                              limit 47.05 ps (c18 48.74 ps)
   clock-pin slew at TT            41.8 ps    limit 60 ps
   power at TT, test=workload      37.51 mW
   static IR drop                  0.374% VSS, 0.304% VDD, limit 0.8%
   coverage                        97.05% of lines, 97.38% of branches
   mutants                         29 of 30, control 20 of 20 (survivor 24, as before)

The clock stage is the one of c18, so the port skew is not a repair. The
earliest port register of c18 was ``u_merger.desc_data[240]``, 48.74 ps
ahead of the mean, and that of c19 is ``u_merger.desc_data[19]``, 34.28 ps
ahead. The placement of the merger's descriptor register moved between
the two builds. The clock stage still does not balance the port
registers, and the README lists that.

4 The Top of c18
================

The top of c18 (219571d, against c18's views), which was in its fix-up
when record c18 was written, was restarted from its ECO database and
finished. Its fix-up added 356 delay buffers (359 cells, 717 nets routed
again, no router violation) and took 2,197 s, and the clock ECO put one
BUFx4 on each partition pin (the pins 26.9 to 43.9 ps early). Final
timing: setup +16.9 ps at SS and hold +6.6 ps at FF in func, capture, bist
and tap, and setup +46.0 ps in shift. It was not signed off, since c19
replaces it.

5 The Top of c19
================

The top was built at ba1f8ae against c19's views, in the partition's build
folder, with ``make gds-spc_top final-timing-spc_top`` (7 threads, the
routed stages at one thread and the router at 7). Stage times (seconds):

.. code-block:: text

   synth  place*  tree   route  ECO setup  ECO    fix-up  clock ECO  Vt ECO  finish
   44     250     1,018  3,756  71         2,054  2,311   643        159     101

   * floorplan, grid, scan swap, global and detailed placement

The flow's own figures (its ``flow`` mode leaves the test pins free, so
its setup includes ``test_mode`` paths that no sign-off mode times):

.. code-block:: text

   stage                   setup WNS (ps)                       hold WNS (ps)
   tree, repaired          -92.2 (c18 -87.2)                    +5.0
   route, repaired         -129.7 (c18 -71.2)                   +1.9
   ECO setup step          -50.0 to -11.8                       --
   ECO                     --                                   -18.6 to -15.0 at FF
   fix-up                  -19.6, test pins held as in func     +7.3
                           (u_parser3/s_axis_tvalid)

The fix-up added 432 delay buffers (434 cells, 864 nets routed again, no
router violation), and its setup guard kept three ``u_reg_relay``
endpoints from one. The clock ECO put one BUFx4 on each partition's clock
pin (the pins 27.6 to 43.9 ps early against the top's register mean).

The partition's fix-up had put delay buffers on its stream input paths
(section 2), so the view's setup check on ``s_axis_tvalid`` at SS rose
from 70.0 ps (c18) to 90.7 ps, and the top's path to
``u_parser3/s_axis_tvalid`` read -19.6 ps in the fix-up. The clock ECO's
buffer on the partitions' clock pins moved that path to positive slack.
The final timing after the clock ECO read:

.. code-block:: text

   setup at SS (func, capture, bist, tap)    -1.7 ps   u_dialog_table.s6_sequence[1] to
                                                       g_bank[0].u_bank.u_macro/addr_in[5]
   hold at FF (every mode)                   +7.3 ps

The failing path ends in a fix-up delay buffer (BUFx2, 87.0 ps at SS
behind a 74.6 ps input slew) on the bank's address pin. The repair is a
stage of Vt swaps on the routed database, ``flow/eco_vt.tcl`` (b816ae7),
whose cells keep their layout, so no net is routed again. Its first run
swapped the four delay buffers on bank 0's address pins to SLVT, read
+12.7 ps of setup and +7.3 ps of hold in the flow's two-corner timing, and
ended at -11.0 ps of hold at FF in func (``s6_row_a[2]`` to
``addr_in[2]``, four endpoints, -27.2 ps in all). The stage now holds the
delay buffers and the last three cells ahead of every macro input
(f6c2e10). Its second run swapped seven cells upstream on the setup path
(``_27190_``, ``_27224_``, ``_27227_``, ``_27247_``, ``_27254_``,
``_27318_``, ``_30486_``, RVT to SLVT) and read +12.7 ps in the flow's
timing.
The final timing of the top on that database:

.. code-block:: text

   mode      setup at SS   hold at SS   setup at FF   hold at FF
   func      +16.9 ps      +24.5 ps     +247.5 ps     +7.3 ps
   capture   +16.9 ps      +24.5 ps     +247.5 ps     +7.3 ps
   bist      +16.9 ps      +24.5 ps     +247.5 ps     +7.3 ps
   tap       +16.9 ps      +24.5 ps     +247.5 ps     +7.3 ps
   shift     +28.6 ps      +24.5 ps     +364.4 ps     +7.3 ps

The top's hand-off SDCs and chain description were committed at e1395da.
The stage's report shows the flow's two-corner hold, which did not see the
first run's miss; only the final timing at FF alone did.

6 Top Sign-off
==============

``signoff run signoff/spc_top.toml --record -j 8`` at e1395da on the final
database of section 5 failed ``lvs``:

.. code-block:: text

   FAIL  lvs   6 of 7 items passed, 756 s
         fail opens: 23 of 34867 nets open: _00041_ (_27388_/A2 on M1 at 200.853 294.723 um
         does not reach _27167_/A), _00050_ (_27335_/B on M1 at 204.093 297.387 um does not
         reach _27230_/A), ... and 18 more

Every open net lies within about 3 um of one of the seven swapped cells,
and the ``parasitics`` check of the same run found the same 23 nets with
partial parasitics, so their wires were cut in the database itself (the
swaps were made with the global router loaded, as the resizer requires).
The flavours' LEF pins are the same. The stage now destroys the wires of
every net on a swapped cell and routes them again (dc99f68), as the clock
ECO does for its nets.

The same run failed ``crossings`` on the scan stitch:

.. code-block:: text

   FAIL  crossings   19 of 21 items passed
         fail unlisted/shift: u_bist_seq.u_status_sync.sync_out[0] (tck) to scan_out[7] (clk)
         fail synchroniser/u_reg_relay.request_level: stage 1 of 2
              (u_reg_relay.u_acknowledge_sync.meta) must feed one flip-flop of its own clock
              and nothing else, and feeds scan_lockup_7_2, u_reg_relay.u_acknowledge_sync.sync_out

``flow/scan_stitch.tcl`` keeps a chain's last flop off a synchronizer's
first stage, but not the last flop of a clock segment inside a chain, and
it ends chain 7 on the smallest clock domain. c17 passed with the same
scripts and another placement. The stitch belongs to the scan stage, so
the top must be built again from there, which did not fit in this
session. The item is listed in ``signoff/pending``.

``size``, ``placement``, ``structure``, ``design``, ``grid``, ``equiv``,
``electrical``, ``slack`` (102 of 102) and ``corners`` passed in that
run.

The stage was built again with the reroute (f525452, 1,041 s): the same
seven swaps, 23 nets routed again, no router violation. Final timing on
that database:

.. code-block:: text

   setup at SS (func, capture, bist, tap)   +13.0 ps
   setup at SS (shift)                      +28.6 ps
   hold at SS                               +24.5 ps
   hold at FF (every mode)                   +7.3 ps

``signoff run signoff/spc_top.toml --only
lvs,parasitics,routing,drc,clocks,ir,power -j 8`` on the rebuilt database
(no sign-off, since ``--only`` leaves checks out) passed ``parasitics``,
``lvs``, ``routing``, ``power`` and ``clocks`` (55 of 55). Its ``ir``
failed as on every earlier top, at the partitions' single nodes (3.6829%
VDD at ``u_parser2``, 3.7686% VSS at ``u_parser3``, the ``tool:`` row of
``signoff/pending``), and ``make ir-spread`` on the same inputs read
1.472% VDD and 1.562% VSS against 1.6%, ``make ir-combined`` 2.421%
against 3%. Its ``drc`` had not ended when this record was written.

7 The Project's Own Checks
==========================

Run on c19's final databases, or on the RTL of a72531d where noted:

.. code-block:: text

   make check-floorplan     PASS at both levels (partition 56.3%, SLVT 15.8%; top 8 channels,
                            widest 8.64 um, 8 chains of 617 to 618 flops)
   make four-state          PASS at RTL and on the synthesized netlists
   make view-compare        PASS (section 2)
   make flat-timing         PASS in every mode on the rebuilt top (f525452): setup +13.0 ps at SS,
                            hold +8.6 ps at SS and +4.1 ps at FF; PASS on the first Vt database
                            too (+16.9 ps, +8.6 ps and +4.1 ps)
   make scan-shift          PASS at both levels (the top on the first Vt database)
   make bist-netlist        PASS on the first Vt database (every controller done, no fail,
                            IDCODE read)
   make throughput-mix      FAIL at LANES 6 as on c18: 5,319, 5,336, 5,010 and 4,932 against
                            5,100; LANES 10 7,894 to 8,000 against 7,600, PASS

8 CI
====

``.ci/run`` on a fresh clone at f1721b6 with an empty HOME passed all 18
steps (``four_state_netlist`` 748 s, the top's functional sign-off 777 s),
beside the top's route.

9 What Is Open
==============

- The top is not signed off on c19. Its database with the rerouted Vt
  swaps, its views, its whole sign-off run and the own checks on it were
  still running when this record was written. Flat timing passed on the
  database before the reroute (setup +16.9 ps at SS, hold +4.1 ps at FF).
- ``make throughput-mix`` misses the bound at ``LANES`` 6 on main. A
  repair is on branch ``lane-buffer-overlap`` (``signoff/pending``), where
  every mix meets the bound, and it has not been laid out.
- The IR ``tool:`` row and ``make tap-static`` stand as before.

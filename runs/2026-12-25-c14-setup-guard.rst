..
   ===========================================================================
   2026-12-25-c14-setup-guard.rst
   Run c14 of 2026-12-25: the top's fix-up guard read in the modes
   ===========================================================================

=======================================================
Run c14: the Top's Fix-up Guard Read in the Modes
=======================================================

1 Cause
=======

Run c13's top ended with hold +1.3 ps at FF on
``g_bank[1].u_bank.u_macro/wd_in[94]``. It was one of five endpoints (four
``wd_in`` bits of bank 1 and ``we_in`` of bank 3) that the fix-up stage
(``flow/eco_post.tcl``) keeps from a delay buffer because their setup
slack at SS lies under ``eco_post_setup_guard`` (40 ps). The guard read
that slack in the flow's SDC, which leaves ``test_mode`` and ``scan_en``
free. On c13's final top, read in each mode's SDC at SS:

.. code-block:: text

   endpoint                               flow SDC   func, bist, tap   capture
   g_bank[1].u_bank.u_macro/wd_in[94]     +46.0      +122.2            +345.5
   g_bank[1].u_bank.u_macro/wd_in[91]     +44.8      +121.0            +345.8
   g_bank[1].u_bank.u_macro/wd_in[89]     +44.3      +120.5            +342.9
   g_bank[1].u_bank.u_macro/wd_in[88]     +42.0      +118.2            +343.1
   g_bank[3].u_bank.u_macro/we_in         +29.6      +29.6             +29.6

The flow SDC's worst path to ``wd_in[94]`` starts at the port
``test_mode`` (its input delay at the clock's latency) and runs through
the bank's write-data select. Every mode holds ``test_mode`` by case
analysis, so no mode times that path. The four ``wd_in`` bits had about
120 ps to spare and were kept all the same.

2 Fix
=====

The guard now reads each endpoint's setup slack with the test pins held as
each of the fix-up's two setup repairs holds them (``eco_setup_case``,
functional, and ``eco_setup_case_test``, as capture holds them), and takes
the worse of the two (commit f7b66e3). A slack that can't be read stops the
stage (FLW-913). The stage's report now counts the endpoints that the guard
kept. The partition sets no guard, so its fix-up is unchanged in effect;
its stamp changes with the script, and its c12 build was kept (section 3).

3 Build
=======

Run c14 is ``make gds-spc_top build/spc_top/reports/timing_final.txt`` at
f7b66e3 in c12's build folder, the top at 7 threads, with ``make -o`` on
the partition's final files so that c12's signed-off partition stayed as
it was. Only the top's fix-up and the stages after it ran again (the build
log names ``flow/eco_post.tcl`` as the one change): fix-up 1,526 s, clock
ECO 450 s, finish 80 s, GDS 20 s, final timing about 40 s a mode and
corner. The fix-up ran beside the partition's release run and a sign-off
``--only ir`` run of the top.

.. code-block:: text

                                      c13        c14
   delay buffers of the fix-up        212        218
   endpoints kept by the guard        5          1 (g_bank[3] we_in, +25.6 ps)
   new or resized cells               235        241
   hold at FF after the fix-up        +1.3 ps    +7.1 ps
   router violations                  0          0

The clock ECO measured the partitions' pins again and gave ``u_parser0``
and ``u_parser3`` a BUFx4 (26.2 and 25.0 ps early; ``u_parser1`` 10.9,
``u_parser2`` 9.2), as on c13.

Repeatability: the fix-up stage was run a second time from the same
``9_eco.odb`` at the same commit and thread count, in a folder of its own
(``/var/cache/rep-top``), beside the top's sign-off run and flat timing. Its
database was byte-identical to the first run's, and its SPEF differed only
in the ``*DATE`` line. The route stage (with its mend) and the ECO's setup
step were then run again in that folder from c13's clock tree database,
beside the release runs, and gave databases byte-identical to c13's
``8_route.odb`` and ``9_eco_setup.odb``; the ECO's hold step, run next from
that ECO setup database, gave a ``9_eco.odb`` byte-identical to c13's. Each
of the top's routing stages has so repeated once, at 7 threads, beside
other jobs (load about 15 on 15 cores during the ECO).

The partition's route stage was run once more from c12's clock tree
database at 8 threads (``/var/cache/rep-part``, beside the top's ECO
repeat and a ``make ci``). Its database differs from c12's. Both logs read
the same violation counts up to the 90% mark of the second optimization
iteration and part at its end (1,684 against 1,678), so the partition's
detailed routing does not repeat at 8 threads, under load at least. c12's
first build (``spc-c12a``) had parted already in the first iteration
(13,699 against 13,700).

Four more runs of the partition's route stage from c12's clock tree
database followed, each in a folder of its own, all routing clean:

.. code-block:: text

   run   threads  beside                 violations after iterations 1 to 4   database
   a     8        nothing                13,700  2,066  1,385  39             differs from b, c12
   b     8        nothing (after a)      13,695  2,058  1,372  26             differs from a, c12
   c     7        run d                  13,705  2,071  1,364  41             identical to d
   d     7        run c                  13,705  2,071  1,364  41             identical to c

At 8 threads no two of five runs (c12a, c12, the run above, a and b) gave
the same database, with or without other jobs beside them. At 7 threads
the two runs, made at the same time, gave byte-identical databases, as every
repeat of the top's stages at 7 threads did. Two runs are a small sample;
the partition's pinned count stays 8 until a build from an empty folder at
7 threads shows its whole flow repeating.

4 Timing through the views
==========================

.. code-block:: text

   func, capture, bist, tap at SS:  setup +14.2 ps, hold +22.9 ps
   func, capture, bist, tap at FF:  setup +246.8 ps, hold +7.1 ps
   shift at SS and FF:              setup +65.5 and +390.1 ps, hold +22.9 and +7.1 ps

Worst setup at SS: ``u_dialog_table.s6_sequence[2]`` to
``u_dialog_table.record_data[10]`` (+14.2 ps; c13 +9.9 ps on
``record_data[98]``). Worst hold at FF: ``g_bank[3].u_bank.u_macro/we_in``
from ``u_dialog_table.close_write[3]`` (+7.1 ps), the endpoint that the
guard still keeps; its setup slack at SS is +29.6 ps in every mode, against
about 25 ps that a BUFx2 adds there. The next endpoints at FF:

.. code-block:: text

   +8.5   u_intake.central_fields[68]$_DFFE_PP_/SI
   +8.7   u_intake.transport_fields[687]$_DFFE_PP_/SI
   +8.9   g_bank[3].u_bank.u_macro/wd_in[91]
   +9.2   g_bank[1].u_bank.u_macro/wd_in[89]

5 Flat timing
=============

``make flat-timing`` on the final netlists of c12's partition and c14's
top:

.. code-block:: text

   func, capture, bist, tap at SS:  setup +14.2 ps, hold +13.2 ps
   func, capture, bist, tap at FF:  setup +247.3 ps, hold +3.8 ps
   shift at SS and FF:              setup +65.5 and +390.1 ps, hold +22.0 and +6.3 ps
   FLAT TIMING PASS: 10 runs, setup met at the slow corner and hold at both

The flat hold of +3.8 ps at FF is the partition's own worst path, inside
``u_parser1`` (``g_lane[5].u_lane.u_tokenizer.last`` to
``u_sdp.port[15]`` SI, the chain's change of clock leaf of record c12,
section 6). The top's own worst, +7.1 ps, is not the flat worst any more.

6 Sign-off
==========

.. code-block:: text

   spc_top (c14, --record)        SIGNOFF OPEN, 30 passed, open: ir
   spc_parser (c12, --release)    SIGNOFF PASS, 31 passed
   spc_top (c14, --release)       SIGNOFF FAIL, 31 passed, failed: ir

Top: setup +14.2 ps at SS, hold +7.1 ps at FF, +15.8 ps at TT and +22.9 ps
at SS; 194.06 mW; clock-pin slew 45.1 ps at TT; port register skew 31.9 ps
at SS; electrical 31 of 31 (worst data slew 0.3053 ns at SS, limit 0.32);
DRC 3 of 3; coverage 93.7% and 93.5%; mutants 96.7% (the held-``wdata``
survivor) and 100% in control; 29,959 placed cells. ``ir`` stays open
under its ``tool:`` row, with the same figures as c13: 3.686% on VDD at
``u_parser2`` and 3.7727% on VSS at ``u_parser3``, the partitions' single
nodes. An ``--only ir`` run on c13's top at the start of the session
(signoff 1.6d, tried again) read the same.

7 The project's own checks
==========================

.. code-block:: text

   make check-floorplan           PASS at both levels (CHECK_STAGE=final): partition 56.1%,
                                  SLVT 15.0%; top SLVT 8.8%, chains 611 to 612, channels 8.64 um
   make scan-shift                PASS at both levels (CHECK_STAGE=final)
   make four-state                PASS at RTL and on the final netlists, all four
                                  partitions (0 unknown records or descriptors)
   make bist-netlist              PASS: all controllers done, no fail, IDCODE read
                                  (compile 25 s, simulation 375 s)
   make chain-description         PASS: top 8 chains of 611 to 612, partition 12 of
                                  460 to 461, chain 7 under SCAN 532
   make flat-timing               PASS (section 5)
   make ir-spread                 PASS: VDD 1.470%, VSS 1.566% (limit 1.6%)
   make ir-spread-bad             PASS: the single-node run fails at 3.686% on VDD
   make ir-combined               PASS: 2.416% = 1.25 x (0.366% + 1.566%)

The hand-off SDCs and the chain description were written again from c14's
top and committed (380445e); the chains are unchanged, and the SDCs'
reference pins follow the new netlist. ``make view-compare`` was not run
again, since the partition and its views did not change.

8 Release 1.2
=============

Both release runs (``--release``, each with its own ``--out``) were made on
this build: the partition of c12 at f7b66e3, the top of c14 at 380445e.

.. code-block:: text

   spc_parser   SIGNOFF PASS, 31 passed (frozen, antenna, levels not applicable)
   spc_top      SIGNOFF FAIL, 31 passed, failed: ir (the release bars fail an open item)

The top's only failure is the ``ir`` item under its ``tool:`` row (3.686%
VDD, 3.7727% VSS), as in release 1.1. Release 1.2 (tag ``v1.2``) goes out
with it listed.

9 Not run, and open
===================

The partition was not built again: its c12 layout, views and sign-off
stand, and its fix-up stage (whose script changed) did not run at
f7b66e3. ``make tap-static`` was not run again, since the RTL did not
change; it still fails on the bench's ``reset_tap`` test. ``make
view-compare`` was not run again (section 7). The partition's hold of +3.8
ps at FF, at a chain's change of clock leaf, was not worked on: a change to
the chain walk reruns the partition from its clock tree and the top from its
floorplan.

..
   ===========================================================================
   2026-12-26-c16-rebuild.rst
   Run c16: main built again from empty folders, and where the partition
   stops repeating
   ===========================================================================

==================================================================
Run c16: Main Built Again, and Where the Partition Stops Repeating
==================================================================

1 Cause
=======

Run c15 built both levels from empty folders at 7 threads, and a second
partition build at the same commit (c15r, of the trial c15b) gave the same
databases byte for byte. Whether a build of main gives the layouts that
were signed off was not yet shown for the signed-off pair itself (c15a and
the c15 top). c16 builds main (39e83d4) again in a fresh clone with an
empty build folder, with ``make -j2 gds final-timing final-views`` at the
Makefile's 7 threads a level, both levels side by side. The top is built
against the committed views, which are c15a's, so the top does not wait
for the partition.

Also in this record: a change to the routed stages' thread count after
the partition failed to repeat (section 4), the cause of the top's thin
hold (section 6), the IR ``tool:`` row tried again (section 7), and
release 1.3 (section 8).

2 Build
=======

The build took 5,428 s from the first stage to the top's GDS. Stage times
(seconds):

.. code-block:: text

                 synth  place*  tree  route  ECO setup  ECO    fix-up  clock ECO  finish
   spc_parser    94     212     325   1,272  42         1,046  443     --         59
   spc_top       26     134     464   1,389  47         1,250  1,377   463        68

   * floorplan, grid, scan swap, global and detailed placement

The partition's views took 101, 114 and 144 s at SS, TT and FF, one corner
a session.

3 Against c15
=============

The databases of c16 and c15 (first 12 digits of their SHA-256):

.. code-block:: text

   database          spc_parser c15a  spc_parser c16   spc_top c15    spc_top c16
   6_place.odb       d8964d97f2b1     d8964d97f2b1     1d24eb2085a0   1d24eb2085a0
   7_cts.odb         e9d753c221cd     e9d753c221cd     bac15bec811c   bac15bec811c
   8_route.odb       520bdead9810     0ff939d03a0a     8d17696b9d62   8d17696b9d62
   9_eco_setup.odb   e940e80a3927     9893980a3ebd     09036874729c   09036874729c
   9_eco.odb         3c310dbb6e56     27f3f86d0990     aaf9cd39e488   aaf9cd39e488
   9_eco_post.odb    9e1ed0907eb8     3a2d94c86550     278b5ef9d9ad   278b5ef9d9ad
   9_eco_clock.odb   --               --               e3b31ec144d7   e3b31ec144d7
   final.odb         9e1ed0907eb8     3a2d94c86550     a780f2c0c114   a780f2c0c114

The top repeated at every stage: ``final.odb``, ``final.v`` and
``final.def`` are identical to c15's, and ``final.spef`` differs only in
its ``*DATE`` line. The top's GDS differs, because it holds the
partition's GDS. The partition repeated to its clock tree and differs from
its route on. Its final timing:

.. code-block:: text

                                        c15a      c16
   setup at SS (func, capture, bist)    +17.1     +16.0
   hold at FF (func, capture, bist)     +4.9      +3.9
   hold at FF (shift)                   +5.9      +6.0
   delay buffers of the fix-up          5         8

Its views differ from the committed ones (c15a's) in every file: the LEF's
M1 to M3 obstruction starts at y 0.841 um in place of 0.949 um, and the
Liberty arcs move by about 1.6 ps (``spc_parser_ff.lib``, first output
arc: 302.90 against 301.31 ps at the smallest load).

4 Route Repeatability of the Partition
======================================

Four routes of the partition were made from the same ``7_cts.odb``
(e9d753c221cd) at 7 threads, and no two gave the same ``8_route.odb``:

.. code-block:: text

   run                                              8_route.odb
   c15a (2026-12-25)                                520bdead9810
   c16                                              0ff939d03a0a
   probe 1, address randomization off (setarch -R)  976be80fc705
   probe 2, address randomization off (setarch -R)  afb5022be6b1

A fifth route, in the stopped stamps check of section 5, was rebuilt from
its own floorplan and also differed (78,135,772 bytes against c16's
78,138,232 and c15a's 78,144,082); that folder was removed before its
databases were hashed. In c15a and c16 the logs agree up to the detailed
router's first iteration, which reads 7,144 and 7,146 violations at 80%. Before this run,
two routes at 7 threads had agreed twice (record c14, section 3, and c15r
against c15b), so repeats at 7 threads do happen, but not every time.
Turning off address randomization did not make two routes agree, so the
order of objects by address is not the whole cause.

A probe (``route.tcl`` cut before ``detailed_route``, with a
``write_db`` after ``pin_access`` and one before the router) ran twice at
7 threads from the same database. The databases after pin access were
identical. The databases before the router differed (54,562,787 and
54,562,767 bytes), while the logs agreed line for line, and a dump of
every instance (name, master, location, orientation, status) and every
net (pins and its global-route guides, in stored order) agreed too. The
difference therefore lies in data that this dump did not list; it was not
found further.

Two more probes followed, each run twice from the same clock tree
database:

.. code-block:: text

   probe                                               result
   route stage cut before the router, one thread       same before_drt.odb on both runs
   detailed_route alone at 7 threads, from that        same after_drt.odb (ee0e255b0221) on
     database, in a fresh session                        four runs; violations 13,710, 1,855,
                                                         1,352, 34, 1, 1, 0 by iteration

The variation therefore arises at 7 threads between pin access and the
router (global route, repair, antenna check, fill), in data that the dump
above does not list, and the router amplifies it. The one command that
gives it was not found.

A first change (3b8860b) set one thread after the stage's start at 7 and
kept ``pin_access`` and ``detailed_route`` at 7. Two partition routes at
3b8860b from c16's clock tree database diverged in the router's first
iteration (13,696 and 13,707 violations), and the change was reverted
(68813f9). The second (e57a715) starts each routed stage (route, route
mend, ECO setup, ECO, fix-up, clock ECO) at one thread, as the probes
did, and raises the count to the level's 7 only inside ``detailed_route``
(``flow/threads.tcl``, ``ROUTER_THREADS`` from make). Its cost is pin
access at one thread, about 14 minutes a route stage on the partition.

Two partition builds at e57a715 (c16s1 and c16s2), side by side at
``ROUTER_THREADS`` 7 from c16's clock tree database (``make
gds-spc_parser final-timing-spc_parser final-views`` in two worktrees),
gave the same database at every stage:

.. code-block:: text

   database          c16s1 and c16s2
   8_route.odb       e5a8117bbedc
   9_eco_setup.odb   47eb216706c3
   9_eco.odb         6faddc076dbb
   final.odb         58dcc875b595

``final.v`` and ``final.def`` were identical too, and ``final.spef``
differs only in its ``*DATE`` line. The router's violations by iteration
agreed in the route (13,693, 2,060, ...) and the ECO (14,541, 1,500, 853,
18, 2, 2, 0). Stage times: route 2,228 and 2,213 s (c16 1,272 s), ECO
1,402 and 1,422 s (1,046 s), fix-up 609 and 612 s (443 s). Two builds are
a small sample, and the earlier pairs at 7 threads throughout had agreed
twice as well. Final timing of c16s1:

.. code-block:: text

   setup at SS (func, capture, bist)    +22.0 ps
   hold at FF (func, capture, bist)     +3.0 ps
   hold at FF (shift)                   +6.6 ps
   utilization, plan                    56.1%

The views of c16s1 and c16s2 (LEF and Liberty at SS, TT and FF) were
identical. They were not committed, and the partition was not signed off.

5 Main Against the Folder of c15
================================

Before c16, the stage stamps of c15's folder were checked against main: a
copy of the folder behind a worktree of 39e83d4, where ``make`` of every
stamp target rewrote none and ran no stage. c15's results are therefore
what main's Makefile asks for. A first try gave the copy an absolute
``BUILD_ROOT``, which changes the paths inside every stamp, and so reran
the partition from its floorplan; it was stopped in its ECO.

At 39e83d4 the partition does not repeat, so a rebuild gives a partition
whose views differ from the committed ones. Its sign-off ``rebuilt``
items then fail, and the top must be built against new views before it
matches. The change of section 4 (e57a715) changes the routed stages of
both levels, so main now builds neither c15a nor c15's top: its
partition is c16s1's, whose views are not committed. The signed-off pair stays c15a and c15's top. No sign-off run
was made on c16: its top is c15's, and its partition is not the one whose
views are committed.

6 The Top's Hold After the Fix-up
=================================

c15's worst hold at FF is +2.7 ps, from ``u_dialog_table.s7_entry_a[45]``
(QN) to ``u_dialog_table.s6_row_b[1]`` (SI), a shift path in the table.
It was read on c15's databases in a probe outside the flow (both corners
loaded, each database's own SPEF):

.. code-block:: text

                                        9_eco     9_eco_post
   launch clock at the register (ps)    228.9     225.9
   clock to QN (ps)                     51.3      48.1
   wire to SI (ps)                      6.1       5.0
   capture clock at the register (ps)   284.1     283.4
   library hold time (ps)               1.0       2.0
   slack (ps)                           +10.5     +2.7

At the ECO's extraction the path stood at +10.5 ps, above the fix-up's
10 ps margin, so it got no delay buffer. The fix-up then routes every
signal net again (``eco_post_route_all``), and on the new wires the
launch clock came 3.0 ps earlier and QN 3.2 ps faster, while the SI's
slower slew raised the hold time by 1.0 ps. Twelve endpoints of ``clk``
stand under 10 ps after the fix-up, the lowest at +2.7, +4.7 and +5.5 ps.
The fix-up chooses its endpoints before it routes, and nothing checks
them after. The flow was not changed in this run.

7 IR Drop, Tried Again
======================

``signoff run signoff/spc_top.toml --only power,ir`` on c15 (signoff 1.6d)
read the same as before: 3.6857% on VDD at ``u_parser2`` and 3.7724% on VSS
at ``u_parser3``, at 194.04 mW. The ``tool:`` row stands.

8 Release 1.3
=============

Both release runs (``--release``, each with its own ``--out``) were made on
c15's folder at 39e83d4, whose stage stamps main's Makefile accepts
(section 5): the partition of c15a and the top of c15.

.. code-block:: text

   spc_parser   SIGNOFF PASS, 31 passed (frozen, antenna, levels not applicable), 56 min at -j 4
   spc_top      SIGNOFF FAIL, 31 passed, failed: ir (the release bars fail an open item), 77 min at -j 6

The top's only failure is the ``ir`` item under its ``tool:`` row, at the
figures of section 7. Its other figures equal c15's whole run: setup
+21.5 ps, hold +2.7 ps, 194.04 mW, 24,527 synthesized cells. Release 1.3
(tag ``v1.3`` at 39e83d4) goes out with the IR row and ``tap_static``
listed, as release 1.2 did. A rebuild at 39e83d4 does not give c15a's
partition again (section 4), so the release's layouts are those of c15's
folder; the top's repeat exactly against the committed views.

9 Not Done
==========

The command of the route stage that varies at 7 threads was not found;
the change of section 4 runs every command but the router at one thread
instead. No partition at e57a715 was signed off or committed, and no top
was built at e57a715: the committed views stay c15a's, so main's build
gives a partition whose ``rebuilt`` items fail against them until the
views of a build at e57a715 are committed and the top is built against
them (about 1.5 hours of stages for the top, from its floorplan). The top's
hold (section 6) was not worked on: a second round of the fix-up after its
route, or a wider margin, was not tried. No flat timing, floorplan,
scan-shift, four-state or BIST check was run in this session, since no
signed-off layout changed; c15's results (record c15, section 8) stand for
the release. CI was not run in this session before landing.

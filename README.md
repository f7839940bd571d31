# Merrickhill-SPC

Merrickhill-SPC is the SIP/SDP parser and dialog correlator of a carrier VoIP
monitoring probe. Four 64-bit AXI4-Stream inputs feed four copies of the
parser partition `spc_parser`, each of which parses every message one byte a
cycle in one of its lanes and sends one 256-bit descriptor per message, in
arrival order, to the top `spc_top`. The top looks the descriptors up in a
two-choice dialog table of four 256x256 SRAM banks, updates, inserts, closes
or evicts dialogs, and exports closed and evicted dialogs on a 256-bit
AXI4-Stream. A register port, an IEEE 1149.1 TAP, scan chains and March C-
memory BIST complete the block. It is built in ASAP7 for 1.0625 GHz (941 ps)
at the slow corner.

![top plan](runs/spc_top_plan.png)

The picture is the final top of run c21 (`make plan-picture-spc_top`): the
four partitions, the five SRAM macros with their instance names, the
channel straps on M6 and M7, and the standard cells coloured by unit. The
routed partition of run c19 is `runs/spc_parser_routed.png` (`make
picture-final-spc_parser`).

## Status

Two faults of the dialog table were repaired after run c19 (record
`runs/2026-12-27-c20-table-age.rst`). Each entry keeps a 21-bit age stamp
whose step grows with the age, so the older candidate is evicted at any
idle time (Interface Specification, section 7.1), and the age scrub
checks a row with one read and holds an issue only after 2,000 lookups
without a free cycle. `test=evict_age`, `test=age_move` and
`test=evict_age_long` failed before and pass now, and `test=lookup_rate`
improved but still misses (below). Run c20 built the top from this RTL
against c19's partition views, and run c21 repeated its last ECO stage
with a hold repair (record `runs/2026-12-27-c21-scan-hold.rst`). The
partition's RTL did not change.

- **Partition: signed off.** c19's partition ended whole sign-off runs
  again at 6bbc6bc (run c20) and at d29253d in SIGNOFF PASS, 30 checks
  passed, with the figures of c19 (setup +39.1 ps at SS, hold +4.1 ps at FF, port register
  skew 34.3 ps against 47.05 ps). Its views are those of c19 (ba1f8ae).
- **Top: every check passes but IR.** The skew ECO (`flow/eco_skew.tcl`)
  gives the registers of the table's age steps a later clock branch, and
  since c21 their scan inputs the same delay. c21's whole sign-off run
  (`--record` at 9ba1b9c) passed 29 checks, with setup +5.8 ps at SS and
  hold +8.4 ps at FF. It failed `ir` at 3.77%, sign-off's single-node
  model of the partitions (the `tool:` row in `signoff/pending`), and
  `slack` on the hold row of c20 that it had made stale, which has left
  `signoff/pending`. `make ir-spread` reads 1.56% against 1.6%. c20's run
  passed `ir` only because its build folder held no partition sign-off
  run, for which sign-off gave the partitions no power, so the row is
  back. The whole run again at 3259e34 (`--record`) passed 30 checks and
  left `ir` open under that row, with the same figures, and sign-off 1.6d
  read the same drop when the row was tried again with `--only ir`.
  `make flat-timing`, `scan-shift`, `four-state`, `bist-netlist`,
  `bist-netlist-bad`, `check-floorplan`, `ir-spread` and `ir-combined`
  pass on c21.
- **Table rate.** A stream that keeps to one bank reaches 0.4999 lookups a
  cycle over 40,000 cycles (before: 0.4286 with misses, 0.375 with hits),
  against one every two cycles (Specification, section 4.2). The scrub
  must check every row within 512,512 lookups, and such a bank has no free
  cycle (`make table-tests`, `signoff/pending`). A third attempt (record
  c21, section 7) passed the test's two streams but not a stream of hits
  on distinct rows of one bank, and added 18.6% to the top's cells. It was
  kept on a branch that is not in this repository.
- **Throughput mixes.** At `LANES` 10 every mix meets the bound. At
  `LANES` 6 the mixes of 800- and 300-byte messages reach 5,010 and
  4,932 bytes per 1,000 cycles against 5,100 (Specification, section
  3.3). A lane buffer that takes the next message while the lane parses
  meets every mix but needs 9.8% more synthesized cells than the
  partition's die area can take, so it is not on main (`signoff/pending`).
- **Release 1.5** (tag `v1.5`, 0a02788) holds c19's partition and c21's
  top. The partition's release run (`--release` at 491601d) ended in
  SIGNOFF PASS with 31 checks passed, and the top's (`--release` at
  0a02788) passed 31 and failed `ir` alone, since a release run takes no
  pending row. Release 1.4 (tag `v1.4`, a0eef1c) held c17, which failed
  the same way, with the RTL before the repairs of c18 and c20.

Left in `signoff/pending`: the top's IR `tool:` row, the table rate (`make
table-tests`), the throughput mixes at `LANES` 6 and the SCAN test-mode
check `make tap-static`, which the bench's `reset_tap` test fails.

## Targets and results

Each figure names its run. "c19" is the partition built at a72531d with
the fix-up of 58924eb (`runs/2026-12-27-c19-main-build.rst`), "c18" the
run before it (`runs/2026-12-26-c18-repairs.rst`), "c16s1" the partition built at e57a715
(`runs/2026-12-26-c16-rebuild.rst`, section 4) and signed off in run c17,
and "c17" the top built at aa79eb0 against its views
(`runs/2026-12-26-c17-main-build.rst`). "c20" is the top built at 6bbc6bc
(`runs/2026-12-27-c20-table-age.rst`) and "c21" its skew ECO run again at
d9b087b (`runs/2026-12-27-c21-scan-hold.rst`). "c15" is run c15 of 2026-12-25
(`runs/2026-12-25-c15-clean-build.rst`): "c15a" its partition (commit
08c04cd, weight 0), "c15b" the trial partition at weight 5, and "c15" the
top built at 414350d against c15a's views. Earlier runs: c14
(`runs/2026-12-25-c14-setup-guard.rst`), c12 and c13
(`runs/2026-12-25-c12-scan-leaf-order.rst`), c11
(`runs/2026-12-25-c11-clean-rebuild.rst`), w3
(`runs/2026-12-24-w3-derated-views.rst`), w1 and w2
(`runs/2026-12-24-w1-w2-view-transition.rst`), r1 and m1
(`runs/2026-12-23-spc_parser-closure.rst`,
`runs/2026-12-23-spc_top-closure.rst`), b1 and b2
(`runs/2026-12-23-b1-release.rst`), p2 and v2
(`runs/2026-12-24-v2-port-fence.rst`), and v3
(`runs/2026-12-24-v3-port-fence-alone.rst`). The partition's figures are
from c19's whole sign-off run (`--record` at ee416fd, repeated at 6bbc6bc
and d29253d with the same figures), the top's from c21's whole sign-off
run (`--record` at 9ba1b9c, repeated at 3259e34 with the same figures)
unless a script or another run is named. "c17" is
the top of release 1.4. Every timing and
power figure rests on the fakeram macros' typical-only views (with a 10%
derate) and is an estimate.

| Target | Specification | Partition (c19 unless named) | Top or block (c21 unless named) |
|---|---|---|---|
| Main clock, slow corner (SS, 0.63 V, 100 C) | 941 ps, setup WNS >= 0 | +39.1 ps (c18 +13.1 ps) | +5.8 ps (c17 +20.6 ps) |
| Hold, every corner | >= 0 | +4.1 ps at FF (c18 +3.5 ps) | +8.4 ps at FF (c20 -3.4 ps, failed; c17 +6.0 ps) |
| Clock-pin slew at TT | <= 60 ps | 41.8 ps | 39.0 ps (c17 45.4 ps) |
| Port register skew at SS | <= 47.05 ps | 34.3 ps (c18 48.74 ps, failed) | 31.8 ps (c17 28.7 ps) |
| Data slew at SS | <= 320 ps | passes | passes (`electrical` 31 of 31) |
| Throughput | >= 6,800 and 27,200 bytes per 1,000 cycles | 7,273 (`test=workload`); mixes with every line parsed at `LANES` 6: 4,932 to 5,336 against 5,100, at `LANES` 10: 7,894 to 8,000 against 7,600 (`make throughput-mix`) | 29,134 (c17 28,914) |
| Cells, buffers and ties aside | <= 54,000 and 34,000 | 35,527 | 29,376 (sign-off `size` passes; c17 24,527) |
| Die area | <= 15,700 and 135,500 um² | 15,676 | 134,138 (260.928 x 514.080 um) |
| Partition utilization (`scripts/check_floorplan.tcl`) | 56%, check band 55% to 57% | 56.3% | no target |
| SLVT share (`scripts/check_floorplan.tcl`) | <= 28% | 15.8% | 13.3% (c17 9.2%) |
| Scan chains, equal within 3 (`scripts/check_floorplan.tcl`) | 12 and 8 | 12 of 471 to 472 | 8 of 642 to 643 |
| Top channels (`scripts/check_floorplan.tcl`) | <= 10 um | | 8.64 um between partitions |
| Static IR drop at workload power | 0.8% and 1.6% | 0.374% | 3.683% VDD and 3.769% VSS at the partitions' nodes (sign-off's single-node model, a `tool:` row); `make ir-spread` 1.480% VDD and 1.562% VSS, within the top's share (c17: 3.686% and 3.772% single node, 1.469% and 1.566% spread) |
| Combined IR drop at 1.25 x workload power (`scripts/ir_combined.py`) | <= 3% | | 2.421% on VSS with `make ir-spread` (c17 2.414%); 5.34% with sign-off's single node (m1) |
| Workload power | (IR input) | 37.51 mW | 194.63 mW (c17 194.04 mW) |
| Flat timing of both final netlists (`scripts/flat_timing.tcl`) | setup at SS, hold at SS and FF | | passes: setup +5.8 ps at SS, hold +8.6 ps at SS and +4.1 ps at FF in every mode (c20 failed at -3.4 ps at FF; c17 +20.6 ps, hold +3.0 ps at FF) |
| Coverage, lines and branches | 90% | 97.1% and 97.4% | 94.1% and 93.7% (CI at 1e70cdd); c21's whole run 94.0% and 93.0% |
| Mutants, all and control | 85% and 70% | 29 of 30, 20 of 20 | 29 of 30 and 19 of 20 with the extended `reset_reg` and `age_move` (CI at 1e70cdd); c21's whole run 26 of 30 and 19 of 20 |
| BIST through the TAP on the final netlists (`make bist-netlist`) | every macro done, no fail | | PASS; planted fault caught (`make bist-netlist-bad`) |

`LANES` is 6, set after the first synthesis so that four partitions and the
top come nearest the requirements' 125,000 cells. The block therefore has 29
SRAM macros, not 37, and its placed size is about 200,000 cells, not the
first estimate of 125,000 (Specification, section 12). The final top of m1
holds 233,421 cells with its buffers and taps, the partitions' cells aside.

## Test command

```
make ci
```

CI runs it through `.ci/run`, which installs what it uses. It runs the
reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the partition flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check, the four-state simulation at RTL and on the
synthesized netlists, the table-rate power run, and the bad-input tests of
the floorplan check, the four-state run, the table-rate run, the flat timing
verdict, the hand-off SDC writer and the throughput mix check. The
throughput mix check itself fails at `LANES` 6 (see Status) and runs with
the whole sign-off instead. CI closes with a line `N passed, N failed`.
Its steps took 37 minutes on a fresh clone at 04aa70b with an empty
`HOME`, beside a top layout run (record c21, section 4), 22 of them in
the top's bench, coverage and mutant run, and 58 minutes at 8a3d467 with
the machine otherwise idle, 31 of them in that run (record c21, section
8). The spread was not looked into.

## Required tools

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as
  signed off. The project writes no copy or wrapper of its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog, KLayout, Python 3 with pytest, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (read at run
  time, never copied).

## Building

`make place` synthesizes, floorplans, builds the power grid, swaps in scan
flops, places, stitches the chains and repairs timing at both levels. The
back-end stages in `make/backend.mk` follow: clock tree, routing, an ECO in
two steps (setup at the slow corner, then hold and routing), a fix-up stage
on the ECO's own extraction (setup with the test pins held as in `func`,
then delay buffers at endpoints under the level's hold margin, 5 ps at the
partition and 10 ps at the top, with 10 ps more on port paths), at the
top a clock ECO on the partitions' pins and Vt swaps for setup that
leave the routing as it is, extraction, GDS, and
the partition's views at SS, TT and FF, each written in a session of its
own. `make gds-spc_top` builds both levels to GDS, `make handoff` collects
the hand-off views with a manifest, and `make signoff` adds the sign-off
command and the project's own checks. Stages rerun when the content of
their inputs changes. `build/` holds every result and is not committed.

The thread counts are pinned in the Makefile, 7 for each level. Since
e57a715 the routed stages (route, route mend, ECO, fix-up and the clock
ECO) start at one thread and give the level's count to the detailed router
alone (`flow/threads.tcl`), because at 7 threads throughout the
partition's route did not repeat (record c16, section 4). On this machine,
with that change, the partition took about 85 minutes of stages to its
final views (c16s1; its route stage 37 minutes, 14 of them in pin access
at one thread), and the top about 134 minutes from synthesis to GDS (c17:
route 42, ECO 27, fix-up 38, clock ECO 10), against 90 at 7 threads
throughout (c16). The whole sign-off runs took 80 minutes at `-j 2`
(partition) and 49 at `-j 6` (top), and the release runs 43 at `-j 4`
and 65 at `-j 6`, side by side with other runs. A
detailed route of the top takes about 14 GB: with two sign-off runs and
four flat-timing sessions beside it, one fix-up of w2 was stopped by the
kernel for memory and was run again. Run one `make` at a time in a build folder:
every call rewrites the stage stamps, and two calls side by side race on
them (the project's checks that have no file prerequisites are safe to run
beside one).

The project's own checks are in `make/checks.mk`:

| Target | Check |
|---|---|
| `four-state` | Icarus four-state runs at RTL and on the netlists, all four partitions traced |
| `scan-shift` | every chain flushed on the netlists, entered by `test_mode` and by SCAN |
| `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SLVT |
| `flat-timing` | both final netlists flat with their SPEF, every mode, setup at SS and hold at both corners |
| `view-compare` | the partition's timing views against the routed partition at each corner |
| `ir-combined` | both levels' static drops added at 1.25 times workload power |
| `bist-netlist` | BIST through the TAP on both final netlists, every macro done and passing |
| `tap-static` | SCAN test mode changes only at Update-IR and while idle, on the RTL bench's TAP tests (Verilator) |
| `chain-description` | the tester's chain description from the final netlists |
| `table-rate-power` | the top's logic power at the table's full rate |
| `throughput-mix` | the partition's bytes per 1,000 cycles on four fixed INVITE and 200 OK mixes at `LANES` 6 and 10, against 850 per lane up to 7,600 (Verilator) |
| `table-tests` | the top bench's long age test (ages past 2^21 lookups) and table rate test (0.5 lookups a cycle with every stream on one bank), on the RTL (Verilator) |
| `drop-picture` | the top's static drop map from its sign-off node voltages (a picture, not a check) |

Each check has a bad-input test (`make NAME-bad`), and the `[[fault]]` entries of
the sign-off configurations plant a removed lockup latch, a tied BIST done
flag and a removed port hold buffer.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `tb/` | self-checking benches and the plain-overwrite SRAM models |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tests/faults/` | deliberate test bugs for the `[[fault]]` entries |
| `constraints/` | SDC by level and mode |
| `flow/`, `make/` | Yosys and OpenROAD scripts, one a stage |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the CI script |
| `views/` | the partition's LEF and Liberty and the hand-off SDCs, written by `make handoff views-commit` |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, pictures |

## Known weaknesses

- The clock stage estimates the partitions' clock branch from placement,
  and on the routed top every partition pin came 37 to 51 ps earlier than
  that (c11). The clock ECO measures the branch again on the routed
  database and adds one BUFx4 (about 37 ps) where a partition comes 19 ps
  or more early, so a pin can stay up to 19 ps early (`u_parser1` 9.4 ps
  on c17), and no pin gets more than one stage.
- The top's fix-up chooses its endpoints on the ECO's extraction and then
  routes every signal net again (`eco_post_route_all`), and that route
  moves paths that got no buffer. On c15 a shift path read +10.5 ps on the
  ECO's database, above the 10 ps margin, and +2.7 ps after the fix-up
  (record c16, section 6). c17 ended at +6.0 ps at FF (shift). A 15 ps
  margin (c17m, record c17, section 4) gave 830 delay buffers instead of
  251, +11.1 ps of hold in func but +4.7 ps in shift, and cost 12.6 ps of
  setup, so the margin stays at 10 ps. A second round after the route was
  not tried. The fix-up's setup guard kept two endpoints from a delay
  buffer on c17.
- Repeatability. At 7 threads throughout, the top repeated (c15 and c16)
  but the partition did not: four routes from one clock tree database gave
  four databases. Probes placed the variation between pin access and the
  detailed router, which repeated at one thread, while the router repeated
  at 7 from one database; the command that varies was not found (record
  c16, section 4). Since e57a715 the routed stages start at one thread and
  raise the count inside `detailed_route` only, which costs the top about
  43 minutes. Under that scheme two partition builds (c16s1, c16s2) and
  two top builds (c17, c17r) gave the same databases at every stage, a
  sample of two at each level.
- The partition's chain walk chooses the next leaf by distance alone
  (`scan_reorder_skew_weight` 0). At weight 5 it made fewer joins to later
  leaves and about 100 fewer hold buffers, but it ended a chain on a late
  register of a long clock leaf. A chain's last register feeds its
  `scan_out` port, so that build failed sign-off's port skew (50.1 ps
  against 47.05 ps, c15b). The walk does not choose its tail, and a weight
  above 0 needs that first.
- The partition's fix-up repairs setup by sizing, Vt swaps and pin swaps
  only, as the top's does. With buffering it stopped on RSZ-0074 (c15a),
  because the ECO routes every net again and leaves global routes that no
  longer reach every pin. Since c18 it also routes every signal net again
  (incrementally it stopped on DRT-1231 at a pin of an untouched net), and
  it repairs to 40 ps (`eco_post_setup_margin`), because that route took
  27 ps from the worst path on c18 (record c18, section 3). The margin was
  tried once.
- The ECO fix-up gives no delay buffer to an endpoint under 40 ps of setup
  slack at SS in the functional or capture holding of the test pins (two on
  c17), since no setup repair follows it.
- `write_timing_model` sets the SDC's derates aside. The views' input
  checks are therefore timed by the project's own code in
  `flow/views_final.tcl`, from each port with the derates in place (commit
  224ca25); that code is checked on each run by timing the checks again
  without derates against the writer's values (within 0.5 ps), and
  `make view-compare-bad` fails a view written without them (-22.67 ps at
  FF). The views' output arcs and clock insertion carry no derate, since
  the top derates them as cell delays of the view.
- The flow's repairs after routing read hold with both corners loaded,
  and that reading differs from FF alone. Port paths read a few
  picoseconds better, since the port budgets' reference register is
  chosen over both corners, so the ECO and its fix-up give them 10 ps more
  margin. On c19's top, bank 0's address pins read 18 ps better than at FF
  alone after SLVT swaps. The Vt ECO (`flow/eco_vt.tcl`) therefore holds
  the delay buffers and the last three cells ahead of every macro input,
  and its own report does not show hold at FF; the final timing does.
- The skew ECO (`flow/eco_skew.tcl`) checks the hold at a delayed
  register's D input with both corners loaded, and gives its scan input
  as many stages as its clock instead of timing it. It repairs no other
  hold after its stages. Its stage delay is an estimate from three runs
  (c20 twice, c21).
- A routed database with router violations goes to a mend stage
  (`flow/route_mend.tcl`), which routes the named nets again once in a
  session of its own; it was first needed on run w3's top. Routed again in
  the route stage's own session, the one net of w3 kept its marker. The
  ECO round and its fix-up still stop on a router violation, with no such
  step.
- The top's ECO routes every signal net again from guides. In run b1 that
  route did not converge (23 violations after 51 iterations) after the
  ECO's setup step reported congestion in its incremental global route.
  The ECO starts its detailed routing without checking for overflow.
- The views' input checks are straight lines between 0 ps and 80 ps of
  input transition; at 40 ps they differ from the routed partition by up
  to 2.5 ps (`make view-compare`, tolerance 3 ps), and a partition input
  driven slower than 80 ps is outside the table (each input's
  `max_transition` asks the top's repair to prevent it).
- Sign-off reads each partition as one node at its centre that carries the
  partition's whole current, which gave the top's worst drop (3.92%, m1;
  3.69% VDD and 3.77% VSS on c13 to c15). The stand-in `make ir-spread` spreads it evenly over the
  partition's straps, which assumes an even load inside the partition.
- Sign-off's `ir` of the top takes each partition's power from the
  partition's sign-off run in `build/signoff/spc_parser`. Without that
  run it gives the partitions 0 W and passes without a note, as on c20's
  run. `make signoff` runs the partition first, and a top run on its own
  needs that folder in place.
- CI's mutant run of the top at 04aa70b (26 of 30 and 19 of 20 caught)
  left five mutants alive, and three of them now fail a test. `test=reset_reg` holds a SCRATCH write through
  the sweep and cuts it with `reg_rst_n` as it is served, with other data
  on `reg_wdata` (Interface Specification, section 4.2), so the relay's
  hold registers loading at every edge write the wrong value.
  `test=age_move` plants a K2 at scale 7 in bank 1, which fails on a stuck
  bit 15 of that bank's moved stamp, and entries in bank 1 rows 5 to 10
  with misses that leave bank 1 free at every issue. A scrub of bank 1
  that is due at every lookup then reads a row in the cycle in which the
  previous check ends, so each check lands on the next row, and that row
  climbs one scale a pass until it counts as the older candidate. The
  kill rests on the misses issuing one every two cycles. Copies of the
  bench (not committed) that ran up to 300 lookups before the plant, and
  so moved the scrub against the traffic, failed the mutant at every
  offset, through one plant or several, while the RTL passed. With random
  beat gaps that slow the misses below that rate, the mutant survived in
  1 of 4 seeds at 70% gaps and in 4 of 4 at 90%. Two survivors cannot be
  caught.
  The wrong constant of scale 6 changes a step count only once the
  sequence number reaches 2^24, more than 33 million cycles after the
  sweep. A scrub read that waits until its bank is overdue still checks a
  row every 2,000 lookups, which section 7.1 allows, and a side-by-side
  run of the table with and without it over 1.5 million random lookups
  (not committed) gave the same records. `make top-mutants-bad` expects the
  three caught mutants to fail. At the partition, `active` held at 1 in the
  set term of a lane's `waiting` survives, since `parse_last` is high only
  while the lane parses.
- The lanes keep store and forward with one single-port buffer each, so
  at `LANES` 6 lanes wait while the one writer fills another lane, and the
  mixes of 800- and 300-byte messages whose every line is parsed stay up
  to 3.3% below the bound (`make throughput-mix`, `signoff/pending`). A
  buffer shared between the writer and a parsing lane meets every mix but
  needs a beat queue in the writer, 9.8% more synthesized cells than the
  partition's die area can take.
- The age scrub must check each row within 512,512 lookups, so a bank
  that every lookup selects gives up one cycle after 2,000 lookups without
  a free one. A stream that keeps to one bank then reaches 0.4999 lookups
  a cycle instead of 0.5, and a descriptor can wait 13 cycles instead of
  12 (`make table-tests`, `signoff/pending`).
- Ages from 2^19 lookups on are counted in steps of at most 1/8,191 of the
  age, and ages of 2^43 lookups or more are equal, so two candidates that
  old and that close in age can lose the younger one (Interface
  Specification, section 7.1).
- The partition's port register skew is not balanced by the clock stage.
  On c18 the merger's descriptor register came 48.74 ps from the mean,
  over the 47.05 ps limit, and on c19, built by the same scripts, 34.28 ps.
- `func` holds `u_tap.scan_held` by case analysis, which rests on its
  asynchronous clear from `trst_n`. In `bist` and `tap` its crossing entry
  is static, which `make tap-static` asserts on the RTL bench's TAP tests
  (`tb/spc_tap_static_check.sv`): test mode changes only on the `tck` edge
  that leaves Update-IR or with `trst_n`, and only while the block is idle.
  The bench's own `reset_tap` test loads SCAN and clears it during traffic,
  so the check fails there (`signoff/pending`, `tap_static`). The check
  runs on the RTL only, since the netlists have no `u_tap` hierarchy, and
  its idle condition sees the ports, not a lane still parsing after its
  last beat.
- The partition's timing views carry late arcs only. Their early arcs are up
  to 31.3 ps longer than the flat path at SS (15.6 ps at FF, `make
  view-compare` on c16s1; 27.1 and 13.4 ps on r1), which the top covers
  with a 0.90 early derate on the views; flat timing judges hold across
  the boundary.
- The partition's hold margin is 5 ps. A 10 ps margin cost 1.7 points of
  utilization on run c1 of 2026-12-23, before the chains were walked by
  leaf, and was not tried again.
- The scan shift simulation runs every clock in phase with no cell delay, so
  it passes a chain whose lockup latch is gone. The chain description counts
  the latches and catches that case (`[[fault]]` lockup_removed, run only on
  a stand-in top netlist so far).
- Icarus stops with a segmentation fault on some fault plusargs of the SRAM
  models (`+stuck_sram`).
- Flat timing has no `[[fault]]` entry (only its verdict script has a
  bad-input test, `make flat-timing-bad`). Its port reference leaves the partitions' registers out by instance
  name (`u_parser0` to `u_parser3`); it stops if that removes none or all,
  and that stop has not been seen to fire.
- The slew mend of the ECO fix-up leaves top-level ports over its 290 ps
  target as they are (25 on run w2), and buffers a net only once a run.
- The table-rate power run uses zero-delay simulation, so glitch power is
  not counted, and the fakeram Liberty charges every clock edge.
- `flow/spc_top.cfg` still carries the comment of the 2 um halo above the
  1 um setting. It is left as built, because every line of that section is
  part of the stage stamps of the top's runs.
- The stuck-fault sites of the SRAM models know the `u_` prefix that the
  sign-off netlist simulation gives flattened instances.
- One `tool:` row: the top's static IR drop (Status). `signoff` served
  every other check it was asked for.

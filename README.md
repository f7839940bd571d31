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

The picture is the final top of run v3 at commit 14d30ca
(`make plan-picture-spc_top`): the four partitions, the five SRAM macros
with their instance names, the channel straps on M6 and M7, and the
standard cells coloured by unit. The routed partition of run r1 is
`runs/spc_parser_routed.png`.

## Status

The block is **not signed off**, and release 1.0 is not tagged: the top
has one pin over the slew limit and its IR item is open (below).

- **Partition: signed off for release.** Run p3 built it from an empty
  build folder at commit 14d30ca, main's flow, and its release run ended in
  SIGNOFF PASS (`runs/2026-12-24-v3-port-fence-alone.rst`). Before it, run
  p2 built it at commit c694c1c (8 threads, 55 minutes of stages), and
  `signoff run signoff/spc_parser.toml --release` ended in SIGNOFF PASS, 31
  checks passed, with the lock, the `[[rebuilt]]` views and the `[[fault]]`
  entry (`runs/2026-12-24-v2-port-fence.rst`). Its rebuilt views are
  byte-identical to the committed ones. Runs b1 (e8dd27c) and v1 (1dfe1cd)
  passed the same way with the same figures.
- **Top: timing met, not yet signed off.** Run v3 built it from an empty
  folder at 14d30ca (7 threads, about 103 minutes to the final database),
  main's flow. Its whole sign-off run (`--record`) passed every timing item
  (setup +8.7 ps at SS, hold +3.8 ps at FF, every mode), clocks,
  crossings, DRC, LVS, gate-level simulation and mutants; one pin is over
  the slew limit at SS (`u_reg_relay.csr_req[2]` D, 0.3277 ns against
  0.32 ns). That run had the partition's sign-off run of p2 in place, not
  p3's of the same commit, so `levels` failed and the partitions were
  counted at 0 mW. With p3's release run (SIGNOFF PASS at 14d30ca) in
  place, `--only power,ir,levels,slack,electrical --record` passed slack
  (102 of 102), levels and power (194.11 mW) and left electrical (the one
  pin) and ir (the `tool:` row, 3.689% VDD and 3.775% VSS at the
  partitions' single nodes) open. Flat timing of both final netlists fails
  on v3: setup -36.8 ps at SS, hold -16.7 ps at SS and -5.7 ps at FF
  (`runs/2026-12-24-v3-port-fence-alone.rst`).
- Run v2 at c694c1c (the channel beside half A also blocked for cells)
  routed clean but read -464.0 ps on the register broadcast, which had no
  room for a buffer along the blocked channel; its whole sign-off run
  ended SIGNOFF OPEN (slack, electrical, ir). How the runs came about: run
  b2 (2026-12-23) filled that channel with 2,223 logic cells and about
  1,500 repair buffers and read -452.8 ps; run c1 (2026-12-24) blocked the
  channel alone, which spread the port registers and their clock leaves to
  both of its mouths (stopped at route); run v1 (m1's floorplan, ECO wire
  limit 150 um) was stopped in its route stage for cores; v2 added the
  fence of the port registers east of half A; v3 kept the fence alone
  (`runs/2026-12-24-c1-channel-blockage.rst`,
  `runs/2026-12-24-v2-port-fence.rst`,
  `runs/2026-12-24-v3-port-fence-alone.rst`).
- **Static IR at the top is a `tool:` row**, tried again with signoff 1.6d:
  sign-off still gives each hardened partition its whole current at its
  centre, joined to its straps only along the line through that centre.
  `make ir-spread` (`scripts/ir_spread.tcl`) stands in for that item: it
  takes the inputs of sign-off's own analysis of each net and spreads each
  partition's current over its straps; it fails with the single node
  (`make ir-spread-bad`). The bump rows are now centred on the core
  (d15d8b1, Integration Notes, section 5.2): on b2's final top the stand-in
  then reads 1.452% on VDD and 1.565% on VSS (share 1.6%), against 1.829%
  and 1.556% with the old rows, and sign-off's single node 3.692% and
  3.776%.
- The project's own checks on v2's final netlists: the four-state run (RTL
  and netlist), the scan shift of all 56 chains, the top's floorplan check,
  the chain description, the BIST run through the TAP (`make
  bist-netlist`), `make ir-spread` (1.475% VDD, 1.566% VSS), its bad-input
  run (3.688% with the single node) and `make ir-combined` (2.403%) pass;
  flat timing fails in every mode (setup -540.5 ps at SS, hold -4.2 ps at
  FF) and the partition's utilization is 57.3% against a band of 55% to
  57%.

Every open item stands in `signoff/pending` with its figure, its cause and
what was tried. Keys without a colon there are the project's own checks.

## Targets and results

Each figure names its run. "r1" is the build of 2026-12-23 at 513dd2f, "m1"
its finish in the project's home (records
`runs/2026-12-23-spc_parser-closure.rst` and
`runs/2026-12-23-spc_top-closure.rst`), "b1" and "b2" the builds of
2026-12-23 (`runs/2026-12-23-b1-release.rst`), and "p2" and "v2" the
partition and the top built from empty folders at c694c1c
(`runs/2026-12-24-v2-port-fence.rst`), and "v3" the top built from an
empty folder at 14d30ca (`runs/2026-12-24-v3-port-fence-alone.rst`). The
partition's figures are from its whole sign-off run and equal in r1, m1,
b1 and p2. The top's figures are from v3's whole sign-off run
(`--record`) unless a script or v2 is named. Every timing and power figure rests on the fakeram macros' typical-only
views (with a 10% derate) and is an estimate.

| Target | Specification | Partition (r1, m1, b1, p2) | Top or block (v3 unless named) |
|---|---|---|---|
| Main clock, slow corner (SS, 0.63 V, 100 C) | 941 ps, setup WNS >= 0 | +15.3 ps | +8.7 ps in every mode (v2: -464.0 ps) |
| Hold, every corner | >= 0 | +5.0 ps at FF | +3.8 ps at FF (v2: -0.8 ps) |
| Clock-pin slew at TT | <= 60 ps | 49.7 ps | 47.5 ps (sign-off `clocks`, 55 of 55; m1: 77.4 ps) |
| Port register skew at SS | <= 47.05 ps | 37.3 ps | 30.0 ps (sign-off `clocks`) |
| Data slew at SS | <= 320 ps | passes | 1 pin over, `u_reg_relay.csr_req[2]` D at 327.7 ps (v2: 131 over, worst 3.76 ns); open |
| Throughput | >= 6,800 and 27,200 bytes per 1,000 cycles | 7,215 | 28,914 |
| Cells, buffers and ties aside | <= 54,000 and 34,000 | 34,993 | 24,489 synthesized (sign-off `size` passes) |
| Die area | <= 15,700 and 135,500 um² | 15,676 | 134,139 (260.928 x 514.080 um) |
| Partition utilization (`scripts/check_floorplan.tcl`) | 56%, check band 55% to 57% | 57.3%, open | no target |
| SLVT share (`scripts/check_floorplan.tcl`) | <= 28% | 14.2% | 10.8% |
| Scan chains, equal within 3 (`scripts/check_floorplan.tcl`) | 12 and 8 | 12 of 460 to 461 | 8 of 611 to 612 |
| Top channels (`scripts/check_floorplan.tcl`) | <= 10 um | | 8.64 um between partitions, 8.21 um to the banks |
| Static IR drop at workload power | 0.8% and 1.6% | 0.36% | 3.689% VDD and 3.775% VSS at the partitions' nodes (sign-off's single-node model, a `tool:` row); `make ir-spread` 1.470% VDD and 1.565% VSS, within the top's share |
| Combined IR drop at 1.25 x workload power (`scripts/ir_combined.py`) | <= 3% | | 2.402% on VSS with `make ir-spread`; 5.34% with sign-off's single node (m1) |
| Workload power | (IR input) | 37.6 mW | 194.11 mW |
| Flat timing of both final netlists (`scripts/flat_timing.tcl`) | setup at SS, hold at SS and FF | | setup -36.8 ps at SS, hold -16.7 ps at SS and -5.7 ps at FF; open |
| Coverage, lines and branches | 90% | 97.0% and 97.3% | passes (`coverage` 3 of 3) |
| Mutants, all and control | 85% and 70% | 30 of 30, 20 of 20 | 96.7% and 100% (29 of 30) |
| BIST through the TAP on the final netlists (`make bist-netlist`) | every macro done, no fail | | PASS (v3); planted fault caught on v2 (`make bist-netlist-bad`) |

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
reference model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the partition flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check, the four-state simulation at RTL and on the
synthesized netlists, the table-rate power run, and the bad-input tests of
the floorplan check, the four-state run, the table-rate run, the flat timing
verdict and the hand-off SDC writer. It closes with a line `N passed, N
failed`, and took about 30 minutes on this machine.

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
then delay buffers at endpoints under 5 ps of hold), extraction, GDS, and
the partition's views at SS, TT and FF, each written in a session of its
own. `make gds-spc_top` builds both levels to GDS, `make handoff` collects
the hand-off views with a manifest, and `make signoff` adds the sign-off
command and the project's own checks. Stages rerun when the content of
their inputs changes. `build/` holds every result and is not committed.

The thread counts are pinned in the Makefile, 8 for the partition and 7 for
the top, so that a rebuild repeats a run exactly. A partition build takes
about 110 minutes on this machine. The top takes about two hours to routing,
then about 80 minutes of ECO and 55 minutes of fix-up, since both route
every signal net again (runs r1 and m1). The partition's whole sign-off run
took about 90 minutes, most of it in its `rtl` check, and the top's about 55
minutes, most of it in `drc`. Run one `make` at a time in a build folder:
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
| `chain-description` | the tester's chain description from the final netlists |
| `table-rate-power` | the top's logic power at the table's full rate |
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

- The top is not signed off (Status): one pin over the slew limit, the
  IR `tool:` row, and flat timing failing by -36.8 ps of setup and
  -16.7 ps of hold on v3, while its run through the partition's views
  meets both.
- The top's ECO routes every signal net again from guides. In run b1 that
  route did not converge (23 violations after 51 iterations) after the
  ECO's setup step reported congestion in its incremental global route.
  The ECO starts its detailed routing without checking for overflow.
- The partition's timing view reads the setup arc at `bist_start` 28 ps
  shorter than the flat path (-25.8 ps through the views, -54.1 ps flat).
  `make view-compare` compares the views with the partition alone, with
  its own input transitions, and does not see it.
- Sign-off reads each partition as one node at its centre that carries the
  partition's whole current, which gave the top's worst drop (3.92%, m1).
  The stand-in `make ir-spread` spreads it evenly over the partition's
  straps, which assumes an even load inside the partition.
- Partition utilization is 57.3%, 0.3 points over the floorplan check's
  band, because the die-area goal was derived from less cell area than the
  routed partition holds (`signoff/pending`).
- The held-`wdata` mutant of the register relay survives at the top. No
  legal stimulus tells it apart, because the relay holds its write data
  while the request is high.
- `func` holds `u_tap.scan_held` by case analysis, which rests on its
  asynchronous clear from `trst_n`. No bench assertion backs it.
- The partition's timing views carry late arcs only. Their early arcs are up
  to 27.1 ps longer than the flat path at SS (13.4 ps at FF, `make
  view-compare`, r1), which the top covers with a 0.90 early derate on the
  views.
- The partition's hold margin is 5 ps. A 10 ps margin cost 1.7 points of
  utilization (run c1 of 2026-12-23).
- The scan shift simulation runs every clock in phase with no cell delay, so
  it passes a chain whose lockup latch is gone. The chain description counts
  the latches and catches that case (`[[fault]]` lockup_removed, run only on
  a stand-in top netlist so far).
- Icarus stops with a segmentation fault on some fault plusargs of the SRAM
  models (`+stuck_sram`).
- The BIST status fail bits are not cleared before a run, so a status read
  before the first run shows the synchronizers' reset value.
- Flat timing has no `[[fault]]` entry; the final top already fails it.
- The table-rate power run uses zero-delay simulation, so glitch power is
  not counted, and the fakeram Liberty charges every clock edge.
- `flow/spc_top.cfg` still carries the comment of the 2 um halo above the
  1 um setting. It is left as built, because every line of that section is
  part of the stage stamps of the top's runs.
- The stuck-fault sites of the SRAM models know the `u_` prefix that the
  sign-off netlist simulation gives flattened instances.
- One `tool:` row: the top's static IR drop (Status). `signoff` served
  every other check it was asked for.

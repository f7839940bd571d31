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

![placed partition](runs/spc_parser_placed.png)

The block is **not signed off**. The partition is routed, and a whole
`signoff run` on it passes every check but clock-pin slew, three scan port
buffers and the IR drop (run 2026-12-22-spc_parser-signoff). The top is
placed and its clock tree built, but its global route does not converge,
so it has no GDS and no sign-off run. Every open item stands in
`signoff/pending`.

## Targets and results

Each figure names the run that made it (records in `runs/`). Partition
figures marked sign-off come from the whole `signoff run`; top timing is
from placement with ideal clocks. Every timing and power figure rests on the
fakeram macros' typical-only views (with a 10% derate) and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner (SS, 0.63 V, 100 C) | 941 ps, WNS >= 0 at sign-off | partition sign-off: +6.0 ps every mode; top placed: +2.9 ps | 2026-12-22-spc_parser-signoff (layout of c8b5f7d); 2026-12-22-placement-closure (5d45729) |
| Hold, fast and slow corners | >= 0 | partition sign-off: met at every corner (+3.7 ps FF in the flow); top placed: +5.1 ps | same runs |
| Clock-pin slew at TT | <= 60 ps | partition 72.5 ps on 5 of 5,523 pins | 2026-12-22-spc_parser-signoff |
| Partition throughput | >= 6,800 bytes per 1,000 cycles | 7,215 | partition bench `test=workload`, commit 5d45729 |
| Block throughput | >= 27,200 bytes per 1,000 cycles | 28,914 | top bench `test=workload`, commit 5d45729 |
| Partition cells | <= 54,000 | 39,108 placed (42,338 with taps) | 2026-12-22-placement-closure, commit 5d45729 |
| Top cells | <= 34,000 | 26,943 placed (40,271 with taps) | 2026-12-22-placement-closure, commit 5d45729 |
| Partition utilization (cells over core less macros) | 56% routed | 54.3% routed after the ECO (67.2% by sign-off's figure) | flow report of the layout of c8b5f7d |
| SLVT share | <= 28% | partition 17.2%, top 8.9% placed | `scripts/check_floorplan.tcl` on the placed runs of 5d45729 |
| Scan chains | 12 per partition, 8 at the top, equal within 3 | 12 of 460 to 461; 8 of 600 to 601 | `scripts/check_floorplan.tcl` on the placed runs of 5d45729 |
| Top channels | <= 10 um | widest 8.64 um | `scripts/check_floorplan.tcl` on the placed top of 5d45729 |
| Static IR drop | <= 3% (0.8% partition, 1.6% top) | partition 1.25% VDD, 0.92% VSS; top not measured | 2026-12-22-spc_parser-signoff |
| Partition power at the workload | (IR input) | 37.4 mW | 2026-12-22-spc_parser-signoff |
| Coverage | 90% lines and branches | partition 96.9% / 97.3%, top 93.3% / 93.3% | `signoff run --only coverage`, commit 5d45729 |
| Mutants | 26 of 30, 14 of 20 in control | partition 30 and 20, top 27 and 19 | `signoff run --only mutants`, commit 5d45729 |

`LANES` is 6, set after the first synthesis so that four partitions and the
top come nearest the requirements' 125,000 cells; the block therefore has 29
SRAM macros, not 37 (Specification, section 12).

## Test command

```
make ci
```

CI runs it through `.ci/run`, which installs what it uses. It runs the
reference model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the partition flow through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check with its bad-input test, and the four-state
simulation. It closes with a line `N passed, N failed`.

## Required tools

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as
  signed off; the project writes no copy or wrapper of its checks.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator 5, Icarus
  Verilog, KLayout, Python 3 with pytest, GNU make.
- The ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME` (read at run
  time, never copied).

## Building

`make place` synthesizes, floorplans, builds the power grid, swaps in scan
flops, places, stitches the chains and repairs timing at both levels;
`make timing` reports every mode at the slow and fast corners. The back-end
stages (`make/backend.mk`: clock tree, routing, GDS, routed partition views)
and the project's own checks (`make/checks.mk`: four-state simulation, scan
shift simulation, floorplan and scan targets) have targets of their own.
Stages rerun when the content of their inputs changes. `build/` holds every
result and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the shared wrappers |
| `tb/` | self-checking benches and the plain-overwrite SRAM models |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/`, `make/` | Yosys and OpenROAD scripts, one a stage |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table, run records, layout picture |

## Status

The RTL, the reference model, both benches, the constraints of every mode
and the flow through placement are complete at full size, and both levels
meet setup and hold in every mode at placement. The partition goes through
clock tree, routing, a scripted ECO round on the routed database, GDS and
views from `make`; its whole sign-off run passes every function, logic,
layout and deck check (gatesim, equiv, rtl, crossings, routing, drc and lvs
among them). The top does not route yet: the routed partitions' abstracts
block M1 to M6 across the partition column, and nets from the west-edge
ports to the spine cannot cross it (run 2026-12-22-spc_top-route). RTL
freeze has not been declared. The scan shift simulation passes on all 56
chains of the placed top with the routed partition, entered by the
`test_mode` pin and by the SCAN instruction.

Open items are listed in `signoff/pending`. Those with keys without a colon
are the project's own checks:

- `four_state_netlist`: on the synthesized netlists no control output is
  unknown after reset, but the traffic case exports none of its 8 records.
  Parse registers that are not reset synthesize to logic of the form
  `Q & ~Q`, which Icarus keeps at X, and the first descriptor then carries
  X fields that the SRAM model treats as no write. The RTL run passes, and
  CI runs the RTL case only. The SRAM models let an X on `we_in` or `ce_in`
  skip the access, so they hide such faults.
- `ir_combined`: the combined static IR drop needs the top's routed grid.

No `tool:` row has been needed so far.

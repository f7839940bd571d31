#!/usr/bin/env python3
# ============================================================================
# chain_description.py
# Scan chain description of the final netlists for the tester
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_sim as flush  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "spc_parser"
TOP = "spc_top"
RESETS = {"rst_n": 1, "reg_rst_n": 1, "trst_n": 1}
SHIFT = dict(RESETS, scan_en=1, test_mode=1)
TAP_SHIFT = dict(RESETS, scan_en=1, test_mode=0)

sys.setrecursionlimit(200000)


class CheckError(Exception):
    pass


# ============================================================================
# Chain walk
# ============================================================================

# Walks each chain back from scan_out through single-input paths, taking
# the input that sets a cell's output while the shift values are held.
class Walker:

    def __init__(self, module, cells, macros, conditions, partition=None):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.conditions = conditions
        self.partition = partition
        self.drivers = {}
        self.constants = {}
        self.clock_memo = {}

        for port, (direction, width) in module.ports.items():
            if direction == "input":
                for bit in flush.bits_of(port, width):
                    self.drivers[bit] = ("port", bit)
        for target, source in module.assigns.items():
            self.drivers[target] = ("assign", source)

        unparsed = []
        for index, (master, name, connections) in enumerate(module.instances):
            function = flush.cell_function(cells, master)
            if function is not None:
                for pin, nets in connections.items():
                    if pin in function["outputs"]:
                        self.drivers[nets[0]] = ("cell", index, pin)
            elif partition is not None and master == PARTITION:
                for pin, nets in connections.items():
                    if pin == "scan_out":
                        for offset, net in enumerate(nets):
                            self.drivers[net] = ("partition", index, len(nets) - 1 - offset)
                    elif partition["outputs"].get(pin.split("[")[0]):
                        for net in nets:
                            self.drivers[net] = ("macro", index, pin)
            elif master in macros:
                for pin, nets in connections.items():
                    if pin.split("[")[0] in macros[master]:
                        for net in nets:
                            self.drivers[net] = ("macro", index, pin)
            else:
                unparsed.append(f"{name} ({master})")
        if unparsed:
            raise CheckError(f"{len(unparsed)} unparsed cells in {module.name}, first {unparsed[0]}")

    # Shift value of a net, None when it is not held
    def constant(self, net):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        driver = self.drivers.get(net)
        value = None
        if driver is None:
            value = None
        elif driver[0] == "port":
            value = self.conditions.get(net)
        elif driver[0] == "assign":
            value = self.constant(driver[1])
        elif driver[0] == "cell":
            master, name, connections = self.module.instances[driver[1]]
            function = flush.cell_function(self.cells, master)
            if not (function["ff"] or function["latch"] or function.get("clock_gate")):
                expression = function["outputs"][driver[2]]
                values = {pin: self.constant(connections[pin][0]) if pin in connections else None
                          for pin in flush.expression_inputs(expression, set())}
                value = flush.evaluate(expression, values)
        self.constants[net] = value
        return value

    # The input pin of a combinational cell that sets its output, and
    # whether the cell inverts it
    def through(self, master, name, connections, expression):
        pins = sorted(flush.expression_inputs(expression, set()))
        held = {pin: self.constant(connections[pin][0]) if pin in connections else None for pin in pins}
        found = []
        for pin in pins:
            if held[pin] is not None:
                continue
            values = dict(held)
            values[pin] = 0
            zero = flush.evaluate(expression, values)
            values[pin] = 1
            one = flush.evaluate(expression, values)
            if zero is not None and one is not None and zero != one:
                found.append((pin, zero == 1))
        if len(found) != 1:
            raise CheckError(f"{name} ({master}) has {len(found)} inputs that set its output in shift")
        return found[0]

    # Value of a net with one leaf of its cone set and the others unknown
    def cone_value(self, net, leaf, value, memo):
        if net == leaf:
            return value
        known = self.constant(net)
        if known is not None:
            return known
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.drivers.get(net)
        result = None
        if driver is not None and driver[0] == "assign":
            result = self.cone_value(driver[1], leaf, value, memo)
        elif driver is not None and driver[0] == "cell":
            master, name, connections = self.module.instances[driver[1]]
            function = flush.cell_function(self.cells, master)
            if not (function["ff"] or function["latch"] or function.get("clock_gate")):
                expression = function["outputs"][driver[2]]
                values = {pin: self.cone_value(connections[pin][0], leaf, value, memo) if pin in connections else None
                          for pin in flush.expression_inputs(expression, set())}
                result = flush.evaluate(expression, values)
        memo[net] = result
        return result

    # Where logic reconverges, no single input of the cell sets its output,
    # so the whole cone is searched for the one register or port that does.
    def cone_source(self, net, depth_limit=40):
        leaves = set()
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, depth = frontier.pop()
            if current in seen or self.constant(current) is not None:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] in ("port", "macro", "partition"):
                leaves.add(current)
                continue
            if driver[0] == "assign":
                frontier.append((driver[1], depth + 1))
                continue
            master, name, connections = self.module.instances[driver[1]]
            function = flush.cell_function(self.cells, master)
            if function["ff"] or function["latch"] or depth > depth_limit:
                leaves.add(current)
                continue
            for pin in flush.expression_inputs(function["outputs"][driver[2]], set()):
                if pin in connections:
                    frontier.append((connections[pin][0], depth + 1))
        found = []
        for leaf in sorted(leaves):
            zero = self.cone_value(net, leaf, 0, {})
            one = self.cone_value(net, leaf, 1, {})
            if zero is not None and one is not None and zero != one:
                found.append((leaf, zero == 1))
        if len(found) != 1:
            raise CheckError(f"net {net} is set by {len(found)} registers or ports in shift, not one")
        return found[0]

    # Clock port and polarity behind a clock pin
    def clock_of(self, net):
        if net in self.clock_memo:
            return self.clock_memo[net]
        start = net
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"clock loop at {net}")
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"clock net {net} has no driver")
            if driver[0] == "port":
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "cell":
                raise CheckError(f"clock net {net} is driven by a macro")
            master, name, connections = self.module.instances[driver[1]]
            function = flush.cell_function(self.cells, master)
            if function["ff"] or function["latch"]:
                raise CheckError(f"clock net {net} is driven by the register {name}")
            pin, flip = self.through(master, name, connections, function["outputs"][driver[2]])
            inverted ^= flip
            net = connections[pin][0]
        self.clock_memo[start] = (net, inverted)
        return net, inverted

    def element(self, index, pin):
        master, name, connections = self.module.instances[index]
        function = flush.cell_function(self.cells, master)
        group = function["ff"] or function["latch"]
        state = {group["state"]: 0, group["inverse"]: 1}
        output_inverted = flush.evaluate(function["outputs"][pin], state) == 1
        if function["ff"]:
            data_expression, clock_expression = group["next_state"], group["clocked_on"]
        else:
            data_expression, clock_expression = group["data_in"], group["enable"]
        for control in ("clear", "preset"):
            if control in group:
                values = {control_pin: self.constant(connections[control_pin][0])
                          for control_pin in flush.expression_inputs(group[control], set())}
                if flush.evaluate(group[control], values) != 0:
                    raise CheckError(f"{name} is not held out of {control} in shift")
        data_pin, data_flip = self.through(master, name, connections, data_expression)
        clock_pin = sorted(flush.expression_inputs(clock_expression, set()))[0]
        clock, clock_inverted = self.clock_of(connections[clock_pin][0])
        active_high = flush.evaluate(clock_expression, {clock_pin: 1}) == 1
        rising = active_high != clock_inverted
        if function["ff"]:
            kind = "rise" if rising else "fall"
        else:
            kind = "open_high" if rising else "open_low"
        record = {"name": name, "master": master, "kind": kind, "clock": clock,
                  "flip": data_flip ^ output_inverted}
        return record, connections[data_pin][0]

    # Items from scan_in to scan_out: elements, and "invert" for each
    # inversion between them
    def walk(self, chain):
        head = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        items = []
        visited = set()
        while net != head:
            if net in visited:
                raise CheckError(f"chain {chain} loops at net {net}")
            visited.add(net)
            if self.constant(net) is not None:
                raise CheckError(f"chain {chain} is cut: net {net} is held at {self.constant(net)} in shift")
            driver = self.drivers.get(net)
            if driver is None:
                raise CheckError(f"chain {chain} is cut: net {net} has no driver")
            if driver[0] == "port":
                raise CheckError(f"chain {chain} does not close: it reaches port {net}, not {head}")
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "macro":
                raise CheckError(f"chain {chain} reaches {self.module.instances[driver[1]][1]} at {driver[2]}")
            master, name, connections = self.module.instances[driver[1]]

            # partition chain
            if driver[0] == "partition":
                bit = driver[2]
                for item in reversed(self.partition["chains"][bit]):
                    if item == "invert":
                        items.append(item)
                        continue
                    clock, clock_inverted = self.clock_of(connections[item["clock"]][0])
                    kind = item["kind"]
                    if clock_inverted:
                        kind = {"rise": "fall", "fall": "rise", "open_high": "open_low", "open_low": "open_high"}[kind]
                    items.append(dict(item, name=f"{name}/{item['name']}", clock=clock, kind=kind))
                scan_in = connections["scan_in"]
                net = scan_in[len(scan_in) - 1 - bit]
                continue

            function = flush.cell_function(self.cells, master)
            if function["ff"] or function["latch"]:
                record, net = self.element(driver[1], driver[2])
                items.append(record)
                continue
            try:
                pin, flip = self.through(master, name, connections, function["outputs"][driver[2]])
                net = connections[pin][0]
            except CheckError:
                net, flip = self.cone_source(net)
            if flip:
                items.append("invert")
        items.reverse()
        return items


# Inversion of each element's output against the previous element's
# output, and of scan_out against the last element
def fold(items):
    elements = []
    inverted = False
    for item in items:
        if item == "invert":
            inverted = not inverted
        else:
            elements.append(dict(item, inversion=inverted ^ item["flip"]))
            inverted = False
    return elements, inverted


# ============================================================================
# Cross-checks
# ============================================================================

def signature(elements):
    return [(item["name"], item["kind"], item["clock"], item["inversion"]) for item in elements]


# The flush simulation's own trace of every chain must give the same
# elements, edges and inversions
def compare_flush(level, chains, flush_chains):
    if len(flush_chains) != len(chains):
        raise CheckError(f"{level}: flush trace has {len(flush_chains)} chains, walk {len(chains)}")
    for chain, ((elements, tail), (stages, flush_tail)) in enumerate(zip(chains, flush_chains)):
        expected = [(stage["name"], stage["kind"], stage["clock"], stage["inversion"]) for stage in stages]
        if signature(elements) != expected or tail != flush_tail:
            walked = sum(item["kind"] in ("rise", "fall") for item in elements)
            traced = sum(stage["kind"] in ("rise", "fall") for stage in stages)
            raise CheckError(f"{level} chain {chain}: walk ({walked} flops) differs from the flush trace "
                             f"({traced} flops)")


# Flops and lockups for each chain in the flow's scan report
def read_scan_report(path):
    if not path.is_file():
        raise CheckError(f"no scan report {path}")
    rows = {}
    segment = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if re.match(r"^\d+\s+\d+\s+\d+\s+\d+\s", line):
            rows[int(fields[0])] = {"flops": int(fields[1]), "lockups": int(fields[3])}
        match = re.match(r"RTL segment flops at the head of chains\s*(\d*)\s*:\s*(\d+)", line)
        if match:
            segment = (int(match.group(1)) if match.group(1) else None, int(match.group(2)))
    if not rows or segment is None:
        raise CheckError(f"{path} has no chain table or segment line")
    return rows, segment


def compare_report(level, chains, path):
    rows, (segment_chain, segment_flops) = read_scan_report(path)
    for chain, row in rows.items():
        if chain >= len(chains):
            raise CheckError(f"{path} lists chain {chain}, the netlist has {len(chains)}")
        elements = chains[chain][0]
        flops = sum(item["kind"] in ("rise", "fall") for item in elements)
        latches = len(elements) - flops
        expected = row["flops"] + (segment_flops if chain == segment_chain else 0)
        if flops != expected or latches != row["lockups"]:
            raise CheckError(f"{level} chain {chain}: {flops} flops and {latches} latches, {path.name} "
                             f"gives {expected} and {row['lockups']}")
    return rows


# ============================================================================
# Description
# ============================================================================

EDGES = {"rise": "rise", "fall": "fall", "open_high": "high", "open_low": "low"}


def write_description(path, chains, tap_chains, netlists):
    lines = []
    rule = "# " + "=" * 76
    lines += [rule, f"# {path.name}", "# Scan chains of spc_top for the tester", rule,
              "# Generated by scripts/chain_description.py from:"]
    # Named by level and checksum, not by folder, so that a rebuild in another
    # folder writes the same file
    for netlist in netlists:
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()
        lines.append(f"#   {netlist.parent.name}/{netlist.name} sha256 {digest}")
    lines += ["", "# " + "-" * 76, "# Shift conditions", "# " + "-" * 76,
              "# Every clock that an element names is pulsed once per shift cycle. Falling-edge",
              "# elements take their bit in the second half of the same cycle.", ""]
    lines += [f"{name:<12}{value}" for name, value in SHIFT.items()]
    clocks = sorted({item["clock"] for elements, _ in chains for item in elements})
    lines += [f"{'clocks':<12}{' '.join(clocks)}", ""]

    lines += ["# " + "-" * 76, "# Chains", "# " + "-" * 76,
              "# Inversion is odd when scan_out gives the complement of the bit shifted in.", ""]
    lines.append(f"{'chain':<7}{'scan_in':<14}{'scan_out':<14}{'flops':>6}{'lockups':>9}"
                 f"{'inversion':>11}  clocks")
    for chain, (elements, tail) in enumerate(chains):
        flops = sum(item["kind"] in ("rise", "fall") for item in elements)
        parity = (sum(item["inversion"] for item in elements) + tail) % 2
        used = " ".join(sorted({f"{item['clock']}/{EDGES[item['kind']]}" for item in elements}))
        lines.append(f"{chain:<7}{f'scan_in[{chain}]':<14}{f'scan_out[{chain}]':<14}{flops:>6}"
                     f"{len(elements) - flops:>9}{'odd' if parity else 'even':>11}  {used}")
    lines.append("")

    changed = [chain for chain, (entry, tap_entry) in enumerate(zip(chains, tap_chains))
               if signature(entry[0]) != signature(tap_entry[0]) or entry[1] != tap_entry[1]]
    lines += ["# " + "-" * 76, "# Entry by the SCAN instruction", "# " + "-" * 76,
              "# With test_mode low and SCAN loaded in the TAP, the chains below differ.", ""]
    for chain in changed:
        elements, tail = tap_chains[chain]
        flops = sum(item["kind"] in ("rise", "fall") for item in elements)
        parity = (sum(item["inversion"] for item in elements) + tail) % 2
        lines.append(f"chain {chain:<3}{flops:>6} flops{len(elements) - flops:>4} lockups  "
                     f"inversion {'odd' if parity else 'even'}")
    if not changed:
        lines.append("none")
    lines.append("")

    lines += ["# " + "-" * 76, "# Elements in shift order", "# " + "-" * 76,
              "# Position 1 is next to scan_in. Inversion is the parity from scan_in to the",
              "# element's output. Edge high or low marks a lockup latch open at that level.", ""]
    name_width = max(len(item["name"]) for elements, _ in chains for item in elements) + 2
    master_width = max(len(item["master"]) for elements, _ in chains for item in elements) + 2
    for chain, (elements, tail) in enumerate(chains):
        flops = sum(item["kind"] in ("rise", "fall") for item in elements)
        lines.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] flops {flops} "
                     f"lockups {len(elements) - flops}")
        lines.append(f"  {'position':>8}  {'element':<{name_width}}{'cell':<{master_width}}{'clock':<9}"
                     f"{'edge':<6}inversion")
        parity = 0
        for position, item in enumerate(elements, 1):
            parity ^= item["inversion"]
            lockup = "  lockup" if item["kind"] in ("open_high", "open_low") else ""
            lines.append(f"  {position:>8}  {item['name']:<{name_width}}{item['master']:<{master_width}}"
                         f"{item['clock']:<9}{EDGES[item['kind']]:<6}{parity:<9}{lockup}".rstrip())
        lines.append(f"  scan_out[{chain}] inversion {(parity + tail) % 2}")
        lines.append("")
    path.write_text("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chain description of the final netlists")
    parser.add_argument("--build-root", default=os.environ.get("BUILD_ROOT", str(ROOT / "build")))
    parser.add_argument("--top-netlist", default=None)
    parser.add_argument("--partition-netlist", default=None)
    parser.add_argument("--out", default=None, help="description file")
    arguments = parser.parse_args()

    build_root = Path(arguments.build_root).resolve()
    top_netlist = Path(arguments.top_netlist or build_root / TOP / "final.v").resolve()
    partition_netlist = Path(arguments.partition_netlist or build_root / PARTITION / "final.v").resolve()
    out = Path(arguments.out or build_root / "handoff" / "spc_top_chains.txt").resolve()
    started = time.time()
    try:
        for netlist in (top_netlist, partition_netlist):
            if not netlist.is_file():
                raise CheckError(f"{netlist} is missing")
        cells = flush.read_liberty()
        macros = flush.black_box_outputs()
        if not macros:
            raise CheckError("no macro models in tb/sram")

        # ---- partition ---------------------------------------------------
        modules = flush.read_netlist(partition_netlist, {})
        if PARTITION not in modules:
            raise CheckError(f"{partition_netlist} holds no module {PARTITION}")
        partition_module = modules[PARTITION]
        count = partition_module.ports["scan_out"][1][0] + 1
        walker = Walker(partition_module, cells, macros, SHIFT)
        partition_items = [walker.walk(chain) for chain in range(count)]
        partition_chains = [fold(items) for items in partition_items]
        _, partition_flush = flush.trace_level(PARTITION, partition_netlist, cells, macros, SHIFT, {})
        compare_flush(PARTITION, partition_chains, [flush.fold(items) for items in partition_flush])
        compare_report(PARTITION, partition_chains, build_root / PARTITION / "reports" / "scan_chains.txt")
        lengths = sorted({sum(item["kind"] in ("rise", "fall") for item in elements)
                          for elements, _ in partition_chains})
        print(f"{PARTITION}: {count} chains of {lengths[0]} to {lengths[-1]} flops, "
              f"walk matches flush trace and scan report")

        # ---- top -----------------------------------------------------------
        modules = flush.read_netlist(top_netlist, {})
        if TOP not in modules:
            raise CheckError(f"{top_netlist} holds no module {TOP}")
        top_module = modules[TOP]
        outputs = {name: direction == "output" for name, (direction, width) in partition_module.ports.items()}
        partition = {"outputs": outputs, "chains": partition_items}
        instances = [name for master, name, _ in top_module.instances if master == PARTITION]
        count = top_module.ports["scan_out"][1][0] + 1
        boxes = dict(macros)
        boxes[PARTITION] = {name for name, output in outputs.items() if output}
        results = {}
        for mode, conditions in (("pin", SHIFT), ("tap", TAP_SHIFT)):
            walker = Walker(top_module, cells, macros, conditions, partition)
            chains = [fold(walker.walk(chain)) for chain in range(count)]
            _, flush_items = flush.trace_level(TOP, top_netlist, cells, boxes, conditions,
                                               {PARTITION: partition_flush})
            compare_flush(f"{TOP} ({mode})", chains, [flush.fold(items) for items in flush_items])
            results[mode] = chains
        rows = compare_report(TOP, results["pin"], build_root / TOP / "reports" / "scan_chains.txt")

        own = [chain for chain in range(count) if chain in rows]
        passing = [chain for chain in range(count) if chain not in rows]
        if len(passing) != len(partition_items) * len(instances):
            raise CheckError(f"{len(passing)} chains pass through {len(instances)} partitions of "
                             f"{len(partition_items)} chains")
        for chain in passing:
            names = {item["name"].split("/")[0] for item in results["pin"][chain][0]}
            if len(names) != 1 or not names <= set(instances):
                raise CheckError(f"top chain {chain} is not one partition chain ({sorted(names)[:3]})")

        flops = [sum(item["kind"] in ("rise", "fall") for item in elements) for elements, _ in results["pin"]]
        low, high = min(flops[chain] for chain in own), max(flops[chain] for chain in own)
        pass_low, pass_high = min(flops[chain] for chain in passing), max(flops[chain] for chain in passing)
        print(f"{TOP}: {len(own)} top chains of {low} to {high} flops, {len(passing)} through "
              f"{len(instances)} partitions of {pass_low} to {pass_high}, walk matches flush trace and scan report")
        for chain in range(count):
            if results["pin"][chain] != results["tap"][chain]:
                flops = sum(item["kind"] in ("rise", "fall") for item in results["tap"][chain][0])
                print(f"{TOP}: chain {chain} under the SCAN instruction has {flops} flops")

        out.parent.mkdir(parents=True, exist_ok=True)
        write_description(out, results["pin"], results["tap"], [top_netlist, partition_netlist])
    except CheckError as error:
        print(f"CHAIN DESCRIPTION FAIL: {error}")
        return 1
    except flush.CheckError as error:
        print(f"CHAIN DESCRIPTION FAIL: flush trace: {error}")
        return 1
    except (OSError, KeyError, IndexError, ValueError, RecursionError) as error:
        print(f"CHAIN DESCRIPTION FAIL: {type(error).__name__} {error}")
        return 1

    print(f"wrote {out} in {time.time() - started:.0f} s")
    print("CHAIN DESCRIPTION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

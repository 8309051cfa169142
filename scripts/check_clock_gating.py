#!/usr/bin/env python3
"""Share of flops behind a clock gate in a synthesized netlist, and the reason for every ungated group."""

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLOP = re.compile(r"^sg13g2_s?df\w+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE_HIGH = re.compile(r"^sg13g2_tiehi$")
CONSTANTS = {"0", "1", "x", "z"}
MINIMUM_PERCENT = 90.0
DEFAULT_REASONS = os.path.join("doc", "ungated_registers.csv")


class GatingError(Exception):
    pass


def group_of(name):
    """Register group of a flop: its name without the synthesis suffix and bit
    index, with every other index shown as [*]."""
    name = name.lstrip("\\")
    path, _, leaf = name.rpartition("/")
    if leaf.startswith("$"):
        leaf = "(unnamed)"
    leaf = re.sub(r"\$.*$", "", leaf)
    leaf = re.sub(r"(_reg)?(\[\d+\])?$", "", leaf)
    return re.sub(r"\[\d+\]", "[*]", ".".join(filter(None, path.split("/") + [leaf])))


class Flat:
    """One level flattened: nets joined across the hierarchy, and the cells
    that drive them. Modules in `opaque` stay single cells."""

    def __init__(self, modules, level, opaque):
        self.modules = modules
        self.opaque = opaque
        self.parent = {}
        self.drivers = {}
        self.cells = []
        top = modules[level]
        for port in top.ports:
            if top.direction.get(port) == "input":
                for bit in top.bits(port):
                    self.drivers[bit] = [("port", bit, None)]
        self.expand(level, "")
        resolved = {}
        for net, drivers in self.drivers.items():
            root = self.find(net)
            if len(drivers) > 1 or root in resolved:
                raise GatingError(f"net {net} has more than one driver")
            resolved[root] = drivers[0]
        self.drivers = resolved

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        while parent != net:
            grand = self.parent.setdefault(parent, parent)
            self.parent[net] = grand
            net, parent = parent, grand
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("constant "):
            first, second = second, first
        self.parent[first] = second

    def local(self, prefix, bit):
        if bit in CONSTANTS:
            return f"constant {bit}"
        return prefix + bit

    def expand(self, name, prefix):
        module = self.modules[name]
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.join(self.local(prefix, left), self.local(prefix, right))
        for instance in module.instances:
            path = prefix + instance.name.lstrip("\\")
            sub = self.modules.get(instance.cell)
            if sub is not None and instance.cell not in self.opaque:
                for pin, bits in instance.pins.items():
                    inner = sub.bits(pin)
                    if len(inner) != len(bits):
                        raise GatingError(f"{path}: pin {pin} has {len(bits)} bits, {instance.cell} {len(inner)}")
                    for outside, inside in zip(bits, inner):
                        self.join(self.local(prefix, outside), path + "/" + inside)
                self.expand(instance.cell, path + "/")
                continue
            pins = {pin: [self.local(prefix, bit) for bit in bits] for pin, bits in instance.pins.items()}
            cell = (instance.cell, path, pins)
            self.cells.append(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    output = sub.direction.get(pin) == "output"
                else:
                    output = pin in netlist.CELL_OUTPUTS
                if output:
                    for bit in bits:
                        if not bit.startswith("constant "):
                            self.drivers.setdefault(bit, []).append(("cell", bit, cell))

    def driver(self, net):
        root = self.find(net)
        if root.startswith("constant "):
            return ("constant", root, None)
        return self.drivers.get(root, ("undriven", net, None))


def clock_source(flat, net, memo):
    """What a clock pin comes from: ('gate', name) or ('free', description)."""
    seen = []
    while True:
        root = flat.find(net)
        if root in memo:
            result = memo[root]
            break
        seen.append(root)
        kind, bit, cell = flat.driver(net)
        if kind != "cell":
            result = ("free", {"port": f"port {bit}", "constant": bit, "undriven": f"undriven net {bit}"}[kind])
            break
        name, path, pins = cell
        if CLOCK_GATE.match(name):
            enable = pins.get("GATE", [None])[0]
            if enable is None:
                result = ("free", f"{name} {path} with no GATE")
            elif always_high(flat, enable):
                result = ("free", f"{name} {path} with GATE tied high")
            else:
                result = ("gate", path)
            break
        if BUFFER.match(name) or INVERTER.match(name):
            net = pins.get("A", [None])[0]
            if net is None:
                result = ("free", f"{name} {path} with no input")
                break
            if len(seen) > 10000:
                raise GatingError(f"clock path loops at {path}")
            continue
        result = ("free", f"{name} {path}")
        break
    for root in seen:
        memo[root] = result
    return result


def always_high(flat, net):
    for _ in range(10000):
        kind, bit, cell = flat.driver(net)
        if kind == "constant":
            return bit == "constant 1"
        if kind != "cell":
            return False
        name, _, pins = cell
        if TIE_HIGH.match(name):
            return True
        if not BUFFER.match(name):
            return False
        net = pins["A"][0]
    return False


def read_reasons(path, level):
    reasons = []
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if not rows or [cell.strip() for cell in rows[0]] != ["level", "group", "reason"]:
        raise GatingError(f"{path}: the first row must be level,group,reason")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3 or not all(cell.strip() for cell in row):
            raise GatingError(f"{path}: row {number} is not level,group,reason")
        if row[0].strip() == level:
            reasons.append((row[1].strip(), row[2].strip()))
    return reasons


def check(level, netlists, design_json, reasons, minimum):
    modules = netlist.read(netlists)
    if level not in modules:
        raise GatingError(f"no module {level} in {' '.join(netlists)}")
    opaque = set(design_json.get("macros", [])) - {level}
    flat = Flat(modules, level, opaque)

    memo = {}
    gates = set()
    groups = {}
    flops = 0
    gated = 0
    for name, path, pins in flat.cells:
        if CLOCK_GATE.match(name):
            gates.add(path)
            continue
        if name in opaque or not FLOP.match(name):
            continue
        flops += 1
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            raise GatingError(f"flop {path} has no CLK connection")
        kind, source = clock_source(flat, clock[0], memo)
        if kind == "gate":
            gated += 1
            continue
        entry = groups.setdefault(group_of(path), {"flops": 0, "sources": set()})
        entry["flops"] += 1
        entry["sources"].add(source)
    if flops == 0:
        raise GatingError(f"{level} has no flops")

    failures = []
    share = 100.0 * gated / flops
    print(f"{level}: {gated} of {flops} flops gated ({share:.1f}%), {flops - gated} in {len(groups)} ungated groups, "
          f"{len(gates)} clock gates in the netlist")
    if share < minimum:
        failures.append(f"{share:.1f}% of flops gated, below {minimum:g}%")

    used = set()
    unlisted = 0
    unlisted_flops = 0
    if groups:
        print(f"{'flops':>6}  {'group':<60} {'clock from':<40} reason")
    for group in sorted(groups):
        entry = groups[group]
        reason = next(((pattern, text) for pattern, text in reasons if fnmatch.fnmatchcase(group, pattern)), None)
        if reason:
            used.add(reason[0])
        else:
            unlisted += 1
            unlisted_flops += entry["flops"]
        source = "; ".join(sorted(entry["sources"]))
        print(f"{entry['flops']:>6}  {group:<60} {source:<40} {reason[1] if reason else 'NO REASON LISTED'}")
    if unlisted:
        failures.append(f"{unlisted} ungated groups ({unlisted_flops} flops) have no listed reason")
    for pattern, _ in reasons:
        if pattern not in used:
            print(f"note: the reason for {pattern} matches no ungated group of {level}")
    return failures, share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="module of the level (qrd_tile, qrd_top)")
    parser.add_argument("netlist", nargs="+", help="synthesized netlists; modules listed as macros are not entered")
    parser.add_argument("--design", default=None, help="design JSON whose macros are black boxes (designs/LEVEL.json)")
    parser.add_argument("--reasons", default=DEFAULT_REASONS, help="CSV of allowed ungated groups: level,group,reason")
    parser.add_argument("--minimum", type=float, default=MINIMUM_PERCENT, help="least share of gated flops, percent")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    args = parser.parse_args()

    try:
        with open(args.design or os.path.join("designs", f"{args.level}.json")) as handle:
            design_json = json.load(handle)
        reasons = read_reasons(args.reasons, args.level)
        failures, _ = check(args.level, args.netlist, design_json, reasons, args.minimum)
    except (GatingError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"FAIL could not run: {error}")
        print(f"CLOCK GATING ERROR {args.level}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")

    if args.expect_fail:
        if failures:
            print(f"CLOCK GATING FAILED AS EXPECTED {args.level}")
            return 0
        print(f"CLOCK GATING PASSED, A FAILURE WAS EXPECTED {args.level}")
        return 1
    if failures:
        print(f"CLOCK GATING FAIL {args.level}")
        return 1
    print(f"CLOCK GATING PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

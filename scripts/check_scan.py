#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, one pattern through every chain."""

import argparse
import json
import os
import random
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import netlist  # noqa: E402

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
SHIFT_PERIOD_NS = 40
ONES = 0.125
RANDOM_SEED = 7


class ChainError(Exception):
    pass


def port_of(bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


class Design:
    """Connectivity of every module, and chain walks through the hierarchy."""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.sinks = {}
        self.aliases = {}
        self.walks = {}
        self.flop_totals = {}
        for name, module in modules.items():
            sinks = {}
            for instance in module.instances:
                sub = modules.get(instance.cell)
                for pin, bits in instance.pins.items():
                    if sub is not None:
                        if sub.direction.get(pin) != "input":
                            continue
                    elif pin in netlist.CELL_OUTPUTS:
                        continue
                    for position, bit in enumerate(bits):
                        sinks.setdefault(bit, []).append((instance, pin, position))
            aliases = {}
            for lhs, rhs in module.assigns:
                for left, right in zip(lhs, rhs):
                    aliases.setdefault(right, []).append(left)
            self.sinks[name] = sinks
            self.aliases[name] = aliases

    def flop_total(self, name):
        if name not in self.flop_totals:
            total = 0
            for instance in self.modules[name].instances:
                if instance.cell in self.modules:
                    total += self.flop_total(instance.cell)
                elif FLOP.match(instance.cell):
                    total += 1
            self.flop_totals[name] = total
        return self.flop_totals[name]

    def targets(self, name, starts):
        """Chain elements reached from a net through buffers, inverters and assigns."""
        module = self.modules[name]
        found = []
        seen = set()
        stack = list(starts)
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            port, _ = port_of(bit)
            if port == "scan_out" and module.direction.get(port) == "output":
                found.append(("out", bit, inverted))
            for alias in self.aliases[name].get(bit, []):
                stack.append((alias, inverted))
            for instance, pin, position in self.sinks[name].get(bit, []):
                if instance.cell in self.modules:
                    if pin == "scan_in":
                        found.append(("sub", (instance, position), inverted))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.extend((out, inverted) for out in instance.pins.get("X", []))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.extend((out, not inverted) for out in instance.pins.get("Y", []))
                elif SCAN_FLOP.match(instance.cell) and pin == "SCD":
                    found.append(("flop", instance, inverted))
        return found

    def walk(self, name, start):
        """Flops from an input net to a scan_out port: (flop names, port bit, inverted)."""
        key = (name, start)
        if key in self.walks:
            return self.walks[key]
        flops = []
        visited = set()
        starts = [(start, False)]
        while True:
            found = self.targets(name, starts)
            where = f"{name}: chain from {start} after {len(flops)} flops"
            if not found:
                raise ChainError(f"{where} ends at no scan flop or scan_out")
            if len(found) > 1:
                raise ChainError(f"{where} forks to {len(found)} elements")
            kind, element, inverted = found[0]
            if kind == "out":
                result = (flops, element, inverted)
                break
            if kind == "flop":
                if element.name in visited:
                    raise ChainError(f"{where} loops back to {element.name}")
                visited.add(element.name)
                flops.append(element.name)
                starts = [(bit, inverted) for bit in element.pins.get("Q", [])]
                starts += [(bit, not inverted) for bit in element.pins.get("Q_N", [])]
                continue
            instance, position = element
            sub = self.modules[instance.cell]
            inner, out_bit, inner_inverted = self.walk(sub.name, sub.bits("scan_in")[position])
            flops.extend(f"{instance.name}/{flop}" for flop in inner)
            port, _ = port_of(out_bit)
            outside = instance.pins.get(port, [])
            index = sub.bits(port).index(out_bit)
            if index >= len(outside):
                raise ChainError(f"{where}: {instance.name}.{out_bit} is not connected")
            starts = [(outside[index], inverted != inner_inverted)]
        self.walks[key] = result
        return result


def make_testbench(path, top, ports, design_json, cycles, stream_file, trace_file):
    clocks = {clock["port"] for clock in design_json["clocks"]}
    resets = {design_json["reset"]["port"]: design_json["reset"]["active"]}
    for reset in design_json.get("more_resets", []):
        resets[reset["port"]] = reset["active"]
    width = ports.width("scan_in")
    connections = []
    for port in ports.ports:
        if ports.direction[port] == "output":
            connections.append(f".{port}({'scan_out' if port == 'scan_out' else ''})")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in resets:
            connections.append(f".{port}(1'b{1 if resets[port] == 'low' else 0})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        else:
            connections.append(f".{port}('0)")
    half = SHIFT_PERIOD_NS / 2
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
// Generated by scripts/check_scan.py
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stream [0:{cycles - 1}];
  integer trace;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  initial begin
    $readmemh("{stream_file}", stream);
    trace = $fopen("{trace_file}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = stream[cycle];
      #{half} clock = 1'b1;
      #{half} clock = 1'b0;
    end
    $fclose(trace);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")


def simulate(work, top, netlists, ports, design_json, cycles, stream, simulator, blocks):
    stream_file = os.path.join(work, "stream.hex")
    trace_file = os.path.join(work, "trace.txt")
    with open(stream_file, "w") as handle:
        handle.write("".join(f"{word:x}\n" for word in stream))
    testbench = os.path.join(work, "scan_shift_tb.sv")
    make_testbench(testbench, top, ports, design_json, cycles, stream_file, trace_file)
    if simulator == "icarus":
        gate_sim.run(work, "scan_shift_tb", [testbench] + netlists + gate_sim.models(design_json), "SHIFT DONE")
    else:
        # Every flop starts at a random value, so that the zeros of the flush
        # must reach it through its chain.
        gate_sim.run_verilator(work, "scan_shift_tb", testbench, netlists, design_json, "SHIFT DONE",
                               plusargs=["+verilator+rand+reset+2", f"+verilator+seed+{RANDOM_SEED}"],
                               separate=blocks)
    with open(trace_file) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if len(trace) != cycles or any(len(line) != ports.width("scan_in") for line in trace):
        raise ChainError(f"trace has {len(trace)} lines of the wrong form, {cycles} expected")
    return trace


def check(level, netlists, design_json, work, simulator):
    failures = []
    modules = netlist.read(netlists)
    if level not in modules:
        raise ChainError(f"no module {level} in {' '.join(netlists)}")
    design = Design(modules, level)
    top = modules[level]
    chains = top.width("scan_in")
    if top.width("scan_out") != chains or top.direction.get("scan_in") != "input":
        raise ChainError(f"{level} has no matching scan_in and scan_out buses")

    # Chains in the netlist
    expected = []
    flops_on_chains = set()
    for chain, start in enumerate(reversed(top.bits("scan_in"))):
        try:
            flops, end, inverted = design.walk(level, start)
        except ChainError as error:
            failures.append(f"chain {chain}: {error}")
            expected.append(None)
            continue
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: leaves on {end}")
        doubled = flops_on_chains.intersection(flops)
        if doubled:
            failures.append(f"chain {chain}: {len(doubled)} flops are on another chain too")
        flops_on_chains.update(flops)
        expected.append((len(flops), inverted))
    total = design.flop_total(level)
    if len(flops_on_chains) != total:
        failures.append(f"{total - len(flops_on_chains)} of {total} flops are on no chain")

    # Stream: flush with zeros, then a marker and length + 64 pseudo-random
    # bits, different on each chain. One bit in eight is set, because every
    # toggle of a flop also toggles the functional logic behind it and
    # Icarus time grows with it.
    longest = max([entry[0] for entry in expected if entry] + [1])
    flush = longest + 16
    pattern = longest + 64
    cycles = flush + pattern + longest + 16
    bits = []
    for chain in range(chains):
        generator = random.Random(1000 + chain)
        bits.append([0] * flush + [1] + [int(generator.random() < ONES) for _ in range(pattern - 1)]
                    + [0] * (cycles - flush - pattern))
    stream = [sum(bits[chain][cycle] << chain for chain in range(chains)) for cycle in range(cycles)]

    started = time.time()
    uses = {}
    for module in modules.values():
        for instance in module.instances:
            uses[instance.cell] = uses.get(instance.cell, 0) + 1
    blocks = sorted(name for name in modules if name != level and uses.get(name, 0) > 1)
    trace = simulate(work, level, netlists, top, design_json, cycles, stream, simulator, blocks)
    print(f"{simulator}: {cycles} shift cycles in {time.time() - started:.0f} s, compilation included")
    lengths = []
    for chain in range(chains):
        column = [line[chains - 1 - chain] for line in trace]
        label = f"chain {chain}"
        unknown = [cycle for cycle in range(flush, cycles) if column[cycle] not in "01"]
        if unknown:
            failures.append(f"{label}: scan_out unknown ({column[unknown[0]]}) from shift cycle {unknown[0]}, "
                            f"{len(unknown)} cycles in all")
            lengths.append(None)
            continue
        rest = int(column[flush])
        arrival = next((cycle for cycle in range(flush + 1, cycles) if int(column[cycle]) != rest), None)
        if arrival is None:
            failures.append(f"{label}: the marker never arrived in {cycles - flush} cycles")
            lengths.append(None)
            continue
        length = arrival - flush
        sent = bits[chain][flush:flush + pattern]
        if flush + length + pattern > cycles:
            failures.append(f"{label}: {length} flops, longer than the run allows")
            lengths.append(None)
            continue
        seen = [int(value) ^ rest for value in column[flush + length:flush + length + pattern]]
        wrong = [i for i in range(pattern) if seen[i] != sent[i]]
        if wrong:
            failures.append(f"{label}: {len(wrong)} of {pattern} pattern bits wrong after {length} cycles, "
                            f"first at bit {wrong[0]}")
        if expected[chain] and (length, bool(rest)) != expected[chain]:
            failures.append(f"{label}: shifts through {length} flops{' inverted' if rest else ''}, "
                            f"the netlist has {expected[chain][0]}{' inverted' if expected[chain][1] else ''}")
        lengths.append(length)
        print(f"chain {chain:2d}: {length} flops, {pattern} bits shifted"
              f"{', inverted' if rest else ''}{'' if wrong else ', pattern intact'}")
    return failures, lengths, total


def damage(netlists, target, level, how):
    """Copy a netlist with a link of chain 0 cut, two of its links swapped so
    that the flops between them close into a loop, or the test enable of every
    clock gate tied low."""
    source = netlists[0]
    if how == "gate":
        with open(source) as handle:
            text = handle.read()
        gate = re.compile(r"(sg13g2_slgcp_\d+\s+\S+\s*\([^;]*?\.SCE\()(\\\S+ |[^()]*)(\))")
        text, count = gate.subn(r"\g<1>1'b0\g<3>", text)
        if count == 0:
            raise ChainError(f"{source} has no clock gate")
        with open(target, "w") as handle:
            handle.write(text)
        return f"SCE of {count} clock gates tied low"
    design = Design(netlist.read(netlists), level)
    flops, _, _ = design.walk(level, design.modules[level].bits("scan_in")[-1])
    own = [flop for flop in flops if "/" not in flop]
    if len(own) < 4:
        raise ChainError(f"chain 0 has {len(own)} flops of {level}'s own, too few to damage")
    with open(source) as handle:
        text = handle.read()

    def link(name):
        where = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
        if not where:
            raise ChainError(f"instance {name} not found in {source}")
        end = text.index(";", where.end())
        found = re.compile(r"\.SCD\((\\\S+ |[^()]*)\)").search(text, where.end(), end)
        if not found:
            raise ChainError(f"instance {name} has no SCD connection")
        return found

    if how == "cut":
        found = link(own[len(own) // 2])
        text = text[:found.start()] + ".SCD(1'b0)" + text[found.end():]
        note = f"SCD of {own[len(own) // 2]} tied low"
    else:
        near, far = own[len(own) // 4], own[len(own) // 2]
        first, second = sorted([link(near), link(far)], key=lambda found: found.start())
        text = (text[:first.start()] + second.group(0) + text[first.end():second.start()]
                + first.group(0) + text[second.end():])
        note = f"SCD links of {near} and {far} swapped"
    with open(target, "w") as handle:
        handle.write(text)
    return note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the netlist (qrd_tile, qrd_top)")
    parser.add_argument("netlist", nargs="+", help="netlist of the level, then those of its hard blocks")
    parser.add_argument("--work", default=None, help="folder for the testbench and simulation")
    parser.add_argument("--design", default=None, help="design JSON with clocks and resets (designs/LEVEL.json)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator",
                        help="verilator (two-state, random initial flops) or icarus (four-state, for small netlists)")
    parser.add_argument("--damage", choices=["cut", "swap", "gate"],
                        help="run on a copy of the netlist with a damaged chain, and pass only if that fails")
    args = parser.parse_args()

    start = time.time()
    name = f"scan_{args.level}" + (f"_{args.damage}" if args.damage else "")
    work = os.path.abspath(args.work or os.path.join("build", "checks", name))
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    with open(args.design or os.path.join("designs", f"{args.level}.json")) as handle:
        design_json = json.load(handle)

    netlists = list(args.netlist)
    try:
        if args.damage:
            damaged = os.path.join(work, "damaged.v")
            print(f"damaged copy: {damage(netlists, damaged, args.level, args.damage)}")
            netlists[0] = damaged
        failures, lengths, total = check(args.level, netlists, design_json, work, args.simulator)
    except (ChainError, gate_sim.SimulationError, netlist.NetlistError, OSError) as error:
        failures, lengths, total = [f"could not run: {error}"], [], 0
    for failure in failures:
        print(f"FAIL {failure}")
    runtime = time.time() - start
    known = [length for length in lengths if length]
    if known:
        print(f"{len(known)} chains, {min(known)} to {max(known)} flops, {sum(known)} of {total} flops")

    if args.damage:
        if failures and not any(failure.startswith("could not run") for failure in failures):
            print(f"SCAN DAMAGE CAUGHT ({args.damage}) in {runtime:.0f} s")
            return 0
        print(f"SCAN DAMAGE MISSED ({args.damage}) in {runtime:.0f} s")
        return 1
    if failures:
        print(f"SCAN FAIL {args.level} in {runtime:.0f} s")
        return 1
    print(f"SCAN PASS {args.level} in {runtime:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Flat timing of the top with its tiles, the tile models against it, and the clock plan."""
import argparse
import hashlib
import json
import math
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION_SCRIPT = ROOT / "scripts" / "timing_session.tcl"
CORNERS = ("slow", "typical", "fast")


class CannotRun(Exception):
    pass


def stamp(paths, extra):
    digest = hashlib.sha256(json.dumps(extra, sort_keys=True).encode())
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise CannotRun(f"missing input {path}")
        digest.update(str(path.resolve()).encode())
        with open(path, "rb") as content:
            while block := content.read(1 << 24):
                digest.update(block)
    return digest.hexdigest()


# A session's folder is reused while the stamp of its inputs is unchanged,
# since a flat session of the whole top takes many minutes.
def run_tool(command, folder, log_name, environment, timeout, done, outputs):
    folder.mkdir(parents=True, exist_ok=True)
    key = environment.pop("_stamp")
    stamp_file = folder / "stamp"
    if stamp_file.is_file() and stamp_file.read_text() == key and done():
        print(f"  reused {folder}")
        return
    for path in [stamp_file, *outputs]:
        path.unlink(missing_ok=True)
    log = folder / log_name
    print(f"  running {folder}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **environment}, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{folder}: timed out after {timeout} s, see {log}")
    except FileNotFoundError as error:
        raise CannotRun(f"{folder}: {error}")
    if result.returncode != 0 or not done():
        tail = log.read_text(errors="replace").splitlines()[-8:]
        raise CannotRun(f"{folder}: exit {result.returncode}, see {log}\n    " + "\n    ".join(tail))
    stamp_file.write_text(key)


def cpu_prefix(arguments):
    return ["taskset", "-c", arguments.cpus] if arguments.cpus else []


# Estimated parasitics from placed databases, for work before extraction
ESTIMATE_SCRIPT = """
read_liberty {stdcell}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file {spef}
puts "estimate done"
"""


def estimated_spef(arguments, level, odb, libs):
    folder = Path(arguments.work) / "estimated" / level
    spef = folder / f"{level}.spef"
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    script = folder / "estimate.tcl"
    folder.mkdir(parents=True, exist_ok=True)
    script.write_text(ESTIMATE_SCRIPT.format(stdcell=stdcell, libs=" ".join(str(lib) for lib in libs),
                                             odb=odb, spef=spef))
    environment = {"_stamp": stamp([odb, *libs], {"script": script.read_text()})}
    command = cpu_prefix(arguments) + ["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), str(script)]
    run_tool(command, folder, "estimate.log", environment, arguments.timeout,
             lambda: spef.is_file() and "estimate done" in (folder / "estimate.log").read_text(errors="replace"), [spef])
    return spef


def memory_libs(arguments, corner):
    suffix = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}[corner]
    folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    return [folder / f"{name}_{suffix}.lib" for name in arguments.memories]


def parasitics(arguments):
    if not arguments.estimated_parasitics:
        return arguments.top_spef, arguments.tile_spef
    if not (arguments.top_odb and arguments.tile_odb):
        raise CannotRun("--estimated-parasitics needs --top-odb and --tile-odb")
    print("NOTE parasitics estimated from placement, not extracted")
    tile_spef = estimated_spef(arguments, "tile", arguments.tile_odb, memory_libs(arguments, "slow"))
    top_spef = estimated_spef(arguments, "top", arguments.top_odb, memory_libs(arguments, "slow"))
    return str(top_spef), str(tile_spef)


def tile_lib(arguments, corner):
    return Path(arguments.tile_lib.replace("{corner}", corner))


def session(arguments, view, mode, corner, ports=False):
    """One sta session; returns its summary, tile pin table (with ports) and clock table."""
    name, sdc = mode
    folder = Path(arguments.work) / view / f"{name}_{corner}"
    top_spef, tile_spef = (path.replace("{corner}", corner) for path in parasitics(arguments))
    environment = {
        "SESSION_CORNER": corner, "SESSION_OUT": str(folder), "SESSION_TOP": arguments.top,
        "SESSION_TILE": arguments.tile, "SESSION_VIEW": view, "SESSION_CLOCK": arguments.clock,
        "SESSION_MEMORIES": " ".join(arguments.memories) or " ", "SESSION_SDC": sdc,
        "SESSION_TOP_NETLIST": arguments.top_netlist, "SESSION_TOP_SPEF": top_spef,
    }
    inputs = [SESSION_SCRIPT, sdc, arguments.top_netlist, top_spef]
    if view == "flat":
        environment.update(SESSION_TILE_NETLIST=arguments.tile_netlist, SESSION_TILE_SPEF=tile_spef)
        inputs += [arguments.tile_netlist, tile_spef]
    else:
        environment["SESSION_TILE_LIB"] = str(tile_lib(arguments, corner))
        inputs.append(environment["SESSION_TILE_LIB"])
    # A session with the tile pin table also serves one without it.
    environment["_stamp"] = stamp(inputs, environment)
    environment["SESSION_PORTS"] = "1" if ports else "0"
    # sta reads its script as it goes, so each session runs a copy of its own.
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / SESSION_SCRIPT.name
    shutil.copyfile(SESSION_SCRIPT, script)
    command = cpu_prefix(arguments) + ["sta", "-no_init", "-exit", str(script)]
    summary_file = folder / "summary.txt"
    ports_file = folder / "ports.tsv"

    def done():
        finished = summary_file.is_file() and summary_file.read_text().rstrip().endswith("end")
        return finished and (ports_file.is_file() or not ports)

    run_tool(command, folder, "session.log", environment, arguments.timeout, done,
             [summary_file, ports_file, folder / "clock.tsv"])
    summary = {}
    for line in summary_file.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            summary[fields[0]] = fields[1]
        elif fields != ["end"]:
            raise CannotRun(f"{summary_file}: unparsed line '{line}'")
    keys = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns", "unannotated_drivers", "partial_drivers"]
    if view == "flat":
        keys.append("abutted_nets_lumped")
    for key in keys:
        if key not in summary:
            raise CannotRun(f"{summary_file}: no {key}")
    pins = read_table(ports_file, 5) if ports else []
    return summary, pins, read_table(folder / "clock.tsv", 4) if view == "flat" else []


def read_table(path, columns):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    lines = path.read_text().splitlines()
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != columns:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is no number")


class Verdicts:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def __call__(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def check_parasitics(verdict, summary, label, flat=True):
    missing = int(summary["unannotated_drivers"]) + int(summary["partial_drivers"])
    lumped = f", {summary['abutted_nets_lumped']} abutted nets timed with their port nets as a lumped load" if flat else ""
    verdict(f"parasitics {label}", missing == 0,
            f"{summary['unannotated_drivers']} loaded drivers without parasitics, {summary['partial_drivers']} partly annotated"
            f" ({summary.get('unannotated_open_drivers', '?')} open outputs and"
            f" {summary.get('abutted_drivers', '?')} chain pins abutted between tiles aside{lumped})")


def flat_timing(arguments, verdict):
    print("mode   corner   setup WNS   setup TNS   hold WNS   hold TNS  (ns)")
    for mode in arguments.mode:
        for corner in arguments.corners:
            summary, _, _ = session(arguments, "flat", mode, corner)
            label = f"{mode[0]}/{corner}"
            print(f"{mode[0]:6s} {corner:8s} {summary['setup_wns_ns']:>9s}   {summary['setup_tns_ns']:>9s}"
                  f"   {summary['hold_wns_ns']:>8s}   {summary['hold_tns_ns']:>8s}")
            check_parasitics(verdict, summary, label)
            for side in ("setup", "hold"):
                wns = number(summary[f"{side}_wns_ns"], label)
                tns = number(summary[f"{side}_tns_ns"], label)
                verdict(f"{side} {label}", wns >= 0 and tns >= 0,
                        f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, paths between registers and memories")


def tile_models(arguments, verdict):
    mode = arguments.mode[0]
    for corner in arguments.corners:
        flat_summary, flat_pins, _ = session(arguments, "flat", mode, corner, ports=True)
        model_summary, model_pins, _ = session(arguments, "model", mode, corner, ports=True)
        label = f"{mode[0]}/{corner}"
        check_parasitics(verdict, flat_summary, f"flat {label}")
        check_parasitics(verdict, model_summary, f"model {label}", flat=False)
        flat = {row[0]: row for row in flat_pins}
        model = {row[0]: row for row in model_pins}
        differences = []
        compared = 0
        worst = (0.0, "")
        for pin in sorted(set(flat) | set(model)):
            if pin.rsplit("/", 1)[-1] in [arguments.clock, *arguments.supplies]:
                continue
            if pin not in flat or pin not in model:
                differences.append(f"{pin} only in the {'model' if pin in model else 'flat'} run")
                continue
            for column, side in ((3, "setup"), (4, "hold")):
                flat_slack = number(flat[pin][column], f"flat {label} {pin}")
                model_slack = number(model[pin][column], f"model {label} {pin}")
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    continue
                compared += 1
                gap = abs(flat_slack - model_slack) if not (math.isinf(flat_slack) or math.isinf(model_slack)) else math.inf
                if gap > worst[0]:
                    worst = (gap, f"{pin} {side} flat {flat_slack:.3f} model {model_slack:.3f}")
                if gap > arguments.limit:
                    differences.append(f"{pin} {side} flat {flat_slack:.3f} model {model_slack:.3f}")
        print(f"  {label}: {compared} pin slacks compared, largest difference {worst[0]:.3f} ns ({worst[1]})")
        for line in differences[:20]:
            print(f"    {line}")
        verdict(f"models {label}", compared > 0 and not differences,
                f"{len(differences)} of {compared} tile pin slacks differ from flat timing by more than {arguments.limit} ns")


def clock_plan(arguments, verdict):
    mode = arguments.mode[0]
    for corner in arguments.corners:
        summary, _, clocks = session(arguments, "flat", mode, corner)
        label = f"{mode[0]}/{corner}"
        check_parasitics(verdict, summary, label)
        registers = {}
        tile_pins = {}
        for kind, pin, early, late in clocks:
            latency = (number(early, pin) + number(late, pin)) / 2
            if not math.isfinite(latency):
                raise CannotRun(f"{label}: no clock arrival at {pin}")
            (registers if kind == "register" else tile_pins)[pin] = latency
        if not registers or not tile_pins:
            raise CannotRun(f"{label}: {len(registers)} registers and {len(tile_pins)} tile clock pins on {arguments.clock}")
        low, high = min(registers.values()), max(registers.values())
        print(f"  {label}: {len(registers)} registers on {arguments.clock}, latency {low:.3f} to {high:.3f} ns")
        verdict(f"root to register {label}", high <= arguments.root_limit,
                f"latest {high:.3f} ns at {max(registers, key=registers.get)}, at most {arguments.root_limit}")
        verdict(f"domain skew {label}", high - low <= arguments.skew_limit,
                f"{high - low:.3f} ns from {min(registers, key=registers.get)}, at most {arguments.skew_limit}")
        pin_low, pin_high = min(tile_pins.values()), max(tile_pins.values())
        verdict(f"tile pin skew {label}", pin_high - pin_low <= arguments.tile_pin_skew_limit,
                f"{len(tile_pins)} tile clock pins at {pin_low:.3f} to {pin_high:.3f} ns, "
                f"spread at most {arguments.tile_pin_skew_limit}")
        for tile_pin, arrival in sorted(tile_pins.items()):
            prefix = tile_pin.rsplit("/", 1)[0] + "/"
            insertion = [latency - arrival for pin, latency in registers.items() if pin.startswith(prefix)]
            if not insertion:
                raise CannotRun(f"{label}: no register of {arguments.clock} inside {prefix[:-1]}")
            first, last = min(insertion), max(insertion)
            window = arguments.insertion_window
            verdict(f"tile insertion {prefix[:-1]} {label}",
                    window[0] <= first and last <= window[1] and last - first <= arguments.tile_skew_limit,
                    f"{len(insertion)} registers at {first:.3f} to {last:.3f} ns from the tile pin, "
                    f"window {window[0]} to {window[1]}, spread at most {arguments.tile_skew_limit}")


def mode_argument(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError("a mode is NAME=SDC")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("timing", "models", "clocks"))
    parser.add_argument("--top", default="qrd_top")
    parser.add_argument("--tile", default="qrd_tile")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", help="extracted parasitics of the top, {corner} standing for the corner")
    parser.add_argument("--tile-spef", help="extracted parasitics of the tile, read for every instance; {corner} as above")
    parser.add_argument("--tile-lib", help="the tile's Liberty model, {corner} standing for the corner")
    parser.add_argument("--estimated-parasitics", action="store_true",
                        help="estimate parasitics from --top-odb and --tile-odb instead of reading SPEF")
    parser.add_argument("--top-odb")
    parser.add_argument("--tile-odb")
    parser.add_argument("--memories", nargs="*", default=["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"])
    parser.add_argument("--mode", type=mode_argument, action="append", required=True, help="NAME=SDC; the first is the main mode")
    parser.add_argument("--corners", nargs="+", choices=CORNERS)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="models: supply pins, which only the model has")
    parser.add_argument("--limit", type=float, default=0.22, help="models: largest slack difference in ns")
    parser.add_argument("--root-limit", type=float, default=5.9)
    parser.add_argument("--skew-limit", type=float, default=0.8)
    parser.add_argument("--tile-pin-skew-limit", type=float, default=0.3)
    parser.add_argument("--insertion-window", type=float, nargs=2, default=(2.0, 2.7))
    parser.add_argument("--tile-skew-limit", type=float, default=0.5)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cpus", help="taskset CPU list for the sessions")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds a session may take")
    arguments = parser.parse_args()

    default_corners = {"timing": ["slow", "fast"], "models": list(CORNERS), "clocks": ["slow"]}
    arguments.corners = arguments.corners or default_corners[arguments.check]
    verdict = Verdicts()
    try:
        if not arguments.estimated_parasitics and not (arguments.top_spef and arguments.tile_spef):
            raise CannotRun("no SPEF given (--top-spef and --tile-spef); --estimated-parasitics is for work before extraction")
        if arguments.check == "models" and not arguments.tile_lib:
            raise CannotRun("models needs --tile-lib")
        if "PDK_ROOT" not in os.environ:
            raise CannotRun("PDK_ROOT is not set")
        {"timing": flat_timing, "models": tile_models, "clocks": clock_plan}[arguments.check](arguments, verdict)
    # Exit 2, not 1, so that a damaged case is seen to fail on its damage
    # and not on a missing input.
    except CannotRun as error:
        print(f"ERROR {arguments.check} could not run: {error}")
        return 2
    except Exception as error:
        print(f"ERROR {arguments.check} crashed: {error!r}")
        return 2
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())

"""Gate-level runs of netlists in Icarus, with the kit's cell and SRAM models,
or in Verilator, with cell models from the kit's Liberty."""

import os
import re
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
CELL_LIBERTY = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CLOCK_GATE_CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "clock_gate_cells.v")
SRAM_CORES = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class SimulationError(Exception):
    pass


def sram_models(design_json):
    macros = [f"{KIT}/sg13g2_sram/verilog/{macro}.v" for macro in design_json.get("macros", [])
              if macro.startswith("RM_IHPSG13_")]
    return macros + SRAM_CORES if macros else []


def models(design_json):
    return CELL_MODELS + sram_models(design_json)


TIMEOUT_S = 3600


def run(work, top, sources, done):
    """Compile and run one testbench; the run must print the line `done`."""
    try:
        return compile_and_run(work, top, sources, done)
    except subprocess.TimeoutExpired as error:
        raise SimulationError(f"{error.cmd[0]} timed out after {TIMEOUT_S} s")


def compile_and_run(work, top, sources, done):
    image = os.path.join(work, f"{top}.vvp")

    # Specify blocks are left out because Icarus rejects the kit's ifnone edge
    # paths. The cells then have zero delay, which is all these checks need.
    result = subprocess.run(["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", top] + sources,
                            capture_output=True, text=True, timeout=TIMEOUT_S)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(image):
        errors = [line for line in result.stderr.splitlines() if "ifnone" not in line]
        raise SimulationError("iverilog failed: " + " | ".join(errors[-5:]))

    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, cwd=work,
                            timeout=TIMEOUT_S)
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or done not in result.stdout.splitlines():
        raise SimulationError("simulation did not finish: " + (result.stdout + result.stderr).strip()[-300:])
    return result.stdout


# Verilator

PHYSICAL_CELL = re.compile(r"^[ \t]*sg13g2_(fill|decap|antennanp)\w*[ \t]+[^;]*;[ \t]*\n", re.M)


def liberty_cells(work):
    """Cell models written by Yosys from the typical Liberty, with the clock gates added."""
    cells = os.path.join(work, "cells.v")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
                             f"write_verilog -noattr {cells}"], capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0 or not os.path.exists(cells):
        raise SimulationError("yosys could not write the cell models: " + result.stderr.strip()[-300:])
    return [cells, CLOCK_GATE_CELLS]


def without_physical_cells(work, netlists):
    """Copies of the netlists without fill, decap and antenna cells, which have
    no function. On the routed top they are 440,000 of 680,000 instances, and
    Verilator takes each through elaboration."""
    copies = []
    for number, path in enumerate(netlists):
        with open(path) as handle:
            text = handle.read()
        copy = os.path.join(work, f"netlist{number}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(PHYSICAL_CELL.sub("", text))
        copies.append(copy)
    return copies


def run_verilator(work, top, testbench, netlists, design_json, done, plusargs=(), separate=()):
    """Compile a testbench with its netlists in Verilator and run it once. Modules
    in `separate` are verilated on their own, once for all their instances."""
    jobs = str(max(1, len(os.sched_getaffinity(0))))
    sources = [testbench] + without_physical_cells(work, netlists) + liberty_cells(work) + sram_models(design_json)
    # Flat, the routed top with five tiles took 29 minutes to convert. With
    # the tile as a hierarchical block it took 200 s.
    config = os.path.join(work, "blocks.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        handle.writelines(f'hier_block -module "{module}"\n' for module in separate)
    objects = os.path.join(work, "obj")

    # Verilate on one job and build with make afterwards. Verilator's own
    # build under -j ran the block's verilation twice at once, and the second
    # rewrote the block's precompiled header while the first compiled against
    # it (cc1plus bus error).
    steps = [["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
              "--x-assign", "unique", "--x-initial", "unique", "--top-module", top, "-Mdir", objects, "-j", "1"]
             + (["--hierarchical"] if separate else []) + [config] + sources]
    # Blocks are compiled without optimization. The routed tile took 73 s so,
    # against 493 s at Verilator's default -Os, and its shift ran 23 s longer.
    steps += [["make", "-C", os.path.join(objects, f"V{module}"), "-f", f"V{module}.mk", f"VM_PREFIX=V{module}",
               "OPT_FAST=-O0", "OPT_SLOW=-O0", "-j", jobs] for module in separate]
    steps += [["make", "-C", objects, "-f", f"V{top}.mk", "-j", jobs]]
    with open(os.path.join(work, "compile.log"), "w") as log:
        for command in steps:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.PIPE, text=True, timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise SimulationError(f"{command[0]} timed out after {TIMEOUT_S} s")
            log.write(result.stderr)
            if result.returncode != 0:
                errors = [line for line in result.stderr.splitlines() if "rror" in line]
                raise SimulationError(f"{command[0]} failed: " + " | ".join((errors or result.stderr.splitlines())[-5:]))
    image = os.path.join(objects, f"V{top}")
    if not os.path.exists(image):
        raise SimulationError(f"verilator wrote no V{top}")

    try:
        result = subprocess.run([image] + list(plusargs), capture_output=True, text=True, cwd=work,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"V{top} timed out after {TIMEOUT_S} s")
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or done not in result.stdout.splitlines():
        raise SimulationError("simulation did not finish: " + (result.stdout + result.stderr).strip()[-300:])
    return result.stdout

"""Icarus runs of gate-level netlists with the kit's cell and SRAM models."""

import os
import subprocess

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_CORES = [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class SimulationError(Exception):
    pass


def models(design_json):
    macros = [f"{KIT}/sg13g2_sram/verilog/{macro}.v" for macro in design_json.get("macros", [])
              if macro.startswith("RM_IHPSG13_")]
    return CELL_MODELS + (macros + SRAM_CORES if macros else [])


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

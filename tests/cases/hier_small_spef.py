"""Made-up parasitics of tests/cases/hier_small.v, the block's and the top's."""
import argparse
from pathlib import Path

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "Habanera-QRD"
*PROGRAM "hier_small_spef.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""

# net: driver, loads (port names alone, instance pins as INSTANCE:PIN)
TILE = {
    "clk": ("clk", ["clock_buffer:A"]),
    "rst_n": ("rst_n", ["first_reg:RESET_B", "second_reg:RESET_B"]),
    "data_in": ("data_in", ["input_buffer:A"]),
    "clk_tree": ("clock_buffer:X", ["first_reg:CLK", "second_reg:CLK", "clock_load:A"]),
    "data_buffered": ("input_buffer:X", ["first_reg:D"]),
    "first": ("first_reg:Q", ["stage_inverter:A", "spare_inverter:A"]),
    "first_n": ("stage_inverter:Y", ["second_reg:D"]),
    "second": ("second_reg:Q", ["output_buffer:A"]),
    "data_out": ("output_buffer:X", ["data_out"]),
}
TILE_PORTS = {"clk": "I", "rst_n": "I", "data_in": "I", "data_out": "O"}

TOP = {
    "clk": ("clk", ["clock_root:A"]),
    "clk_root": ("clock_root:X", ["clock_tile_0:A", "clock_tile_1:A", "clock_regs:A"]),
    "clk_tile_0": ("clock_tile_0:X", [r"g_tile\[0\].u_tile:clk"]),
    "clk_tile_1": ("clock_tile_1:X", [r"g_tile\[1\].u_tile:clk"]),
    "clk_regs": ("clock_regs:X", ["launch_reg:CLK", "capture_reg:CLK"]),
    "rst_n": ("rst_n", ["launch_reg:RESET_B", "capture_reg:RESET_B",
                        r"g_tile\[0\].u_tile:rst_n", r"g_tile\[1\].u_tile:rst_n"]),
    "data_in": ("data_in", ["launch_reg:D"]),
    "launch": ("launch_reg:Q", [r"g_tile\[0\].u_tile:data_in"]),
    "link": (r"g_tile\[0\].u_tile:data_out", [r"g_tile\[1\].u_tile:data_in"]),
    "capture_in": (r"g_tile\[1\].u_tile:data_out", ["capture_reg:D"]),
    "capture": ("capture_reg:Q", ["output_buffer:A"]),
    "data_out": ("output_buffer:X", ["data_out"]),
}
TOP_PORTS = {"clk": "I", "rst_n": "I", "data_in": "I", "data_out": "O"}


# Each net is a star of 20 ohm branches around one capacitance. The heavy
# case puts 2 pF on the block's clock tree net. The open output of the
# block's dummy clock load has no net here, as in an extraction.
def write(path, design, nets, ports, heavy=(), dropped=(), unlisted=()):
    text = [HEADER.format(design=design), "*PORTS\n"]
    text += [f"{name} {direction}\n" for name, direction in ports.items()]
    text.append("\n")
    for name, (driver, loads) in nets.items():
        if name in dropped:
            continue
        capacitance = 2.0 if name in heavy else 0.005
        pins = [driver] + loads
        text.append(f"*D_NET {name} {capacitance + 0.001 * len(pins):.4f}\n*CONN\n")
        for index, pin in enumerate(pins):
            if pin in unlisted:
                continue
            kind = "*P" if ":" not in pin else "*I"
            direction = ("I" if index == 0 else "O") if kind == "*P" else ("O" if index == 0 else "I")
            text.append(f"{kind} {pin} {direction}\n")
        text.append(f"*CAP\n1 {name}:0 {capacitance}\n")
        for index, pin in enumerate(pins, start=2):
            text.append(f"{index} {pin} 0.001\n")
        text.append("*RES\n")
        for index, pin in enumerate(pins, start=1):
            text.append(f"{index} {name}:0 {pin} 20\n")
        text.append("*END\n\n")
    Path(path).write_text("".join(text))


parser = argparse.ArgumentParser()
parser.add_argument("tile_spef")
parser.add_argument("top_spef")
parser.add_argument("--heavy", action="store_true")
parser.add_argument("--drop", action="store_true", help="leave the block's net 'first' out")
parser.add_argument("--drop-top", action="append", default=[], metavar="NET",
                    help="leave a net of the top out: 'link' joins the two blocks' pins as abutted pins do,"
                         " 'launch' leaves a top register's load in a block partly annotated")
parser.add_argument("--unlist-port", action="append", default=[], metavar="PORT",
                    help="leave a port of the block out of its net's *CONN section")
arguments = parser.parse_args()
write(arguments.tile_spef, "hier_small_tile", TILE, TILE_PORTS, ("clk_tree",) if arguments.heavy else (),
      ("first",) if arguments.drop else (), arguments.unlist_port)
write(arguments.top_spef, "hier_small", TOP, TOP_PORTS, dropped=tuple(arguments.drop_top))

#!/usr/bin/env python3
"""Joins the tile's Liberty model from write_timing_model with setup and hold tables over the input slew."""
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "hold_rising")
TEMPLATE = "input_slew"


class ModelError(Exception):
    pass


def read_margins(path):
    """Rows of port, slew, setup rise and fall, hold rise and fall, in ns ('-' where no path)."""
    margins = {}
    slews = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "slew_ns", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]:
        raise ModelError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise ModelError(f"{path}: unparsed line '{line}'")
        port, slew = fields[0], float(fields[1])
        if slew not in slews:
            slews.append(slew)
        values = [None if text == "-" else float(text) for text in fields[2:]]
        margins.setdefault(port, {})[slew] = {
            ("setup_rising", "rise"): values[0], ("setup_rising", "fall"): values[1],
            ("hold_rising", "rise"): values[2], ("hold_rising", "fall"): values[3],
        }
    if slews != sorted(slews) or len(slews) < 2:
        raise ModelError(f"{path}: slews {slews} are not an ascending index of two or more")
    for port, table in margins.items():
        if sorted(table) != slews:
            raise ModelError(f"{path}: {port} lacks some slews")
    return slews, margins


def read_budgets(path):
    budgets = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 2:
            raise ModelError(f"{path}: unparsed line '{line}'")
        budgets[fields[0]] = float(fields[1])
    return budgets


def table_row(margins, port, slews, check, edge):
    values = [margins[port][slew][(check, edge)] for slew in slews]
    if any(value is None for value in values):
        missing = [slew for slew, value in zip(slews, values) if value is None]
        raise ModelError(f"{port} {check} {edge}: no path at slews {missing}")
    return ",".join(f"{value:.5f}" for value in values)


def join(arcs_path, slews, margins, budgets):
    output = []
    pin = None
    check = None
    seen = set()
    waiting = None
    template_written = False
    for number, line in enumerate(Path(arcs_path).read_text().splitlines(), 1):
        if waiting:
            match = re.match(r'^(\s*)values\("[-0-9.e]+"\);$', line)
            if not match:
                raise ModelError(f"{arcs_path}:{number}: expected one scalar value, read '{line.strip()}'")
            output.append(f'{match.group(1)}values("{table_row(margins, pin, slews, check, waiting)}");')
            seen.add((pin, check, waiting))
            waiting = None
            continue
        if not template_written and re.match(r"^  lu_table_template\(", line):
            index = ",".join(f"{slew:.5f}" for slew in slews)
            output += [f"  lu_table_template({TEMPLATE}) {{", "    variable_1 : constrained_pin_transition;",
                       f'    index_1("{index}");', "  }"]
            template_written = True
        match = re.match(r'^\s*(pin|bus)\("(.+)"\) \{$', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            check = None
        match = re.match(r"^\s*timing_type : (\w+);$", line)
        if match:
            check = match.group(1)
            if check.startswith(("setup", "hold", "recovery", "removal")) and check not in CHECKS:
                raise ModelError(f"{arcs_path}:{number}: {pin} has a {check} arc, which has no table here")
        match = re.match(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$", line)
        if match and check in CHECKS:
            if pin not in margins:
                raise ModelError(f"{arcs_path}:{number}: {pin} has a {check} arc and no margins")
            waiting = match.group(2)
            line = f"{match.group(1)}{waiting}_constraint({TEMPLATE}) {{"
        output.append(line)
        if re.match(r"^\s*direction : input;$", line) and pin in budgets:
            indent = re.match(r"^(\s*)", line).group(1)
            output.append(f"{indent}max_transition : {budgets[pin]:.4f};")
    if not template_written:
        raise ModelError(f"{arcs_path}: no lu_table_template to place the slew index beside")
    extra = []
    for port, table in margins.items():
        for check in CHECKS:
            for edge in ("rise", "fall"):
                if table[slews[0]][(check, edge)] is not None and (port, check, edge) not in seen:
                    extra.append(f"{port} {check} {edge}")
    if extra:
        raise ModelError(f"margins without an arc in {arcs_path}: {', '.join(extra[:5])} ({len(extra)} in all)")
    return "\n".join(output) + "\n", len(seen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arcs", help="write_timing_model's Liberty")
    parser.add_argument("margins", help="setup and hold margins at each input slew")
    parser.add_argument("budgets", help="max_transition of each input pin")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        slews, margins = read_margins(arguments.margins)
        text, tables = join(arguments.arcs, slews, margins, read_budgets(arguments.budgets))
    except ModelError as error:
        print(f"tile_liberty: {error}", file=sys.stderr)
        return 1
    # Exit 2 for an input that cannot be read, so that a bad case is seen to
    # fail on its fault.
    except Exception as error:
        print(f"tile_liberty: could not run: {error!r}", file=sys.stderr)
        return 2
    Path(arguments.output).write_text(text)
    print(f"tile_liberty: {tables} setup and hold tables over {len(slews)} slews in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

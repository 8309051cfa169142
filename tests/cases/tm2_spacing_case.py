#!/usr/bin/env python3
# Writes TopMetal2 line pairs for scripts/check_tm2_spacing.py, one of them too close
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--clean", action="store_true", help="leave out the one violating pair")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_case")
metal = top.shapes(layout.layer(134, 0))
inductor = top.shapes(layout.layer(27, 0))

# Pairs along x, 30 um apart in y: (wide line width, neighbour width, space, run)
pairs = [
    (6.0, 2.0, 4.0, 80.0),    # violation: 6 um line, 4 um space, 80 um run
    (6.0, 2.0, 4.0, 50.0),    # a run of exactly 50 um is allowed
    (5.0, 2.0, 3.0, 100.0),   # 5 um is not wider than 5 um
    (6.0, 2.0, 5.0, 100.0),   # 5 um space is enough
    (4.8, 4.8, 2.0, 200.0),   # strap pair of the top's grid
]
if args.clean:
    pairs = pairs[1:]
y = 0.0
for width, neighbour, space, run in pairs:
    metal.insert(db.DBox(0, y, 200, y + width))
    metal.insert(db.DBox(20, y + width + space, 20 + run, y + width + space + neighbour))
    y += 30.0

# A wide line under an inductor does not count as wide.
metal.insert(db.DBox(0, y, 200, y + 8.0))
metal.insert(db.DBox(0, y + 11.0, 200, y + 13.0))
inductor.insert(db.DBox(-5, y - 5, 205, y + 20))

layout.write(args.out)
print(f"{args.out}: {len(pairs) + 1} pairs, {0 if args.clean else 1} violation expected")

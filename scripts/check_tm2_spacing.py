#!/usr/bin/env python3
# TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR)
import argparse
import sys
import time

import klayout.db as db

# TM2.bR: 5.0 um between TopMetal2 lines where one of them is wider than
# 5.0 um and they run side by side for more than 50.0 um. A line counts as
# wide where it survives an opening by half that width, and no part under
# an inductor (IND) counts as wide.
space = 5.0
wide = 5.0
parallel_run = 50.0
topmetal2 = (134, 0)
inductor = (27, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", help="top cell, the only top cell if not given")
parser.add_argument("--list", type=int, default=20, help="violations to print")
args = parser.parse_args()
start = time.time()


def fail(message):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(1)


# Only the two layers are read, so the full top loads in seconds.
options = db.LoadLayoutOptions()
layers = db.LayerMap()
for number, (layer, datatype) in enumerate((topmetal2, inductor)):
    layers.map(db.LayerInfo(layer, datatype), number)
options.layer_map = layers
options.create_other_layers = False
layout = db.Layout()
try:
    layout.read(args.gds, options)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
if args.cell:
    top = layout.cell(args.cell)
    if top is None:
        fail(f"no cell {args.cell}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells, name one with --cell")
    top = tops[0]
dbu = layout.dbu


def region(info):
    index = layout.find_layer(*info)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index)).merged()


metal = region(topmetal2)
if metal.is_empty():
    fail(f"no TopMetal2 in {top.name}")
inductors = region(inductor)
half = int(round(wide / 2 / dbu))
wide_lines = (metal - inductors).sized(-half).sized(half)
pairs = metal.separation_check(wide_lines, int(round(space / dbu)), min_projection=int(round(parallel_run / dbu)) + 1)

violations = []
for pair in pairs.each():
    first, second = pair.first, pair.second
    along = min(first.length(), second.length()) * dbu
    violations.append((pair.bbox().to_dtype(dbu), pair.distance() * dbu, along))
violations.sort(key=lambda item: (item[0].left, item[0].bottom))
print(f"{top.name}: {metal.count()} TopMetal2 polygons, {wide_lines.count()} wide parts, "
      f"violations {len(violations)} (under {space} um beside lines over {wide} um for over {parallel_run} um), "
      f"{time.time() - start:.1f} s")
for box, distance, along in violations[:args.list]:
    print(f"  {box}  space {distance:.3f} um, run {along:.2f} um")
if violations:
    fail(f"violations {len(violations)}")
print("TM2 SPACING PASS")

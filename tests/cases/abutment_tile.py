#!/usr/bin/env python3
# Writes a small block of the kit's fill cells for scripts/check_abutment.py
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--row-end-margin", type=float, required=True, help="um from the west and east edges to the rows")
parser.add_argument("--width", type=float, default=60.0)
parser.add_argument("--rows", type=int, default=20)
args = parser.parse_args()

site = 0.48
row_height = 3.78
margin_y = 3.78
fills = [("sg13g2_fill_8", 8), ("sg13g2_fill_4", 4), ("sg13g2_fill_2", 2), ("sg13g2_fill_1", 1)]

layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
block = layout.create_cell("abutment_tile")
height = args.rows * row_height + 2 * margin_y
block.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, args.width, height))

# Rows as the floorplan makes them, every other one flipped
sites = round((args.width - 2 * args.row_end_margin) / site)
for row in range(args.rows):
    y = margin_y + row * row_height
    flip = row % 2 == 1
    left = sites
    x = args.row_end_margin
    for name, size in fills:
        cell = layout.cell(name)
        while left >= size:
            trans = db.DTrans(db.DTrans.M0, x, y + row_height) if flip else db.DTrans(x, y)
            block.insert(db.DCellInstArray(cell.cell_index(), trans))
            x += size * site
            left -= size

options = db.SaveLayoutOptions()
options.add_cell(block.cell_index())
layout.write(args.out, options)
print(f"{args.out}: {args.width} x {height:.2f} um, rows {args.row_end_margin} um from the side edges")

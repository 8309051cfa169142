#!/usr/bin/env python3
# Abutment check of a block: two copies side by side, the kit's DRC deck on the seam
import argparse
import collections
import json
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
deck = os.path.join(kit, "ihp-sg13g2.drc")
rule_values = os.path.join(kit, "rule_decks", "sg13g2_tech_default.json")
nwell = (31, 0)
boundary = (189, 4)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--cell", help="block cell, the only top cell if not given")
parser.add_argument("--out", required=True, help="folder for the seam layout and the deck's report")
parser.add_argument("--window", type=float, default=50.0, help="um of each copy in the seam layout")
parser.add_argument("--band", type=float, default=10.0, help="um either side of the seam where a marker counts")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def fail(message):
    print(f"ABUTMENT FAIL: {message}")
    sys.exit(1)


for path in (args.gds, deck, rule_values):
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(args.out, exist_ok=True)
with open(rule_values) as handle:
    well_space = json.load(handle)["drc_rules"]["NW_b1"]

# Block and its outline
layout = db.Layout()
layout.read(args.gds)
if args.cell:
    block = layout.cell(args.cell)
    if block is None:
        fail(f"no cell {args.cell} in {args.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --cell")
    block = tops[0]
outline_layer = layout.find_layer(*boundary)
outline = db.Region() if outline_layer is None else db.Region(block.shapes(outline_layer))
if outline.count() != 1 or not outline.is_box():
    fail(f"{block.name} has {outline.count()} boundary shapes on {boundary[0]}/{boundary[1]}, one box expected")
outline = outline.bbox()
width = outline.width()
dbu = layout.dbu
seam = outline.right
print(f"block {block.name}: outline {outline.to_dtype(dbu)}, copies {width * dbu:.3f} um apart")

# Wells of both copies, the neighbour's taken as another net
well_layer = layout.find_layer(*nwell)
if well_layer is None:
    fail(f"{block.name} has no NWell")
wells = db.Region(block.begin_shapes_rec(well_layer)).merged()
west_gap = (wells.bbox().left - outline.left) * dbu
east_gap = (outline.right - wells.bbox().right) * dbu
print(f"NWell to the west edge {west_gap:.3f} um, to the east edge {east_gap:.3f} um, seam strip {west_gap + east_gap:.3f} um")
strips = wells.separation_check(wells.moved(width, 0), int(round(well_space / dbu)))
well_markers = [pair.bbox().to_dtype(dbu) for pair in strips.each()]
print(f"NW.b1 with the neighbour's wells on another net ({well_space} um): {len(well_markers)} markers")
for box in well_markers[:5]:
    print(f"  {box}")

# Seam layout for the deck
pair = layout.create_cell(f"{block.name}_seam")
pair.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
pair.insert(db.CellInstArray(block.cell_index(), db.Trans(width, 0)))
reach = int(args.window / dbu)
window = db.Box(seam - reach, outline.bottom, seam + reach, outline.top)
clip = layout.cell(layout.clip(pair.cell_index(), window))
clip.flatten(-1, True)
clip.name = f"{block.name}_abutted"
seam_gds = os.path.abspath(os.path.join(args.out, f"{clip.name}.gds"))
options = db.SaveLayoutOptions()
options.add_cell(clip.cell_index())
layout.write(seam_gds, options)

# Kit's deck, unmodified
report = os.path.abspath(os.path.join(args.out, f"{clip.name}.lyrdb"))
log = os.path.abspath(os.path.join(args.out, f"{clip.name}.log"))
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={seam_gds}", "-rd", f"topcell={clip.name}",
           "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
start = time.time()
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"deck did not finish: {error}")
print(f"deck on {window.to_dtype(dbu)}: {time.time() - start:.0f} s, exit {run.returncode}")
output = run.stdout + run.stderr
if run.returncode != 0 or "completed in" not in output or "Executing rule NW.b1" not in output:
    print(output[-2000:])
    fail("deck did not run to its end with NW.b1")
if not os.path.isfile(report):
    fail(f"deck wrote no report {report}")

# Markers at the seam
database = rdb.ReportDatabase("")
database.load(report)
band = db.DBox(seam * dbu - args.band, -1e9, seam * dbu + args.band, 1e9)
at_seam = collections.Counter()
elsewhere = 0
examples = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        if value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        elif value.is_box():
            box = value.box()
        else:
            fail(f"unread marker of {rule}: {value}")
        if box.overlaps(band) or box.touches(band):
            at_seam[rule] += 1
            examples.setdefault(rule, box)
        else:
            elsewhere += 1
print(f"deck markers within {args.band} um of the seam: {sum(at_seam.values())}; away from it (window edges, block inside): {elsewhere}")
for rule, count in sorted(at_seam.items()):
    print(f"  {rule}: {count}, e.g. {examples[rule]}")

if at_seam or well_markers:
    fail(f"{sum(at_seam.values())} deck markers at the seam, {len(well_markers)} NWell strips under {well_space} um")
print("ABUTMENT PASS")

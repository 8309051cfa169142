#!/usr/bin/env python3
"""Sign-off's DRC markers, checked again on the project's own merged GDS.

Each marker of the given KLayout report databases gets a window of
--margin um around it. The windows are cut from the project's GDS with its
whole hierarchy (tile, vias and cells), flattened into one layout, and the
kit's maximal deck (the one that holds the extra rules) runs on it
unmodified. A marker stands when the deck reports the same rule at a shape
that overlaps the marker's own box; it is cleared when the deck runs to its
end and reports nothing of that rule there. Markers that the deck reports
elsewhere in a window (cut edges, density on a small window) are counted
and left out. Exit 1 on any marker that stands, on a report or GDS that
cannot be read, on a marker value that cannot be parsed, and on a deck that
does not run to its end.

--without-cells drops the instances of the cells that match a glob from
the windows. It exists for the damaged-input case: without the via cells,
the marker shapes stand alone again.
"""
import argparse
import collections
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
deck = os.path.join(kit, "rule_decks", "sg13g2_maximal.drc")

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the project's merged GDS")
parser.add_argument("reports", nargs="+", help="sign-off's .lyrdb files; empty ones are read and add nothing")
parser.add_argument("--out", required=True, help="folder for the windows' layout and the deck's report")
parser.add_argument("--margin", type=float, default=5.0, help="um around each marker")
parser.add_argument("--without-cells", help="glob of cells left out of the windows (damaged-input case)")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()


def fail(message):
    print(f"DRC MARKERS FAIL: {message}")
    sys.exit(1)


def marker_box(value, rule):
    """Bounding box of one marker value in um."""
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    fail(f"unread marker value of {rule}: {value}")


def read_markers(path):
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except RuntimeError as error:
        fail(f"unreadable report {path}: {error}")
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [marker_box(value, rule) for value in item.each_value()]
        if not boxes:
            fail(f"marker of {rule} in {path} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        markers.append((rule.strip("'"), box))
    return markers


for path in (args.gds, deck):
    if not os.path.isfile(path):
        fail(f"missing {path}")
markers = []
for path in args.reports:
    found = read_markers(path)
    print(f"{path}: {len(found)} markers")
    markers += found
if not markers:
    print("DRC MARKERS PASS: the reports hold no marker")
    sys.exit(0)
os.makedirs(args.out, exist_ok=True)

# Windows cut from the whole hierarchy, flattened into one cell
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.gds}")
top = tops[0]
dbu = layout.dbu
windows = db.Region()
for rule, box in markers:
    windows.insert(box.enlarged(args.margin, args.margin).to_itype(dbu))
windows.merge()
checked = db.Layout()
checked.dbu = dbu
cell = checked.create_cell("drc_marker_windows")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = db.RecursiveShapeIterator(layout, top, index, windows, False)
    if args.without_cells:
        shapes.unselect_cells(args.without_cells)
    region = db.Region(shapes) & windows
    if not region.is_empty():
        cell.shapes(checked.layer(info)).insert(region)
window_gds = os.path.abspath(os.path.join(args.out, "windows.gds"))
checked.write(window_gds)
print(f"{len(markers)} markers in {windows.count()} windows of {args.margin} um margin from {args.gds}"
      + (f", without cells {args.without_cells}" if args.without_cells else ""))

# The kit's maximal deck, unmodified
report = os.path.abspath(os.path.join(args.out, "windows.lyrdb"))
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", deck, "-rd", f"input={window_gds}", "-rd", f"topcell={cell.name}",
           "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=flat",
           "-rd", "no_recommended=false"]
start = time.time()
try:
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"deck did not finish: {error}")
output = run.stdout + run.stderr
with open(os.path.join(args.out, "deck.log"), "w") as handle:
    handle.write(output)
print(f"deck: {time.time() - start:.0f} s, exit {run.returncode}")
if run.returncode != 0 or "completed in" not in output:
    print(output[-2000:])
    fail("deck did not run to its end")
rules = sorted({rule for rule, box in markers})
for rule in rules:
    if f"Rule {rule}:" not in output:
        fail(f"deck did not run rule {rule}")
if not os.path.isfile(report):
    fail(f"deck wrote no report {report}")

# Each sign-off marker against the deck's markers of its rule
found = collections.defaultdict(list)
for rule, box in read_markers(report):
    found[rule].append(box)
standing = []
for rule, box in markers:
    if any(other.overlaps(box) or other.touches(box) for other in found.get(rule, [])):
        standing.append((rule, box))
others = sum(len(boxes) for boxes in found.values()) - sum(
    1 for rule, boxes in found.items() for other in boxes
    if any(rule == marker_rule and (other.overlaps(box) or other.touches(box)) for marker_rule, box in markers))
counts = collections.Counter(rule for rule, box in markers)
stand_counts = collections.Counter(rule for rule, box in standing)
for rule in rules:
    print(f"  {rule}: {counts[rule]} markers, {stand_counts[rule]} stand")
print(f"deck markers elsewhere in the windows, not counted: {others}")
for rule, box in standing[:10]:
    print(f"  stands: {rule} at {box}")
if standing:
    fail(f"{len(standing)} of {len(markers)} markers stand on {args.gds}")
print(f"DRC MARKERS PASS: none of {len(markers)} markers stands on {args.gds}")

# GDS merge of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with absolute LEF paths, so that no via is lost
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds_merge: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# Empty every placed cell, so that the GDS files fill it
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True
    placed.add(cell.name)
print(f"gds_merge: {len(placed)} cells to fill")

# Fill them from the cell libraries and blocks, first file first
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in args.gds:
    print(f"gds_merge: reading {gds}")
    layout.read(gds, gds_options)

# Every cell must have a layout, but those allowed empty
allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
for cell in layout.each_cell():
    if cell.name in placed and cell.is_ghost_cell():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout, allowed")
            cell.ghost_cell = False
            continue
        missing.append(cell.name)
if missing:
    sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Keep the top cell and what it uses, and write
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"gds_merge: wrote {args.out}")

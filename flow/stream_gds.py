#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of the cells, SRAMs and partitions merged in."""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# DEF wiring, with the kit's cells and the blocks as empty cells named after their LEF macros
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell, SRAM and partition layouts fill those cells. A partition's GDS holds the kit's cells again,
# so each file overwrites rather than adds to a cell of the same name.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

# Every placed cell must carry a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
if empty:
    print(f"GDS: {len(empty)} placed cells have no layout: {' '.join(empty[:10])}")
    sys.exit(1)

# Only the design's own tree goes into the file
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(args.out)
print(f"GDS: {top.name} written to {args.out}, {layout.cells()} cells")

import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# READER
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's folder, and so would
# relative paths given here, so every path is made absolute, or the routed vias and the tile
# would be lost with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
lefdef.macro_resolution_mode = 0

# LAYOUT
# Cells and the tile take their layout from the GDS files and stay instances of it.
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# EMPTY CELLS
# A leaf cell without shapes has no layout in the GDS files, which the layout check would miss.
# Only the cells that --allow-empty names may stay so, such as the delay-line macro, whose kit
# ships no layout and which sign-off takes as a black box.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = []
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_leaf() and cell.bbox().empty():
        if allowed is not None and allowed.fullmatch(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(missing))}")

layout.write(arguments.out)
print(f"gds: {arguments.out}, {len(list(top.each_child_cell()))} cells under {arguments.top}, "
      f"left empty: {', '.join(sorted(empty)) or 'none'}")

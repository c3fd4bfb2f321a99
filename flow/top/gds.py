import argparse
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
# The platform's .lyt gives the layer map. Its LEF paths count from the DEF's folder, so the
# absolute ones replace them, or the routed vias would be lost with only a warning.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = arguments.gds
lefdef.macro_resolution_mode = 0

# LAYOUT
# Cells and the tile take their layout from the GDS files and stay instances of it.
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# MACROS WITHOUT LAYOUT
# The kit ships no layout of the delay-line macro, so the reader draws its LEF pins and
# obstructions instead. Those shapes are taken out and the cell stays empty, as sign-off's
# black box, so that no obstruction reads as metal.
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
emptied = []
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if allowed is not None and allowed.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    elif cell.is_leaf() and cell.bbox().empty():
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(missing))}")

layout.write(arguments.out)
print(f"gds: {arguments.out}, {len(list(top.each_child_cell()))} cells under {arguments.top}, "
      f"left empty: {', '.join(sorted(emptied)) or 'none'}")

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--top", required=True)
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
# Cells with a FOREIGN entry take their layout from the kit's GDS and stay instances of it.
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    raise SystemExit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# EMPTY CELLS
# A leaf cell without shapes has no layout in the kit's GDS, which the layout check would miss.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_leaf() and cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(empty))}")

layout.write(arguments.out)
print(f"gds: {arguments.out}, {len(list(top.each_child_cell()))} cells under {arguments.top}")

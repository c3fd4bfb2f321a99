import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# BLOCK SIZES
sizes = {}
for path in arguments.lef:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# OUTLINES
# The die and every block come from the DEF's own lines, so the map needs no LEF of the cells.
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
blocks = []
for master, x, y, orientation in re.findall(r"- \S+ (\S+) [^;\n]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((float(x) / units, float(y) / units, width, height))

# CONGESTION
# Each gcell over the adjusted capacity goes to a layer by how far its usage exceeds it.
levels = [(1.00, 0xf2d43a), (1.15, 0xf28c28), (1.30, 0xd7191c)]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
block_layer = layout.layer(2, 0)
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]
top.shapes(outline).insert(db.DBox(*die))
for x, y, width, height in blocks:
    top.shapes(block_layer).insert(db.DBox(x, y, x + width, y + height))
report = open(arguments.report).read()
counts = [0] * len(levels)
for capacity, usage, x0, y0, x1, y1 in re.findall(
        r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report, re.S):
    ratio = int(usage) / max(int(capacity), 1)
    index = max(index for index, (least, _) in enumerate(levels) if ratio >= least or index == 0)
    counts[index] += 1
    top.shapes(level_layers[index]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
properties = [(outline, 0x000000, 0xffffff, 0), (block_layer, 0x808080, 0xd9d9d9, 0)]
properties += [(layer, color, color, 0) for layer, (_, color) in zip(level_layers, levels)]
for layer, frame, fill, pattern in properties:
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.out, arguments.width, height)
print(f"congestion: {arguments.out}, gcells at 100, 115 and 130% of the adjusted capacity and over: "
      f"{', '.join(str(count) for count in counts)}")

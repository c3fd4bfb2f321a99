import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELLS OF THE CHANGE
# The patch's cells and the new flops, by their places in the DEF.
added = set()
for line in open(args.patch):
    words = line.split()
    if words and words[0] == "added":
        added.add(words[2])
units = 1000
places = []
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    plain = name.replace("\\", "")
    if plain.startswith("eco_cell") or plain in added:
        places.append((int(x) / units, int(y) / units))

# PICTURE
# The layout without its wires, with each cell of the change marked by a square.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
marker = layout.layer(999, 0)
for x, y in places:
    top.shapes(marker).insert(db.DBox(x - 0.6, y - 0.6, x + 1.6, y + 1.6))
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is None:
        continue
    if info.layer == 999:
        layer.fill_color = 0xd01010
        layer.frame_color = 0xd01010
        layer.dither_pattern = 0
    elif info.layer in (1, 2, 7, 100, 235):
        layer.visible = True
        layer.dither_pattern = 1
        layer.frame_color = 0x808080
    else:
        layer.visible = False
view.zoom_fit()
view.save_image(args.out, 1200, 600)
print(f"picture: {len(places)} cells of the change marked")

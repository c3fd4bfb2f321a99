import argparse
import re
import sys

import klayout.db as db


def fail(name, message):
    print(f"FAIL {name}: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    name = f"views {args.top} gds"

    # OUTLINE FROM THE ABSTRACT
    with open(args.lef) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}", text, re.M | re.S)
    if not macro:
        fail(name, f"{args.lef} has no macro {args.top}")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(1))
    if not size:
        fail(name, f"macro {args.top} has no size")
    width, height = float(size.group(1)), float(size.group(2))

    # TOP CELL
    # The GDS must hold exactly one top cell, named after the level, whose extent is the abstract's
    # outline.
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(name, f"cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(name, f"top cells {tops}, expected only {args.top}")
    box = layout.cell(args.top).bbox()
    if box.empty():
        fail(name, f"{args.top} is empty")
    outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    if box != outline:
        beyond = {
            "west": outline.left - box.left,
            "east": box.right - outline.right,
            "south": outline.bottom - box.bottom,
            "north": box.top - outline.top,
        }
        edges = ", ".join(f"{edge} {distance * layout.dbu * 1000:.0f} nm" for edge, distance in beyond.items() if distance)
        fail(name, f"{args.top} spans {box.to_dtype(layout.dbu)} um, not the abstract's outline ({edges})")

    cells = layout.cells()
    print(f"PASS {name}: top cell {args.top}, {width} x {height} um as in the abstract, {cells} cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

MAX_SHARE = 25.0                        # percent of standard cells
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read_text(path), re.M | re.S):
            found = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            classes[name] = found.group(1) if found else ""
    return classes


def def_components(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        fail(f"{path} has no DESIGN or COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return design.group(1), masters


parser = argparse.ArgumentParser(description="Share of SLVT cells in each level and in the whole design.")
parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' classes (repeat)")
parser.add_argument("defs", nargs="+", help="one placed or routed DEF for each level")
arguments = parser.parse_args()

classes = lef_classes(arguments.lef)
levels = {}
for path in arguments.defs:
    design, masters = def_components(path)
    levels[design] = masters

# COUNTS
# Masters that are other levels are counted by their instances. Fill, decap, taps and macros are
# not standard cells of the logic and are left out.
counts = {}
children = {}
for design, masters in levels.items():
    cells = slvt = 0
    for master in masters:
        if master in levels:
            children.setdefault(design, []).append(master)
        elif master not in classes:
            fail(f"{design}: master {master} is in no LEF given")
        elif classes[master] in LOGIC_CLASSES:
            cells += 1
            slvt += master.endswith("_SL")
    counts[design] = (cells, slvt)


def whole(design):
    cells, slvt = counts[design]
    for child in children.get(design, []):
        child_cells, child_slvt = whole(child)
        cells += child_cells
        slvt += child_slvt
    return cells, slvt


rows = [(design, *counts[design]) for design in levels]
tops = [design for design in levels if not any(design in kids for kids in children.values())]
if len(levels) > 1:
    if len(tops) != 1:
        fail(f"the levels {', '.join(levels)} do not form one design")
    rows.append((f"{tops[0]} (whole)", *whole(tops[0])))

# VERDICT
print(f"{'level':<20} {'cells':>8} {'SLVT':>8} {'share':>7}")
over = []
for name, cells, slvt in rows:
    if cells == 0:
        fail(f"{name} has no standard cells")
    share = 100.0 * slvt / cells
    print(f"{name:<20} {cells:>8} {slvt:>8} {share:>6.1f}%")
    if share > MAX_SHARE:
        over.append(f"{name} {share:.1f}%")
name, cells, slvt = rows[-1]
figures = f"{name} {100.0 * slvt / cells:.1f}% SLVT of {cells} cells, at most {MAX_SHARE:.0f}%"
if over:
    fail(f"{', '.join(over)} over {MAX_SHARE:.0f}%; {figures}")
print(f"PASS slvt: {figures}")

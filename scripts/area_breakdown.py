#!/usr/bin/env python3
"""Break a layout's cell area into what synthesis gave and what each later step added.

Usage: area_breakdown.py NETLIST DEF LEF... [--core-area UM2] [--out FILE]

NETLIST is the synthesized netlist, DEF the layout (any stage), LEF the cell libraries. Cells are
matched by instance name. A cell of the netlist that the layout keeps counts at its synthesized
area under "synthesis", and its growth under "resizing" (a flop's swap to its scan twin under
"scan swap"). A cell that the layout adds is classed by the prefix that the layout's steps give
their cells: clock tree, hold buffers, port buffers, design and timing repair, taps, ties. Fill and
decap cells are left out, as the utilization check leaves them out. The script fails on a cell
whose master no LEF gives, and on an added cell that no class takes.
"""
import argparse
import re
import sys

ADDED_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv|cts|delaybuf)", re.I)),
    ("hold buffers", re.compile(r"^hold\d", re.I)),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|gate_clone|clone)\d*", re.I)),
    ("design repair", re.compile(r"^(max_cap|max_length|wire|fanout|load_slew|repair)\d*", re.I)),
    ("taps", re.compile(r"^(TAP_|PHY_EDGE_ROW|tap)")),
    ("ties", re.compile(r"^(tie|TIE)")),
    ("scan buffers", re.compile(r"^scan")),
]
FILL = re.compile(r"^(FILLER|DECAP|fill)", re.I)


def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def netlist_cells(path):
    cells = {}
    text = open(path).read()
    for master, name in re.findall(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        cells[name.lstrip("\\")] = master
    return cells


def def_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    cells[words[1].replace("\\", "")] = words[2]
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--core-area", type=float)
    parser.add_argument("--out")
    args = parser.parse_args()

    areas = lef_areas(args.lefs)
    synthesized = netlist_cells(args.netlist)
    laid = def_cells(args.def_file)
    if not synthesized or not laid:
        sys.exit("FAIL area breakdown: no cells read from the netlist or the DEF")

    def area(master):
        if master not in areas:
            sys.exit(f"FAIL area breakdown: no LEF gives {master}")
        return areas[master]

    totals = {}
    counts = {}

    def add(kind, value, count=1):
        totals[kind] = totals.get(kind, 0.0) + value
        counts[kind] = counts.get(kind, 0) + count

    unknown = []
    synth_total = sum(area(m) for m in synthesized.values())
    removed = 0.0
    for name, master in laid.items():
        if FILL.match(master) or FILL.match(name):
            continue
        if name in synthesized:
            before = area(synthesized[name])
            after = area(master)
            add("synthesis", before)
            if master.startswith("SDF") and not synthesized[name].startswith("SDF"):
                add("scan swap", after - before)
            elif after != before:
                add("resizing", after - before)
            continue
        for kind, pattern in ADDED_CLASSES:
            if pattern.match(name):
                add(kind, area(master))
                break
        else:
            unknown.append((name, master))
    for name, master in synthesized.items():
        if name not in laid:
            removed += area(master)
    if removed:
        add("removed by the layout", -removed, sum(1 for n in synthesized if n not in laid))
    if unknown:
        for name, master in unknown[:20]:
            print(f"unclassed {name} {master}", file=sys.stderr)
        sys.exit(f"FAIL area breakdown: {len(unknown)} added cells fit no class")

    total = sum(v for k, v in totals.items() if k != "removed by the layout")
    lines = [f"synthesized netlist: {len(synthesized)} cells, {synth_total:.1f} um2",
             f"{'class':<24}{'cells':>8}{'um2':>10}{'share':>8}" + ("{:>10}".format("of core") if args.core_area else "")]
    order = ["synthesis", "scan swap", "resizing", "clock tree", "hold buffers", "port buffers",
             "timing repair", "design repair", "taps", "ties", "scan buffers", "removed by the layout"]
    for kind in order:
        if kind not in totals:
            continue
        row = f"{kind:<24}{counts[kind]:>8}{totals[kind]:>10.1f}{100 * totals[kind] / total:>7.1f}%"
        if args.core_area:
            row += f"{100 * totals[kind] / args.core_area:>9.2f}%"
        lines.append(row)
    row = f"{'layout total':<24}{'':>8}{total:>10.1f}{'':>8}"
    if args.core_area:
        row += f"{100 * total / args.core_area:>9.2f}%"
    lines.append(row)
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()

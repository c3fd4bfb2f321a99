#!/usr/bin/env python3
"""Split the synthesized tile's cell area by unit and by kind of cell.

Usage: area_by_unit.py NETLIST LEF... [--lanes N] [--core-area UM2] [--out FILE]

Registers and clock gates keep their RTL names, so each one is given the unit that its name
belongs to. A logic cell goes to the units of the registers, clock gates and ports that it feeds,
shared equally where it feeds more than one. Each flop also carries the area that its later swap
to the scan flop of the same drive adds. The script fails on a register or clock gate that no unit
takes, and on a cell whose master no LEF gives.
"""
import argparse
import re
import sys
from collections import defaultdict

from area_breakdown import lef_areas

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}

# Unit of a register or clock gate, by its name in the netlist
UNITS = [
    ("lane phase", r"\.u_lane_phase\."),
    ("sine and cosine tables", r"\.u_(first|second)_sincos\."),
    ("rotator products", r"\.u_(first|second)_rotator\.(?!out_)"),
    ("rotator rounding and saturation", r"\.u_(first|second)_rotator\.out_"),
    ("slicer and detector products", r"\.u_phase_detector\.(?!error)"),
    ("lane error", r"\.u_phase_detector\.error"),
    ("lane clock gates", r"\.u_lane\.u_\w+_gate\."),
    ("lane valid flags", r"^g_lane\[\d+\]\.u_lane\.\w+_valid"),
    ("tile sum", r"^u_tile_sum\."),
    ("output registers", r"^(out_data|out_valid|err_sum|err_valid)\b"),
    ("input registers", r"^(symbol_|delayed_|first_|second_)"),
    ("reset stage", r"^reset\b"),
]
LANE_UNITS = {"lane phase", "sine and cosine tables", "rotator products",
              "rotator rounding and saturation", "slicer and detector products", "lane error",
              "lane clock gates", "lane valid flags"}

# Logic of each unit by the function that it builds; flops and clock gates are counted apart
FUNCTIONS = [
    ("multipliers", ["rotator products", "slicer and detector products"]),
    ("adders, rounding and saturation", ["lane phase", "rotator rounding and saturation", "lane error",
                                         "tile sum"]),
    ("tables and their quadrant muxes", ["sine and cosine tables"]),
    ("valid, reset and output gating", ["lane valid flags", "output registers", "input registers",
                                        "reset stage", "output ports", "lane clock gates"]),
]

KINDS = [
    ("full and half adders", r"^(FA|HA|MAJ)"),
    ("exclusive or", r"^(XOR|XNOR)"),
    ("AND-OR and OR-AND", r"^(AO|OA|AOI|OAI)\d"),
    ("simple gates", r"^(AND|OR|NAND|NOR)\d"),
    ("inverters and buffers", r"^(INV|BUF)"),
    ("ties", r"^TIE"),
]


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S)
    if not body:
        sys.exit("FAIL area by unit: no module in the netlist")
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", body.group(1), re.M))
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body.group(1)):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        connections = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)
        cells.append((master, name.lstrip("\\"), connections))
    return cells, outputs


def unit_of(name):
    base = re.sub(r"\$_\w+$", "", name)
    for unit, pattern in UNITS:
        if re.search(pattern, base):
            return unit
    return None


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--lanes", type=int, default=9)
    parser.add_argument("--core-area", type=float)
    parser.add_argument("--out")
    args = parser.parse_args()

    areas = lef_areas(args.lefs)
    cells, outputs = read_netlist(args.netlist)
    if not cells:
        sys.exit("FAIL area by unit: no cells read from the netlist")

    def area(master):
        if master not in areas:
            sys.exit(f"FAIL area by unit: no LEF gives {master}")
        return areas[master]

    def scan_twin(master):
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        if twin not in areas:
            sys.exit(f"FAIL area by unit: no scan twin {twin} of {master}")
        return twin

    # Nets to the cells that read them
    readers = defaultdict(list)
    drives = {}
    for index, (master, name, connections) in enumerate(cells):
        drives[index] = [net for pin, net in connections if pin in OUTPUT_PINS]
        for pin, net in connections:
            if pin not in OUTPUT_PINS:
                readers[net].append(index)

    # Endpoints: registers and clock gates by name, output ports by their own name
    endpoint_unit = {}
    unnamed = []
    for index, (master, name, _) in enumerate(cells):
        if master.startswith(("DFF", "SDF", "ICG")):
            unit = unit_of(name)
            if unit is None:
                unnamed.append(name)
            endpoint_unit[index] = unit
    if unnamed:
        sys.exit(f"FAIL area by unit: {len(unnamed)} registers fit no unit, such as {unnamed[0]}")

    sys.setrecursionlimit(100000)
    memo = {}

    def reached(index):
        if index in endpoint_unit:
            return frozenset([endpoint_unit[index]])
        if index in memo:
            return memo[index]
        memo[index] = frozenset()
        units = set()
        for net in drives[index]:
            if net in outputs or re.sub(r"\[\d+\]$", "", net) in outputs:
                units.add("output ports")
            for reader in readers.get(net, []):
                units |= reached(reader)
        memo[index] = frozenset(units)
        return memo[index]

    unit_area = defaultdict(lambda: defaultdict(float))
    unit_flops = defaultdict(int)
    kind_area = defaultdict(float)
    shared = 0.0
    unplaced = 0.0
    for index, (master, name, _) in enumerate(cells):
        value = area(master)
        if master.startswith(("DFF", "SDF")):
            unit = endpoint_unit[index]
            unit_flops[unit] += 1
            unit_area[unit]["flops"] += value
            unit_area[unit]["scan swap"] += area(scan_twin(master)) - value
            kind_area["flops"] += value
            kind_area["scan swap"] += area(scan_twin(master)) - value
            continue
        if master.startswith("ICG"):
            unit_area[endpoint_unit[index]]["clock gates"] += value
            kind_area["clock gates"] += value
            continue
        kind = kind_of(master)
        if kind is None:
            sys.exit(f"FAIL area by unit: no kind takes {master}")
        kind_area[kind] += value
        units = {"output ports" if u is None else u for u in reached(index)}
        if not units:
            unplaced += value
            units = {"feeds no register"}
        if len(units) > 1:
            shared += value
        for unit in units:
            unit_area[unit][kind] += value / len(units)

    total = sum(kind_area.values())
    columns = ["flops", "scan swap", "full and half adders", "AND-OR and OR-AND", "exclusive or",
               "simple gates", "inverters and buffers"]
    heads = ["flops", "um2", "swap", "adders", "AO/OA", "xor", "simple", "inv", "other", "total", "lane"]
    if args.core_area:
        heads.append("core")
    lines = [f"synthesized netlist: {len(cells)} cells, {total:.1f} um2 with the scan swap; "
             f"logic feeding several units {shared:.1f} um2, shared equally",
             "", "By unit (um2; 'lane' is per lane, 'core' is percent of the tile's core)",
             f"{'unit':<34}" + "".join(f"{h:>8}" for h in heads)]
    order = [u for u, _ in UNITS] + ["output ports", "feeds no register"]
    for unit in order:
        if unit not in unit_area:
            continue
        parts = unit_area[unit]
        row_total = sum(parts.values())
        other = row_total - sum(parts.get(c, 0.0) for c in columns)
        row = f"{unit:<34}{unit_flops.get(unit, 0):>8}"
        row += "".join(f"{parts.get(c, 0.0):>8.1f}" for c in columns)
        row += f"{other:>8.1f}{row_total:>8.1f}"
        row += f"{row_total / args.lanes:>8.1f}" if unit in LANE_UNITS else f"{'':>8}"
        if args.core_area:
            row += f"{100 * row_total / args.core_area:>7.2f}%"
        lines.append(row)
    row = f"{'total':<34}{sum(unit_flops.values()):>8}{'':>56}{'':>8}{total:>8.1f}{'':>8}"
    if args.core_area:
        row += f"{100 * total / args.core_area:>7.2f}%"
    lines.append(row)
    lines += ["", "By function", f"{'function':<34}{'um2':>8}{'share':>8}"]
    flop_area = kind_area["flops"] + kind_area["scan swap"]
    lines.append(f"{'flops with their scan swap':<34}{flop_area:>8.1f}{100 * flop_area / total:>7.1f}%")
    lines.append(f"{'clock gates':<34}{kind_area['clock gates']:>8.1f}{100 * kind_area['clock gates'] / total:>7.1f}%")
    counted = flop_area + kind_area["clock gates"]
    for function, units in FUNCTIONS:
        logic = sum(value for unit in units for part, value in unit_area.get(unit, {}).items()
                    if part not in ("flops", "scan swap", "clock gates"))
        counted += logic
        lines.append(f"{function:<34}{logic:>8.1f}{100 * logic / total:>7.1f}%")
    if abs(counted - total) > 0.05:
        sys.exit(f"FAIL area by unit: functions count {counted:.1f} of {total:.1f} um2")
    lines += ["", "By kind of cell", f"{'kind':<34}{'um2':>8}{'share':>8}"]
    for kind in ["flops", "scan swap", "clock gates"] + [k for k, _ in KINDS]:
        if kind in kind_area:
            lines.append(f"{kind:<34}{kind_area[kind]:>8.1f}{100 * kind_area[kind] / total:>7.1f}%")
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()

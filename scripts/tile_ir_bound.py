#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

NETS = ("VDD", "VSS")
STRAP_LAYER = "M5"
RAIL_LAYER = "M2"
STACK_CUTS = ("V2", "V3", "V4")


def fail(message):
    print(f"FAIL tile IR: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(1)


def nearest(positions, value):
    index = bisect.bisect_left(positions, value)
    return min((i for i in (index - 1, index) if 0 <= i < len(positions)), key=lambda i: abs(positions[i] - value))


# RESISTANCES
# setRC.tcl is in the kit's Liberty units (kOhm per um of a minimum-width wire, kOhm per cut), so
# the sheet resistance is its figure times the layer's minimum width from the technology LEF.
def platform_resistances(platform):
    rc = read_text(os.path.join(platform, "setRC.tcl"))
    technology = sorted(glob.glob(os.path.join(platform, "lef", "*tech*.lef")))
    if not technology:
        fail(f"no technology LEF in {platform}/lef")
    lef = read_text(technology[0])

    sheet = {}
    for layer in (STRAP_LAYER, RAIL_LAYER):
        per_um = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", rc)
        width = re.search(rf"^LAYER\s+{layer}\s*$.*?^\s*WIDTH\s+(\S+)\s*;", lef, re.M | re.S)
        if not per_um or not width:
            fail(f"no resistance or minimum width for {layer} in {platform}")
        sheet[layer] = float(per_um.group(1)) * 1000 * float(width.group(1))

    cut = {}
    for layer in STACK_CUTS:
        found = re.search(rf"set_layer_rc\s+-via\s+{layer}\s+-resistance\s+(\S+)", rc)
        if not found:
            fail(f"no resistance for {layer} in {platform}/setRC.tcl")
        cut[layer] = float(found.group(1)) * 1000
    return sheet, cut


def cell_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              read_text(path), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


# LAYOUT
def via_cuts(text, path):
    cuts = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS", path), re.M | re.S):
        layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        if layers:
            grid = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
            cuts[name] = (layers.group(1), int(grid.group(1)) * int(grid.group(2)) if grid else 1)
        else:
            rects = re.findall(r"RECT\s+(V\d)\s", body)
            if rects:
                cuts[name] = (rects[0], len(rects))
    return cuts


def read_layout(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} has no UNITS")
    units = int(units.group(1))
    cuts = via_cuts(text, path)

    placements = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    for name, cell, x, y, _ in re.findall(pattern, section(text, "COMPONENTS", path), re.M):
        placements[name.replace("\\", "")] = (cell, int(x) / units, int(y) / units)

    special = section(text, "SPECIALNETS", path)
    straps, rails, vias = {}, {}, {}
    for net in NETS:
        body = re.search(rf"^\s*-\s+{net}\b(.*?);", special, re.M | re.S)
        if not body:
            fail(f"{path} has no special net {net}")
        body = body.group(1)

        straps[net] = []
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{STRAP_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                body):
            x1 = x0 if x1 == "*" else x1
            if x0 == x1:
                low, high = sorted((int(y0), int(y1 if y1 != "*" else y0)))
                straps[net].append((int(x0) / units, int(width) / units, low / units, high / units))
        straps[net].sort()

        rails[net] = []
        for width, x0, y0, x1, _ in re.findall(
                rf"(?:ROUTED|NEW)\s+{RAIL_LAYER}\s+(\d+)\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                body):
            rails[net].append((int(y0) / units, int(width) / units, int(x0) / units, int(x1) / units))
        rails[net].sort()

        vias[net] = defaultdict(dict)
        for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*(?=\n|$|NEW)", body):
            if name in cuts:
                layer, count = cuts[name]
                vias[net][(int(x), int(y))][layer] = count

        if not straps[net] or not rails[net]:
            fail(f"{path} has no {STRAP_LAYER} straps or {RAIL_LAYER} rails on {net}")
    return units, placements, straps, rails, vias


def read_power(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        fail(f"{path} has no instance or total_w column")
    name_column, power_column = header.index("instance"), header.index("total_w")
    power = {}
    for line in lines[1:]:
        fields = line.split("\t")
        power[fields[name_column]] = float(fields[power_column])
    return power


def read_sources(path):
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"cannot read {path} ({error})")
    sources = settings.get("power", {}).get("sources", {})
    return {net: sources.get(net, []) for net in NETS}


# STRAP SOLUTION
# Nodes are the rail crossings and feed points along one strap, in order of y. A feed point holds
# its node at the supply, and the rest is a tridiagonal system solved by the Thomas algorithm.
def solve_strap(nodes, fed, loads, ohm_per_um):
    count = len(nodes)
    lower, diagonal, upper, right = [0.0] * count, [0.0] * count, [0.0] * count, list(loads)
    for i in range(count):
        if fed[i]:
            diagonal[i], right[i] = 1.0, 0.0
            continue
        if i > 0:
            conductance = 1 / (ohm_per_um * (nodes[i] - nodes[i - 1]))
            lower[i] = -conductance
            diagonal[i] += conductance
        if i < count - 1:
            conductance = 1 / (ohm_per_um * (nodes[i + 1] - nodes[i]))
            upper[i] = -conductance
            diagonal[i] += conductance

    for i in range(1, count):
        factor = lower[i] / diagonal[i - 1]
        diagonal[i] -= factor * upper[i - 1]
        right[i] -= factor * right[i - 1]
    drops = [0.0] * count
    drops[-1] = right[-1] / diagonal[-1]
    for i in range(count - 2, -1, -1):
        drops[i] = (right[i] - upper[i] * drops[i + 1]) / diagonal[i]
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile fed at the mesh landings on its M5 pins.")
    parser.add_argument("--def", dest="layout", required=True, help="the tile's final DEF")
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off power check")
    parser.add_argument("--sources", help="sign-off power settings with sources.VDD and sources.VSS")
    parser.add_argument("--whole-pins", action="store_true", help="feed every node of the M5 pins instead")
    parser.add_argument("--limits", default="signoff/cpr_tile.limits.toml", help="holds [limits] ir_drop_pct")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the typical corner")
    arguments = parser.parse_args()
    if not arguments.sources and not arguments.whole_pins:
        fail("no feed points (--sources or --whole-pins)")

    limit = tomllib.loads(read_text(arguments.limits)).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        fail(f"{arguments.limits} has no ir_drop_pct")
    sheet, cut_ohm = platform_resistances(arguments.platform)
    sizes = cell_sizes(arguments.platform)
    units, placements, straps, rails, vias = read_layout(arguments.layout)
    power = read_power(arguments.power)
    sources = read_sources(arguments.sources) if arguments.sources else {net: [] for net in NETS}

    missing = [name for name, watts in power.items() if watts > 0 and name not in placements]
    if missing:
        fail(f"{len(missing)} powered instances are not in the DEF, first {missing[0]}")
    unknown = sorted({placements[name][0] for name, watts in power.items() if watts > 0} - sizes.keys())
    if unknown:
        fail(f"no LEF size for {len(unknown)} cells, first {unknown[0]}")

    print(f"M5 {sheet[STRAP_LAYER]:.3f} ohm/sq, M2 {sheet[RAIL_LAYER]:.3f} ohm/sq, "
          + ", ".join(f"{layer} {ohm:.1f} ohm/cut" for layer, ohm in cut_ohm.items()))

    results = {}
    for net in NETS:
        strap_x = [strap[0] for strap in straps[net]]
        rail_y = [rail[0] for rail in rails[net]]

        # RAIL LOADS
        # Every cell is taken to the nearest strap of the net along its own rail, and a rail
        # carries no current between straps. The split is conservative, so the rail part is an
        # upper figure (the M1 followpin under the M2 rail is left out for the same reason).
        sides = defaultdict(list)
        for name, watts in power.items():
            if watts <= 0:
                continue
            cell, x, y = placements[name]
            width, height = sizes[cell]
            centre_x, centre_y = x + width / 2, y + height / 2
            rail = nearest(rail_y, centre_y)
            if abs(rail_y[rail] - centre_y) > height:
                fail(f"{name} has no {net} rail within its height")
            strap = nearest(strap_x, centre_x)
            side = 1 if centre_x >= strap_x[strap] else -1
            sides[(strap, rail, side)].append((abs(centre_x - strap_x[strap]), watts / arguments.supply, name))

        crossing_current = defaultdict(float)
        rail_worst = {}
        for (strap, rail, side), loads in sides.items():
            farthest = max(loads)
            moment = sum(distance * current for distance, current, _ in loads)
            rail_worst[(strap, rail, side)] = (moment * sheet[RAIL_LAYER] / rails[net][rail][1], farthest[2])
            crossing_current[(strap, rail)] += sum(current for _, current, _ in loads)

        # VIA STACKS
        stack_ohm = {}
        for strap, (x, width, low, high) in enumerate(straps[net]):
            for rail, (y, _, left, right) in enumerate(rails[net]):
                if not (low <= y <= high and left <= x <= right):
                    continue
                found = vias[net].get((round(x * units), round(y * units)), {})
                absent = [layer for layer in STACK_CUTS if layer not in found]
                if absent:
                    fail(f"{net} rail at y {y:.3f} has no {absent[0]} cut to the strap at x {x:.3f}")
                stack_ohm[(strap, rail)] = sum(cut_ohm[layer] / found[layer] for layer in STACK_CUTS)

        # FEED POINTS
        feeds = defaultdict(list)
        for entry in sources[net]:
            layer, x, y = entry[0], float(entry[1]), float(entry[2])
            strap = bisect.bisect_left(strap_x, x)
            near = [index for index in (strap - 1, strap) if 0 <= index < len(strap_x)
                    and abs(strap_x[index] - x) <= straps[net][index][1] / 2
                    and straps[net][index][2] <= y <= straps[net][index][3]]
            if layer.upper() != STRAP_LAYER or not near:
                fail(f"{net} feed point ({layer}, {x}, {y}) is on no {STRAP_LAYER} strap of the net")
            feeds[near[0]].append(y)

        # STRAP DROPS
        strap_drop = {}
        worst_strap = (0.0, 0.0, 0.0)
        for strap, (x, width, low, high) in enumerate(straps[net]):
            crossings = {rails[net][rail][0]: rail for (index, rail) in stack_ohm if index == strap}
            if not arguments.whole_pins and not feeds[strap]:
                fail(f"{net} strap at x {x:.3f} has no feed point")
            fed_at = set(crossings) if arguments.whole_pins else set(feeds[strap])
            nodes = sorted(set(crossings) | fed_at)
            loads = [crossing_current[(strap, crossings[y])] if y in crossings else 0.0 for y in nodes]
            drops = solve_strap(nodes, [y in fed_at for y in nodes], loads, sheet[STRAP_LAYER] / width)
            for y, drop in zip(nodes, drops):
                if y in crossings:
                    strap_drop[(strap, crossings[y])] = drop
                worst_strap = max(worst_strap, (drop, x, y))

        # WORST CELL
        worst = None
        for (strap, rail, side), (rail_part, name) in rail_worst.items():
            m5_part = strap_drop[(strap, rail)]
            via_part = crossing_current[(strap, rail)] * stack_ohm[(strap, rail)]
            total = m5_part + via_part + rail_part
            if worst is None or total > worst[0]:
                worst = (total, m5_part, via_part, rail_part, name)
        current = sum(crossing_current.values())
        results[net] = (worst, worst_strap, current)

    # REPORT
    print(f"{'net':4} {'mA':>6} {'drop_mV':>8} {'pct':>6} {'M5_mV':>6} {'via_mV':>6} {'rail_mV':>7}  "
          f"worst cell (x, y um)  /  worst M5 node (x, y um, mV)")
    for net, ((total, m5_part, via_part, rail_part, name), (strap_mv, x, y), current) in results.items():
        cell, cell_x, cell_y = placements[name]
        print(f"{net:4} {current * 1e3:6.2f} {total * 1e3:8.3f} {100 * total / arguments.supply:6.3f} "
              f"{m5_part * 1e3:6.3f} {via_part * 1e3:6.3f} {rail_part * 1e3:7.3f}  "
              f"{name} ({cell_x:.3f}, {cell_y:.3f})  /  ({x:.3f}, {y:.3f}, {strap_mv * 1e3:.3f})")

    feed = "whole M5 pins" if arguments.whole_pins else f"{sum(map(len, sources.values()))} feed points"
    summary = ", ".join(f"{net} {100 * result[0][0] / arguments.supply:.2f}% ({result[0][0] * 1e3:.2f} mV)"
                        for net, result in results.items())
    over = [net for net, result in results.items() if 100 * result[0][0] / arguments.supply > limit]
    if over:
        print(f"FAIL tile IR: {summary} at {feed}; {', '.join(over)} over {limit}%")
        sys.exit(1)
    print(f"PASS tile IR: {summary} at {feed}, at most {limit}%")


if __name__ == "__main__":
    main()

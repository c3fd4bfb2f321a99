#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# TARGETS
# Pin sides are edges of the die (N, S, E, W), matched in order. Chains name the scan ports and
# clocks, and the flow's configuration must list the same. Utilization counts standard cells and
# taps over the placement rows. It is held to 75% after placement, because the clock tree and hold
# repair still add about ten points before routing. The tile's die is the outline of the RTL freeze.
TARGETS = {
    "cpr_tile": {
        "pin_sides": [("*", "N")],
        "die": (79.164, 73.44),
        "placed_utilization": 0.75,
        "chains": {0: "clk", 1: "clk"},
    },
    "cpr": {
        "pin_sides": [("eq_*", "W"), ("dm_*", "E"), ("clk", "S"), ("rst_n", "S"), ("reg_*", "S"), ("scan_*", "S")],
        "placed_utilization": 0.75,
        "chains": {16: "clk", 17: "clk", 18: "reg_clk"},
        "tile_chains": 16,
        "channel_max": 12.0,
    },
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# LEF
def read_lef(path, masters, sites):
    name = None
    pin = None
    site = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SITE" and name is None and words[-1] != ";":
            site = words[1]
        elif site and words[0] == "SIZE":
            sites[site] = (float(words[1]), float(words[3]))
            site = None
        elif words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name and words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = "INPUT"
        elif name and pin and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif name and pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set(), "wire_layers": set()}
    units = 1000.0
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [int(words[i]) / units for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": int(words[3]) / units, "y": int(words[4]) / units,
                                       "sites": int(words[7]) * int(words[9])})
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        read_statement(design, section, statement, units)
        statement = ""
    return design


def read_statement(design, section, statement, units):
    words = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        design["components"][words[1]] = {"master": words[2], "x": int(x) / units, "y": int(y) / units, "orient": orient, "status": status}
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][words[1]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement,
        }
    elif section == "NETS":
        design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    elif section == "SPECIALNETS":
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design["blockages"].append([int(v) / units for v in box.groups()])


# FLOW SETTINGS
def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        value_start = match.end()
        if text[value_start] != "{":
            settings[match.group(1)] = text[value_start:].split()[0]
            continue
        depth = 0
        for position in range(value_start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                settings[match.group(1)] = text[value_start + 1:position].strip()
                break
    return settings


def layer_number(layer):
    return int(re.sub(r"\D", "", layer))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, item, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow/LEVEL/config.tcl")
    parser.add_argument("--signoff", required=True, help="the level's signoff/NAME.toml")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    args = parser.parse_args()

    masters = {}
    sites = {}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + [os.path.join(platform, "fakeregfile_64x64.lef")] + args.lef:
        read_lef(path, masters, sites)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    signoff = tomllib.load(open(args.signoff, "rb"))
    included = signoff["include"] if isinstance(signoff["include"], list) else [signoff["include"]]
    routing = {}
    for path in included:
        routing |= tomllib.load(open(path, "rb")).get("routing", {})
    routing |= signoff.get("routing", {})
    name = re.search(r"^DESIGN (\S+)", open(args.def_file).read(200000), re.M).group(1)
    target = TARGETS[name]
    checker = Checker()
    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # UTILIZATION
    row_area = sum(row["sites"] * sites[row["site"]][0] * sites[row["site"]][1] for row in design["rows"])
    cells = [c for c in components.values() if masters[c["master"]]["class"].startswith("CORE")]
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells)
    utilization = cell_area / row_area
    checker.check("utilization", utilization <= target["placed_utilization"],
                  f"{utilization:.1%} of {row_area:.0f} um2 of rows, at most {target['placed_utilization']:.0%}")
    if "die" in target:
        size = (die_x1 - die_x0, die_y1 - die_y0)
        checker.check("outline", all(abs(a - b) <= 0.001 for a, b in zip(size, target["die"])),
                      f"die {size[0]:.3f} x {size[1]:.3f} um, frozen at {target['die'][0]} x {target['die'][1]} um")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    checker.check("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[:3]}")

    # KEEP-OUTS
    blocks = {n: c for n, c in components.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    halo = float(settings.get("block_halo", 0.0))
    boxes = []
    for block_name, block in blocks.items():
        width, height = masters[block["master"]]["size"]
        if block["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((block_name, block["x"] - halo, block["y"] - halo, block["x"] + width + halo, block["y"] + height + halo))
    boxes += [("blockage", *box) for box in design["blockages"]]
    intruders = []
    for cell_name, cell in components.items():
        if cell_name in blocks:
            continue
        width, height = masters[cell["master"]]["size"]
        for box_name, x0, y0, x1, y1 in boxes:
            if cell["x"] < x1 - 1e-3 and cell["x"] + width > x0 + 1e-3 and cell["y"] < y1 - 1e-3 and cell["y"] + height > y0 + 1e-3:
                intruders.append(f"{unescape(cell_name)} in {unescape(box_name)}")
    checker.check("keep-outs", not intruders, f"{len(intruders)} cells in a halo of {halo} um or a blockage {intruders[:3]}")
    outside = [unescape(n) for n, (_, x0, y0, x1, y1) in zip(blocks, boxes)
               if x0 + halo < die_x0 - 1e-3 or y0 + halo < die_y0 - 1e-3 or x1 - halo > die_x1 + 1e-3 or y1 - halo > die_y1 + 1e-3]
    checker.check("blocks inside die", not outside, f"{len(outside)} outside {outside[:3]}")

    # PIN SIDES
    wrong_side = []
    for pin_name, pin in design["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(pin_name)
        side = next((s for pattern, s in target["pin_sides"] if fnmatch.fnmatchcase(plain, pattern)), None)
        distances = {"W": abs(pin["x"] - die_x0), "E": abs(die_x1 - pin["x"]), "S": abs(pin["y"] - die_y0), "N": abs(die_y1 - pin["y"])} if pin["x"] is not None else {}
        found = min(distances, key=distances.get) if distances else "unplaced"
        if found != side or distances[found] > 0.5:
            wrong_side.append(f"{plain} on {found}, wanted {side}")
    checker.check("pin sides", not wrong_side, f"{len(design['pins'])} pins, {len(wrong_side)} misplaced {wrong_side[:3]}")

    # LAYERS
    top_layer = routing["top_layer"]
    top_supply = routing["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[1]
    checker.check("signal layer setting", layer_number(signal_top) <= layer_number(top_layer),
                  f"flow routes signals up to {signal_top}, limit {top_layer}")
    pin_layers = {p["layer"] for p in design["pins"].values() if not p["special"] and p["layer"]}
    high_pins = sorted(l for l in pin_layers if layer_number(l) > layer_number(top_layer))
    checker.check("pin layers", not high_pins, f"pins on {sorted(pin_layers)}, limit {top_layer}")
    high_wires = sorted(l for l in design["wire_layers"] if l.startswith("M") and layer_number(l) > layer_number(top_layer))
    checker.check("wire layers", not high_wires, f"signal wires above {top_layer}: {high_wires}")
    supply_layers = sorted(l for l in design["special_layers"] if re.fullmatch(r"M\d", l))
    high_supply = [l for l in supply_layers if layer_number(l) > layer_number(top_supply)]
    checker.check("supply layers", supply_layers and not high_supply, f"grid on {supply_layers}, limit {top_supply}")

    # MACROS
    if name == "cpr":
        tiles = {int(re.search(r"u_tile(\d+)", unescape(n)).group(1)): b for n, b in blocks.items() if b["master"] == "cpr_tile"}
        wrong = [f"u_tile{i} {ORIENTATIONS[t['orient']]}" for i, t in tiles.items()
                 if ORIENTATIONS[t["orient"]] != ("MX" if i < 4 else "R0")]
        rows_north = all(tiles[i]["y"] > tiles[i + 4]["y"] for i in range(4))
        checker.check("tile orientation", len(tiles) == 8 and not wrong and rows_north,
                      f"{len(tiles)} tiles, north row MX and south row R0, misplaced {wrong}")
        columns = sorted(tiles[i]["x"] for i in range(4))
        width = masters["cpr_tile"]["size"][0]
        channels = [columns[i + 1] - columns[i] - width for i in range(3)]
        checker.check("channels", all(0 < c <= target["channel_max"] for c in channels)
                      and len(design["blockages"]) >= 2 * len(channels),
                      f"{[round(c, 3) for c in channels]} um with {len(design['blockages'])} placement blockages")
        regfiles = [b for b in blocks.values() if b["master"] == "fakeregfile_64x64"]
        spine = (max(tiles[i]["y"] for i in range(4, 8)) + masters["cpr_tile"]["size"][1], min(tiles[i]["y"] for i in range(4)))
        wrong = [f"{ORIENTATIONS[r['orient']]} at {r['x']:.3f},{r['y']:.3f}" for r in regfiles
                 if ORIENTATIONS[r["orient"]] not in ("R0", "MY") or not spine[0] <= r["y"] <= spine[1] - masters["fakeregfile_64x64"]["size"][1]]
        site_width, row_height = sites[design["rows"][0]["site"]]
        off_grid = [r for r in regfiles if abs(r["x"] / site_width - round(r["x"] / site_width)) > 1e-3
                    or abs(r["y"] / row_height - round(r["y"] / row_height)) > 1e-3]
        lanes = len([p for p in masters["cpr_tile"]["pins"] if p.startswith("dly_data[")]) // 14
        planned = -(-14 * lanes // 8)
        checker.check("macro orientation", len(regfiles) == planned and not wrong and not off_grid,
                      f"{len(regfiles)} macros of {planned} upright in the spine, pins east or west, on the site grid; "
                      f"wrong {wrong[:3]}, off grid {len(off_grid)}")

    # SCAN CHAINS
    pin_of = {}
    for net_name, terms in design["nets"].items():
        for inst, pin in terms:
            pin_of[(inst, pin)] = net_name
    net_of_port = {unescape(n): p["net"] for n, p in design["pins"].items()}

    def driver(net_name):
        for inst, pin in design["nets"].get(net_name, []):
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_port(inst):
        net_name = pin_of.get((inst, "CLK"))
        for _ in range(64):
            source = driver(net_name) if net_name else None
            if source is None:
                return None
            if source[0] == "PIN":
                return unescape(source[1])
            net_name = pin_of.get((source[0], "CLK")) or pin_of.get((source[0], "A"))
        return None

    expected = {}
    for entry in re.findall(r"\{(\S+) (\S+) (\S+)\}", settings.get("scan_chains", "")):
        expected[int(re.search(r"\[(\d+)\]", entry[1]).group(1))] = entry[0]
    checker.check("chain setting", expected == target["chains"], f"flow stitches {expected}, planned {target['chains']}")
    flops = {n for n, c in components.items() if "SI" in masters[c["master"]]["pins"] and not masters[c["master"]]["class"].startswith("BLOCK")}

    def is_repeater(inst):
        pins = masters[components[inst]["master"]]["pins"]
        signals = [p for p in pins if p not in ("VDD", "VSS")]
        return len(signals) == 2 and "CLK" not in pins

    enable_nets = set()
    frontier = [net_of_port.get("scan_en")]
    while frontier:
        current = frontier.pop()
        enable_nets.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst != "PIN" and is_repeater(inst) and masters[components[inst]["master"]]["pins"].get(pin) != "OUTPUT":
                frontier += [pin_of[(inst, p)] for p, d in masters[components[inst]["master"]]["pins"].items()
                             if d == "OUTPUT" and (inst, p) in pin_of and pin_of[(inst, p)] not in enable_nets]

    def passes(inst, pin):
        # A buffer or inverter, or a gate whose other input is the scan enable, carries the chain on.
        cell = masters[components[inst]["master"]]["pins"]
        if cell.get(pin) == "OUTPUT" or "CLK" in cell:
            return False
        others = [p for p, d in cell.items() if d == "INPUT" and p != pin]
        return is_repeater(inst) or (len(others) == 1 and pin_of.get((inst, others[0])) in enable_nets)

    def next_link(net_name):
        # The next scan input or scan output port.
        frontier = [net_name]
        for _ in range(16):
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and unescape(pin).startswith("scan_out"):
                        return ("PIN", unescape(pin))
                    if inst != "PIN" and pin == "SI" and inst in flops:
                        return (inst, pin)
                    if inst != "PIN" and inst not in flops and inst not in blocks and passes(inst, pin):
                        following += [pin_of[(inst, p)] for p, d in masters[components[inst]["master"]]["pins"].items()
                                      if d == "OUTPUT" and (inst, p) in pin_of]
            frontier = following
        return None

    chained = set()
    for index, clock in sorted(target["chains"].items()):
        link = next_link(net_of_port.get(f"scan_in[{index}]"))
        members, clocks = [], set()
        while link and link[0] != "PIN" and len(members) <= len(flops):
            members.append(link[0])
            clocks.add(clock_port(link[0]))
            link = next_link(pin_of.get((link[0], "QN")) or pin_of.get((link[0], "Q")))
        ending = link[1] if link and link[0] == "PIN" else None
        chained.update(members)
        last = unescape(members[-1]) if members else ""
        passed = ending == f"scan_out[{index}]" and clocks == {clock} and "first_stage" not in last
        checker.check(f"chain {index}", passed, f"{len(members)} flops on {sorted(str(c) for c in clocks)}, ends at {ending}, last {last}")
    def block_sink(net_name):
        for _ in range(16):
            terms = [(i, p) for i, p in design["nets"].get(net_name, []) if i != "PIN"]
            sinks = [(unescape(i), p) for i, p in terms if i in blocks]
            repeaters = [i for i, p in terms if i not in blocks and is_repeater(i) and masters[components[i]["master"]]["pins"].get(p) != "OUTPUT"]
            if sinks or not repeaters:
                return sinks
            net_name = pin_of.get((repeaters[0], "Y"))
        return []

    def block_source(net_name):
        for _ in range(16):
            source = driver(net_name)
            if source is None or source[0] == "PIN" or source[0] in blocks:
                return (unescape(source[0]), source[1]) if source else None
            net_name = pin_of.get((source[0], "A"))
        return None

    for index in range(target.get("tile_chains", 0)):
        tile = f"u_tile{index // 2}"
        sinks = block_sink(net_of_port.get(f"scan_in[{index}]"))
        source = block_source(net_of_port.get(f"scan_out[{index}]"))
        passed = sinks == [(tile, f"scan_in[{index % 2}]")] and source == (tile, f"scan_out[{index % 2}]")
        checker.check(f"chain {index}", passed, f"from {sinks} to {source}, through {tile}")
    unchained = sorted(unescape(f) for f in flops - chained)
    checker.check("full scan", not unchained, f"{len(flops)} scan flops, {len(unchained)} on no chain {unchained[:3]}")

    print(f"{name}: {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())

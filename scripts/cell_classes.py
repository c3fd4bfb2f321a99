#!/usr/bin/env python3
"""Count a top layout's cells by class: what synthesis made, the clock tree, hold buffers by the
endpoint group that they pad, and repair buffers by the repair that inserted them and by the net
group that they sit on, with the area and power of each class.

Usage: cell_classes.py --def DEF --netlist NETLIST --lef LEF... [--power TSV] [--placed DEF]
                       [--max-hold N] [--max-own N] [--out FILE]

DEF is a top layout of any stage after placement, NETLIST the synthesized netlist that it was made
from (given twice for an engineering change: the start's netlist and the changed one), LEF the cell, macro and tile abstracts. A cell whose name the netlist holds counts as
synthesized logic (resized and scan-swapped cells included). Every other cell is classed by the
name that the layout step which inserted it gives, and the script fails on a cell that no class
takes, or whose master no LEF gives.

--power names sign-off's table of power by instance (power/instances.tsv of a sign-off run on the
same layout, typical corner with the workload's activity); without it the power columns are left
out, not estimated. --placed names the placed DEF of the same run: repair buffers that it already
holds are counted as the placement's, later ones as setup repair's. --max-hold and --max-own make
the table a check: it ends with one PASS or FAIL line and fails if the hold buffers or the top's
own cells exceed them.
"""
import argparse
import collections
import re
import sys

# Cells that are no logic, and blocks with layouts of their own: neither counts among the top's
# own cells, as sign-off's placed-cell count leaves them out too.
PHYSICAL = re.compile(r"^(FILLER|TAP_TAPCELL_ROW|PHY_EDGE_ROW)")
BLOCK_MASTERS = {"cpr_tile", "fakeregfile_64x64"}

# Cells that the layout steps insert, by the names that the steps give them. The order matters:
# the first match classes the cell.
INSERTED = [
    ("clock tree", re.compile(r"^(clkbuf_|clk_root$|clk_corner|clk_centre|clk_branch|clk_tap|reg_clk_root$|regfile_(write_)?clock_\d+$)")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan", re.compile(r"^(scan_out_\d+_gate|scan_lockup_\d+)$")),
    ("engineering change", re.compile(r"^eco_cell\d+$")),
    # Design repair names a buffer wire<n> when the wire alone, not the load, breaks the slew or
    # capacitance limit.
    ("repair: slew and capacitance", re.compile(r"^(load_slew|wire)\d+$")),
    ("repair: wire length", re.compile(r"^max_length\d+$")),
    ("repair: buffering for timing", re.compile(r"^rebuffer\d+$")),
    ("repair: setup, logic rebuilt", re.compile(r"^remap\d+$")),
    ("repair: setup, gate copies", re.compile(r"^(clone|split)\d+$")),
]
# A tie cell that repair copies for each pin that it drives keeps its first copy's name with a number.
TIE_COPY = re.compile(r"^(.*)_\d+$")

# Net groups of the top (Corbridge-CPR architecture, Partitions), by what drives a net through its
# inserted buffers and what it finally reaches. The first rule that matches names the group.
GROUP_RULES = [
    ("scan chains and scan enable", lambda src, sinks: src_port(src, "scan_") or all_scan(sinks)),
    ("resets", lambda src, sinks: src_port(src, "rst_n") or src_port(src, "reg_rst_n") or src_inst(src, r"^u_reset_sync\.")),
    ("delay line to and from the macros", lambda src, sinks: src_master(src, "fakeregfile_64x64") or any_master(sinks, "fakeregfile_64x64") or src_inst(src, r"^u_delay_line\.") or any_sink(sinks, r"^u_delay_line\.")),
    ("equalizer bus to the tiles", lambda src, sinks: src_port(src, "eq_") or src_inst(src, r"^u_feed_in\.")),
    ("tiles to the demapper bus", lambda src, sinks: src_pin(src, r"^u_tile\d+$", r"^out_") or src_inst(src, r"^u_feed_out\.") or any_port(sinks, "dm_")),
    ("error reduction", lambda src, sinks: src_pin(src, r"^u_tile\d+$", r"^err_") or src_inst(src, r"^u_(reduce|loop_filter)\.")),
    ("phase and frequency broadcast", lambda src, sinks: src_inst(src, r"^u_(nco|ffe|feed_phase)\.") or any_sink(sinks, r"^u_tile\d+$", r"^ph[12]_")),
    ("register block", lambda src, sinks: src_port(src, "reg_") or src_inst(src, r"^u_(regs|cdc)\.") or any_port(sinks, "reg_")),
]


def src_port(src, prefix):
    return src[0] == "PIN" and src[1].startswith(prefix)


def src_inst(src, pattern):
    return src[0] != "PIN" and re.match(pattern, src[0]) is not None


def src_pin(src, inst_pattern, pin_pattern):
    return src[0] != "PIN" and re.match(inst_pattern, src[0]) and re.match(pin_pattern, src[1])


def src_master(src, master):
    return src[0] != "PIN" and MASTERS.get(src[0]) == master


def any_pin(sinks, pins):
    return any(inst != "PIN" and pin in pins for inst, pin in sinks)


def all_scan(sinks):
    """Every load is a scan input: a flop's SI, a tile's scan_in or a scan_out port."""
    return bool(sinks) and all((inst != "PIN" and (pin == "SI" or (re.match(r"^u_tile\d+$", inst) and pin.startswith("scan_in"))))
                               or (inst == "PIN" and pin.startswith("scan_out")) for inst, pin in sinks)


def any_sink(sinks, inst_pattern, pin_pattern=r""):
    return any(inst != "PIN" and re.match(inst_pattern, inst) and re.match(pin_pattern, pin) for inst, pin in sinks)


def any_port(sinks, prefix):
    return any(inst == "PIN" and pin.startswith(prefix) for inst, pin in sinks)


def any_master(sinks, master):
    return any(inst != "PIN" and MASTERS.get(inst) == master for inst, pin in sinks)


MASTERS = {}


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and pin is None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, outputs


def read_def(path):
    """Components with their masters and sources, and each net's connections."""
    components, nets = {}, {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    source = "NETLIST"
                    if "SOURCE" in words:
                        source = words[words.index("SOURCE") + 1]
                    components[plain(words[1])] = (words[2], source)
            elif section == "NETS":
                if words[0] == "-":
                    statement = [plain(words[1]), []]
                    nets[statement[0]] = statement[1]
                    words = words[2:]
                if statement is None:
                    continue
                index = 0
                while index < len(words):
                    if words[index] in ("+", ";"):
                        statement = None
                        break
                    if words[index] == "(":
                        statement[1].append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    else:
                        index += 1
    if not components:
        raise SystemExit(f"cell_classes: no components in {path}")
    return components, nets


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.add(plain(match.group(2)).rstrip())
    if not names:
        raise SystemExit(f"cell_classes: no instances in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power")
    parser.add_argument("--placed")
    parser.add_argument("--max-hold", type=int)
    parser.add_argument("--max-own", type=int)
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef)
    components, nets = read_def(args.layout)
    synthesized = set().union(*(netlist_instances(path) for path in args.netlist))
    placed = set(read_def(args.placed)[0]) if args.placed else None
    power = {}
    if args.power:
        with open(args.power) as table:
            header = table.readline().split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header[-1]:
                raise SystemExit(f"cell_classes: {args.power} is not a power table by instance")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[-1])
        missing = [name for name in components if name not in power]
        if missing:
            raise SystemExit(f"cell_classes: {len(missing)} cells of the layout have no power row, such as {missing[0]}: "
                             "the power table is not of this layout")

    for name, (master, source) in components.items():
        MASTERS[name] = master

    # Connections: each pin's net, each net's driver and loads.
    pin_net = {}
    drivers, loads = {}, collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                # A top input drives its net; a top output is a load.
                if any(i != "PIN" and p in outputs.get(MASTERS.get(i, ""), ()) for i, p in pins):
                    loads[net].append((inst, pin))
                else:
                    drivers[net] = (inst, pin)
            elif pin in outputs.get(MASTERS.get(inst, ""), ()):
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    # Class of each cell.
    classes = {}
    unclassed = []
    for name, (master, source) in components.items():
        if master not in sizes:
            raise SystemExit(f"cell_classes: no LEF gives {master}, the master of {name}")
        if PHYSICAL.match(name):
            classes[name] = "physical"
        elif master in BLOCK_MASTERS:
            classes[name] = "block"
        elif name in synthesized:
            classes[name] = "synthesized logic"
        else:
            kind = next((label for label, pattern in INSERTED if pattern.match(name)), None)
            if kind is None and master.startswith("TIE"):
                match = TIE_COPY.match(name)
                if match and match.group(1) in synthesized:
                    kind = "tie copies"
            if kind is None:
                unclassed.append(f"{name} ({master})")
                continue
            if kind == "repair: buffering for timing" and placed is not None:
                kind = "repair: buffering at placement" if name in placed else "repair: setup buffering"
            classes[name] = kind
    if unclassed:
        print(f"FAIL cell classes: {len(unclassed)} cells in no class, such as {', '.join(unclassed[:3])}")
        sys.exit(1)

    inserted = {name for name, kind in classes.items()
                if kind.startswith(("hold", "repair", "port")) and MASTERS[name].startswith(("BUF", "HB", "INV"))}

    def output_net(inst):
        master = MASTERS[inst]
        for pin in outputs.get(master, ()):
            if (inst, pin) in pin_net:
                return pin_net[(inst, pin)]
        return None

    def input_net(inst):
        # Buffers and inverters of the kit have one input, A.
        return pin_net.get((inst, "A"))

    def origin(inst):
        seen = set()
        net = input_net(inst)
        while net is not None and net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return ("NONE", net)
            if driver[0] != "PIN" and driver[0] in inserted:
                net = input_net(driver[0])
                continue
            return driver
        return ("NONE", "")

    def endpoints(inst):
        found, nets_left, seen = [], [output_net(inst)], set()
        while nets_left:
            net = nets_left.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load[0] != "PIN" and load[0] in inserted:
                    nets_left.append(output_net(load[0]))
                else:
                    found.append(load)
        return found

    def net_group(inst):
        src, sinks = origin(inst), endpoints(inst)
        for label, rule in GROUP_RULES:
            if rule(src, sinks):
                return label
        return "other"

    def hold_group(inst):
        src, sinks = origin(inst), endpoints(inst)
        if any_master(sinks, "fakeregfile_64x64"):
            return "macro pins"
        if all_scan(sinks):
            return "scan paths"
        if src_port(src, "eq_") and any_sink(sinks, r"^u_feed_in\."):
            return "equalizer input registers"
        if any_sink(sinks, r"^u_tile\d+$"):
            return "tile pins"
        return "other"

    rows = collections.OrderedDict()

    def count(label, name):
        row = rows.setdefault(label, [0, 0.0, 0.0])
        row[0] += 1
        row[1] += sizes[MASTERS[name]]
        row[2] += power.get(name, 0.0)

    order = ["synthesized logic", "engineering change", "tie copies", "scan", "port buffers", "clock tree", "hold buffers",
             "repair: buffering at placement", "repair: setup buffering", "repair: buffering for timing",
             "repair: setup, logic rebuilt", "repair: setup, gate copies", "repair: slew and capacitance",
             "repair: wire length"]
    for label in order:
        for name in sorted(n for n, kind in classes.items() if kind == label):
            count(label, name)
            if label == "hold buffers":
                count(f"  hold: {hold_group(name)}", name)
            elif label.startswith("repair"):
                count(f"  {label[8:]}: {net_group(name)}", name)
    own = sum(1 for kind in classes.values() if kind not in ("physical", "block"))
    own_area = sum(sizes[MASTERS[n]] for n, kind in classes.items() if kind not in ("physical", "block"))
    own_power = sum(power.get(n, 0.0) for n, kind in classes.items() if kind not in ("physical", "block"))
    hold = rows.get("hold buffers", [0])[0]

    lines = [f"Cells of {args.layout} by class ({own} own cells, {own_area:.1f} um2"
             + (f", {own_power * 1e3:.2f} mW of sign-off's power" if power else ", power not given") + ")",
             "", f"{'Class':58} {'Cells':>7} {'Area um2':>9} {'Area %':>7}" + (f" {'Power mW':>9} {'Power %':>8}" if power else "")]
    for label, (cells, area, watts) in rows.items():
        text = f"{label:58} {cells:7d} {area:9.1f} {100 * area / own_area:6.1f}%"
        if power:
            text += f" {watts * 1e3:9.3f} {100 * watts / own_power:7.1f}%"
        lines.append(text)
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")

    if args.max_hold is not None or args.max_own is not None:
        misses = []
        if args.max_hold is not None and hold > args.max_hold:
            misses.append(f"{hold} hold buffers over {args.max_hold}")
        if args.max_own is not None and own > args.max_own:
            misses.append(f"{own} own cells over {args.max_own}")
        if misses:
            print(f"FAIL cell classes: {'; '.join(misses)}")
            sys.exit(1)
        print(f"PASS cell classes: {hold} hold buffers, {own} own cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one design."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path


# LIBERTY
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*{", text):
            body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*{", body):
                pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
                inner = re.sub(r"{[^{}]*}", "", pin_body[1:-1])
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", inner)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                bus_body = body[bus.end() - 1:block_end(body, bus.end() - 1) + 1]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells.setdefault(match.group(1), {"sequential": sequential, "pins": pins})
    return cells


# NETLIST
def read_netlist(path, library):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"FAIL eco patch: {path} has assign statements, which this reader does not take")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        if master not in library:
            raise SystemExit(f"FAIL eco patch: no Liberty cell {master} for {name}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def pin_entry(cell, pin):
    entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
    if entry is None:
        raise SystemExit(f"FAIL eco patch: no pin {pin} in the Liberty cell")
    return entry


def pin_direction(cell, pin):
    return pin_entry(cell, pin)[0]


def register_base(name):
    return name.split("$")[0]


class Design:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path, library)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library[master]
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if library[master]["sequential"] and "D" in pins and "CLK" in pins:
                self.registers[register_base(name)] = name

    def is_leaf(self, net):
        if net in self.ports:
            return True
        driver = self.driver.get(net)
        if driver is None:
            return True
        master = self.instances[driver[0]][0]
        cell = self.library[master]
        return cell["sequential"] or pin_entry(cell, driver[1])[1] is None

    def leaf_name(self, net):
        if net in self.ports or net not in self.driver:
            return f"port {net}"
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.library[master]["sequential"] and name in self.instances and register_base(name) in self.registers:
            return f"register {register_base(name)} {pin}"
        return f"pin {name} {pin}"

    def cone(self, net):
        cells, leaves, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if self.is_leaf(current):
                leaves.add(current)
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, (direction, _) in self.library[master]["pins"].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])
        return cells, leaves


def clock_source(design, register):
    net = design.instances[register][1]["CLK"]
    driver = design.driver.get(net)
    if driver is None:
        return f"port {net}"
    return f"pin {driver[0]} {driver[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--differ", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for cell in library.values():
        cell["compiled"] = {pin: function for pin, (direction, function) in cell["pins"].items()
                            if direction == "output" and function is not None and not cell["sequential"]}
    before = Design(args.before, library)
    after = Design(args.after, library)

    # REGISTERS
    # A register changes where the equivalence diff found its next state different, or where its
    # cone reads a register that the netlist before did not have.
    added = sorted(set(after.registers) - set(before.registers))
    removed = sorted(set(before.registers) - set(after.registers))
    differ = [register_base(line.split()[0]) for line in Path(args.differ).read_text().splitlines() if line.strip()]
    faults = [f"register {name} removed, which the layout stage does not take" for name in removed]
    faults += [f"{name} differs but is no register of the new netlist" for name in differ if name not in after.registers]

    def reads_added(net):
        return any(after.leaf_name(leaf).split()[1] in added for leaf in after.cone(net)[1]
                   if after.leaf_name(leaf).startswith("register "))

    changed = set(differ)
    for base, name in after.registers.items():
        if base in added or base in changed:
            continue
        if clock_source(before, before.registers[base]) != clock_source(after, name):
            changed.add(base)
        elif reads_added(after.instances[name][1]["D"]):
            changed.add(base)
    changed = sorted(changed)

    # Output ports, macro inputs and clock-gate enables are not patched, so none may read an added
    # register.
    for name, (master, pins) in after.instances.items():
        cell = library[master]
        if after.registers.get(register_base(name)) == name or (not cell["sequential"] and cell["compiled"]):
            continue
        for pin, net in pins.items():
            if pin_direction(cell, pin) == "input" and reads_added(net):
                faults.append(f"{name}/{pin} reads an added register, and only registers are patched")
    for port, kind in after.ports.items():
        if kind == "output" and reads_added(port):
            faults.append(f"port {port} reads an added register, and only registers are patched")
    if faults:
        for fault in faults:
            print(f"FAIL eco patch: {fault}")
        sys.exit(1)

    # CONES
    # The new netlist's cone of every changed or added register, down to registers, ports and
    # macro or clock-gate outputs.
    cells, leaves = set(), set()
    for base in changed + added:
        name = after.registers[base]
        cone_cells, cone_leaves = after.cone(after.instances[name][1]["D"])
        cells |= cone_cells
        leaves |= cone_leaves
    lines = [f"# written by scripts/eco_patch.py from {args.before} and {args.after}"]
    for base in changed:
        name = after.registers[base]
        lines.append(f"changed {base} D {after.instances[name][1]['D']}")
    for base in added:
        name = after.registers[base]
        master, pins = after.instances[name]
        lines.append(f"added {base} {name} {master} D {pins['D']} QN {pins.get('QN', '-')} "
                     f"clock {clock_source(after, name).replace(' ', ':')}")
    for net in sorted(leaves):
        lines.append(f"leaf {net} {after.leaf_name(net)}")
    for name in sorted(cells):
        master, pins = after.instances[name]
        lines.append("cell " + " ".join([name, master] + [f"{pin}={net}" for pin, net in sorted(pins.items())]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco patch: {len(changed)} registers changed ({len(differ)} by the diff), {len(added)} added, "
          f"{len(cells)} cells in their cones, {len(leaves)} leaves")
    for base in changed:
        print(f"  changed {base}")
    for base in added:
        print(f"  added {base}")


if __name__ == "__main__":
    main()

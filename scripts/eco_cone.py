#!/usr/bin/env python3
# ============================================================================
# eco_cone.py : fan-in cones of the registers that a patch changes
# ============================================================================
"""Fan-in cones of the registers that an RTL patch changes.

The registers come from the report of the equivalence check between the
release's synthesized netlist and that of the patched RTL. Each one's cone is
taken from the patched netlist down to registers, macros and ports, whose
names the release's layout shares, and written out for the ECO stage, as JSON and as Tcl lists.

Where the release's layout already holds a gate that gives the same logic
as a net of the cone, the cone stops there and takes that gate's output.

Usage: eco_cone.py REPORT.json RELEASE.v PATCHED.v RELEASE.def OUT.json LIBERTY...
"""

import gzip
import hashlib
import json
import re
import sys

# ----------------------------------------------------------------------------
# Liberty: pin directions and the cells that hold state
# ----------------------------------------------------------------------------


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    cell = None
    pin_names = []
    for match in re.finditer(r"([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;\n{}]*);?", text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = name
                cells[cell] = {"outputs": set(), "inputs": set(), "state": False}
            elif cell and group in ("pin", "bus"):
                pin_names.append(name)
            elif cell and group in ("ff", "latch", "statetable", "memory"):
                cells[cell]["state"] = True
        elif match.group(0) == "}":
            if stack:
                group = stack.pop()
                if group in ("pin", "bus") and pin_names:
                    pin_names.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
        elif cell and pin_names and match.group(3) == "direction":
            direction = match.group(4).strip()
            if direction == "output":
                cells[cell]["outputs"].add(pin_names[-1])
            elif direction in ("input", "inout"):
                cells[cell]["inputs"].add(pin_names[-1])
        elif cell and match.group(3) == "clock_gating_integrated_cell":
            cells[cell]["state"] = True


# ----------------------------------------------------------------------------
# Verilog: the structural subset that synthesis writes
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}.,;:]")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Modules as {name: {ports, dirs, widths, instances}}."""
    words = tokens(path)
    modules = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def expect(word):
        got = take()
        if got != word:
            raise SystemExit(f"{path}: expected {word!r}, read {got!r} near token {position}")

    def bit_list(module):
        # A connection: a net, a bit or part of a bus, a constant, or a concatenation
        word = take()
        if word == "{":
            bits = []
            while True:
                bits.extend(bit_list(module))
                word = take()
                if word == "}":
                    return bits
        if "'" in word:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = plain(word)
        if position < len(words) and words[position] == "[":
            take()
            high = int(take())
            low = high
            if words[position] == ":":
                take()
                low = int(take())
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = module["widths"].get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(words):
        word = take()
        if word != "module":
            continue
        name = plain(take())
        module = {"ports": [], "dirs": {}, "widths": {}, "instances": []}
        modules[name] = module
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if words[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    net = plain(take())
                    if width:
                        module["widths"][net] = width
                    if word != "wire":
                        module["dirs"][net] = word
                        module["ports"].append(net)
                    if take() == ";":
                        break
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not read")
            cell = plain(word)
            instance = plain(take())
            expect("(")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    raise SystemExit(f"{path}: only named connections are read ({instance})")
                pin = plain(take())
                expect("(")
                if words[position] == ")":
                    take()
                    continue
                pins[pin] = bit_list(module)
                expect(")")
            expect(";")
            module["instances"].append((cell, instance, pins))
    return modules


# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------


def bus_bits(name, width):
    """Bit names of a port or net, most significant first."""
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Flat:
    """A flat view: leaf cells with their pins on flat net numbers."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = []      # (path, cell, {pin bit: net})
        self.top_ports = {}   # port bit -> (direction, net)
        self.names = {}       # net -> a readable name
        self.modules = modules
        self._expand(top, "", None)
        self._resolve()

    def _find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def _union(self, a, b):
        a, b = self._find(a), self._find(b)
        if a != b:
            self.parent[a] = b

    def _expand(self, module_name, path, bindings):
        module = self.modules[module_name]
        prefix = path + "/" if path else ""
        local = lambda bit: bit if bit.startswith("1'b") else ("net", prefix + bit)
        if bindings is None:
            for port in module["ports"]:
                for bit in bus_bits(port, module["widths"].get(port)):
                    self.top_ports[bit] = module["dirs"][port]
        else:
            for bit, outer in bindings.items():
                self._union(local(bit), outer)
        for cell, instance, pins in module["instances"]:
            if cell in self.modules:
                inner = self.modules[cell]
                bound = {}
                for pin, bits in pins.items():
                    names = bus_bits(pin, inner["widths"].get(pin))
                    for name, bit in zip(names, bits):
                        bound[name] = local(bit)
                self._expand(cell, prefix + instance, bound)
            else:
                flat_pins = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat_pins[pin] = local(bits[0])
                    else:
                        width = len(bits)
                        for index, bit in enumerate(bits):
                            flat_pins[f"{pin}[{width - 1 - index}]"] = local(bit)
                self.leaves.append((prefix + instance, cell, flat_pins))

    def _resolve(self):
        for index, (path, cell, pins) in enumerate(self.leaves):
            self.leaves[index] = (path, cell, {pin: self._net(key) for pin, key in pins.items()})
        self.top_ports = {bit: (direction, self._net(("net", bit))) for bit, direction in self.top_ports.items()}
        self.driver = {}
        self.loads = {}
        for index, (path, cell, pins) in enumerate(self.leaves):
            info = self.cells.get(cell)
            if info is None:
                raise SystemExit(f"no Liberty cell {cell} ({path})")
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in info["outputs"]:
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        for bit, (direction, net) in self.top_ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)

    def _net(self, key):
        return self._find(key)

    def holds_state(self, index):
        path, cell, pins = self.leaves[index]
        info = self.cells[cell]
        return info["state"] or not info["outputs"] or cell.startswith(("fakeram", "minv_tile"))


def register_name(path):
    """A register's name without the suffix that synthesis adds."""
    return path.split("$")[0]


# ----------------------------------------------------------------------------
# Nets that the release already has
# ----------------------------------------------------------------------------

BUFFERS = {"BUF", "HB"}
INVERTERS = {"INV", "CKINVDC"}


def cell_kind(cell):
    """A cell's function without its drive strength and threshold voltage."""
    name = cell.split("_ASAP7")[0]
    if name.startswith("HB"):
        return "HB"
    return re.sub(r"x[0-9p]+f?$", "", name)


def cone_forms(flat):
    """A digest of each net's cone, made of cell functions, pin names and the
    names of the registers and ports at its leaves. Buffers and pairs of
    inverters are looked through, so equal digests mean equal logic."""
    form = {}
    inverted = {}

    def leaf_form(net):
        driver = flat.driver.get(net)
        if driver is None:
            return "U"
        if driver[0] == "port":
            return "P:" + driver[1]
        index, pin = driver
        if flat.holds_state(index):
            return f"S:{register_name(flat.leaves[index][0])}:{pin}"
        return None

    for start in list(flat.driver):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in form:
                stack.pop()
                continue
            simple = leaf_form(net)
            if simple is not None:
                form[net] = hashlib.sha1(simple.encode()).hexdigest()
                stack.pop()
                continue
            index, out_pin = flat.driver[net]
            path, cell, pins = flat.leaves[index]
            outputs = flat.cells[cell]["outputs"]
            inputs = sorted((pin, other) for pin, other in pins.items() if pin.split("[")[0] not in outputs)
            waiting = [other for pin, other in inputs if other not in form]
            if waiting:
                stack.extend(waiting)
                continue
            kind = cell_kind(cell)
            if kind in BUFFERS:
                form[net] = form[inputs[0][1]]
            elif kind in INVERTERS and form[inputs[0][1]] in inverted:
                form[net] = inverted[form[inputs[0][1]]]
            else:
                text = kind + "." + out_pin + "(" + ",".join(f"{pin}={form[other]}" for pin, other in inputs) + ")"
                form[net] = hashlib.sha1(text.encode()).hexdigest()
                if kind in INVERTERS:
                    inverted[form[net]] = form[inputs[0][1]]
            stack.pop()
    return form


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def changed_registers(report_path):
    """Registers whose next state differs, from the comparison's report."""
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("verdict") != "NOT-EQUIVALENT":
        raise SystemExit(f"{report_path}: verdict {report.get('verdict')}, where one register should differ")
    comparison = report["comparison"]
    if comparison.get("differences_truncated"):
        raise SystemExit(f"{report_path}: the list of differences is cut short")
    points = []
    for difference in comparison["differences"]:
        name, _, pin = difference["candidate"].rpartition(":")
        if pin != "data":
            raise SystemExit(f"{report_path}: {difference['candidate']} is not a register's data input")
        points.append(name)
    if not points:
        raise SystemExit(f"{report_path}: no difference listed")
    return points


def main():
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    report_path, old_path, new_path, def_path, out_path = sys.argv[1:6]
    cells = {}
    for path in sys.argv[6:]:
        read_liberty(path, cells)
    old = Flat(read_netlist(old_path), "minv", cells)
    new = Flat(read_netlist(new_path), "minv", cells)
    new_form = cone_forms(new)

    # Gates of the release that the layout still holds, by the logic they give
    with open(def_path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = {name.replace("\\", "") for name in re.findall(r"^\s*- (\S+) ", section, flags=re.M)}
    existing = {}
    for net, digest in cone_forms(old).items():
        driver = old.driver.get(net)
        if driver and driver[0] != "port" and old.leaves[driver[0]][0] in placed:
            existing.setdefault(digest, (old.leaves[driver[0]][0], driver[1]))

    # The report joins a hierarchical name with dots, the layout with slashes.
    registers = {}
    for index, (path, cell, pins) in enumerate(new.leaves):
        if new.holds_state(index):
            registers[path.replace("/", ".")] = index

    gates = {}
    leaves = {}
    net_names = {}
    ends = []

    def name_of(net):
        if net not in net_names:
            net_names[net] = f"eco1_net{len(net_names)}"
        return net_names[net]

    # Each changed register's cone, down to registers, macros and ports
    for point in changed_registers(report_path):
        if point not in registers:
            raise SystemExit(f"{point}: no such register in {new_path}")
        path, cell, pins = new.leaves[registers[point]]
        if "D" not in pins:
            raise SystemExit(f"{point}: {cell} has no data pin D")
        ends.append({"instance": path, "pin": "D", "net": name_of(pins["D"])})
        stack = [pins["D"]]
        driven = set()
        while stack:
            net = stack.pop()
            if net in driven or name_of(net) in leaves:
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"{point}: an undriven net feeds the cone")
            if driver[0] == "port":
                leaves[name_of(net)] = {"kind": "port", "name": driver[1]}
                continue
            index, out_pin = driver
            source, source_cell, source_pins = new.leaves[index]
            if new.holds_state(index):
                leaves[name_of(net)] = {"kind": "register", "instance": source, "pin": out_pin}
                continue
            if new_form[net] in existing:
                instance, pin = existing[new_form[net]]
                leaves[name_of(net)] = {"kind": "gate", "instance": instance, "pin": pin}
                continue
            driven.add(net)
            gates[source] = {"master": source_cell, "pins": source_pins}
            stack.extend(other for other in source_pins.values() if other != net)

    # The whole cone of the patched netlist, for the ECO's bounds
    whole_cells = set()
    whole_nets = set()
    for end in ends:
        stack = [next(net for net, name in net_names.items() if name == end["net"])]
        while stack:
            net = stack.pop()
            if net in whole_nets:
                continue
            whole_nets.add(net)
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port" or new.holds_state(driver[0]):
                continue
            whole_cells.add(driver[0])
            stack.extend(other for other in new.leaves[driver[0]][2].values() if other != net)

    cone = []
    for number, (path, gate) in enumerate(sorted(gates.items())):
        cone.append({"name": f"eco1_cell{number}", "synthesis_name": path, "master": gate["master"],
                     "pins": {pin: name_of(net) for pin, net in sorted(gate["pins"].items())}})

    with open(out_path, "w") as handle:
        json.dump({"ends": ends, "cells": cone, "leaves": leaves,
                   "whole_cone": {"cells": len(whole_cells), "nets": len(whole_nets)}}, handle, indent=1)
        handle.write("\n")

    # The same for the layout session, as Tcl lists
    with open(out_path.rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write(f"# Generated by scripts/eco_cone.py from {new_path}\n")
        handle.write("set eco_ends {\n")
        for end in ends:
            handle.write(f"    {{{{{end['instance']}}} {end['pin']} {end['net']}}}\n")
        handle.write("}\nset eco_cells {\n")
        for cell in cone:
            pins = " ".join(f"{pin} {net}" for pin, net in cell["pins"].items())
            handle.write(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf["kind"] == "port":
                handle.write(f"    {{{net} port {{{leaf['name']}}} {{}}}}\n")
            else:
                handle.write(f"    {{{net} {leaf['kind']} {{{leaf['instance']}}} {leaf['pin']}}}\n")
        handle.write("}\n")
    for end in ends:
        print(f"Changed register: {end['instance']}")
    print(f"Whole cone in the patched netlist: {len(whole_cells)} cells, {len(whole_nets)} nets")
    print(f"Cone to copy: {len(cone)} cells, {len(leaves)} leaves")
    for cell in cone:
        pins = " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
        print(f"  {cell['name']:12} {cell['master']:24} {pins}")
    for net, leaf in sorted(leaves.items()):
        source = leaf["name"] if leaf["kind"] == "port" else f"{leaf['instance']}/{leaf['pin']}"
        print(f"  {net:12} {leaf['kind']:9} {source}")


if __name__ == "__main__":
    main()

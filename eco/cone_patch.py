#!/usr/bin/env python3

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SPARE = "spare_"


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = block_text(text, match.end() - 1)
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body or "is_macro_cell" in body \
                or not re.search(r"\bpin\s*\(", body)
            pins = {}
            clocks = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_text(body, pin.end() - 1)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    clocks.add(pin.group(1))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins, "clocks": clocks}
    return cells


def block_text(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|\d", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            node = ("or", node, right)
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_\d]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError("bad function " + expression)
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("bad function " + expression)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("unread statement: " + statement[:120])
        cell, name, pin_text = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pin_text):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return ports, instances, assigns


def is_spare(instance):
    return instance.rsplit(".", 1)[-1].startswith(SPARE)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Netlist:
    def __init__(self, path, library):
        self.ports, self.instances, self.assigns = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            info = library.get(cell)
            for pin, net in pins.items():
                direction = info["pins"].get(pin, ("input", None))[0] if info else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))

    def is_sequential(self, name):
        info = self.library.get(self.instances[name][0])
        return info is None or info["sequential"]

    def signatures(self, seed_of):
        values = {}
        for port, direction in self.ports.items():
            if direction == "input":
                values[port] = seed_of(("port", port))
        for net in ("1'b0", "1'h0"):
            values[net] = 0
        for net in ("1'b1", "1'h1"):
            values[net] = MASK
        for name, (cell, pins) in self.instances.items():
            if self.is_sequential(name):
                for pin, net in pins.items():
                    if self.library.get(cell) is None or \
                            self.library[cell]["pins"].get(pin, ("input",))[0] == "output":
                        values[net] = seed_of(("pin", name, pin))
        order = self.combinational_order()
        for name in order:
            cell, pins = self.instances[name]
            inputs = {}
            for pin, (direction, _) in self.library[cell]["pins"].items():
                if direction == "input":
                    net = pins.get(pin)
                    inputs[pin] = values.get(net, 0) if net is not None else 0
            for pin, (direction, function) in self.library[cell]["pins"].items():
                if direction == "output" and function and pin in pins:
                    values[pins[pin]] = evaluate(compiled(function), inputs)
        for _ in range(len(self.assigns)):
            for left, right in self.assigns:
                if right in values:
                    values[left] = values[right]
        return values

    def combinational_order(self):
        pending = {}
        users = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if self.is_sequential(name):
                continue
            count = 0
            for pin, net in pins.items():
                if self.library[cell]["pins"].get(pin, ("input",))[0] != "input":
                    continue
                source = self.driver.get(net)
                if source and source[0] != "assign" and not self.is_sequential(source[0]):
                    count += 1
                    users[source[0]].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError("combinational loop among %d cells" % (len(pending) - len(order)))
        return order


_compiled = {}


def compiled(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


# LAYOUT PLACES
def read_places(def_path):
    places = {}
    units = 1000
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


# PATCH
# Nets are matched by simulating both netlists on the same random values at
# every register, macro and port. The final netlist is proved against the
# patched synthesis afterwards, so a false match cannot pass unseen.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="equivalence report of base and patched synthesis")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    comparison = report.get("comparison", {})
    # The report can mark its list as cut short while listing every difference
    # that it found. A list is taken as complete when it holds them all, and
    # sign-off's equivalence check of the result catches any point missed.
    differences = comparison.get("differences", [])
    complete = not comparison.get("differences_truncated", True) \
        or comparison.get("differences_found") == len(differences)
    if report.get("verdict") == "EQUIVALENT":
        changed = []
    elif report.get("verdict") == "NOT-EQUIVALENT" and differences and complete:
        changed = sorted({item["candidate"] for item in differences})
    else:
        sys.exit("cone patch: FAIL, the equivalence report gives no complete list of differences")
    registers = []
    gate_inputs = []
    for point in changed:
        instance, _, pin = point.rpartition(":")
        if pin == "data":
            registers.append(instance)
        elif pin == "input":
            gate_inputs.append(instance)
        else:
            sys.exit("cone patch: FAIL, difference at %s is neither a register's data input nor a gate's input" % point)

    library = read_liberty(args.liberty)
    patched = Netlist(args.patched, library)
    layout = Netlist(args.layout, library)
    places = read_places(args.layout_def)

    seeds = {}
    generator = random.Random(1)

    def seed_of(key):
        if key not in seeds:
            seeds[key] = generator.getrandbits(WIDTH)
        return seeds[key]

    patched_values = patched.signatures(seed_of)
    layout_values = layout.signatures(seed_of)
    twins = defaultdict(list)
    for net, value in layout_values.items():
        twins[value].append(net)

    new_cells = {}
    new_nets = {}
    reconnect = []
    # A clock gate's difference is at its enable, and each of its inputs other
    # than the clock is copied unless the layout's net there already carries
    # the patched signal.
    endpoints = [(register, "D") for register in registers]
    for gate in gate_inputs:
        if gate not in patched.instances or gate not in layout.instances:
            sys.exit("cone patch: FAIL, gate %s is missing from a netlist" % gate)
        gate_cell, gate_pins = patched.instances[gate]
        for pin, (direction, _) in sorted(library[gate_cell]["pins"].items()):
            if direction != "input" or pin in library[gate_cell]["clocks"] or pin not in gate_pins:
                continue
            layout_net = layout.instances[gate][1].get(pin)
            if layout_values.get(layout_net) != patched_values.get(gate_pins[pin]):
                endpoints.append((gate, pin))
    if len(endpoints) == len(registers) and gate_inputs:
        sys.exit("cone patch: FAIL, no input of %s differs" % " ".join(gate_inputs))

    for register, data_pin in endpoints:
        if register not in layout.instances:
            sys.exit("cone patch: FAIL, register %s is not in the layout" % register)
        cell, pins = patched.instances[register]
        target = places.get(register)
        old_net = layout.instances[register][1].get(data_pin)

        def layout_twin(net):
            # A spare cell's output is constant and must stay free for a later ECO
            candidates = [c for c in twins.get(patched_values.get(net), [])
                          if c in layout.driver and c not in ("1'b0", "1'b1") and not is_spare(layout.driver[c][0])]
            if not candidates:
                return None

            def distance(candidate):
                source = layout.driver[candidate][0]
                where = places.get(source, target)
                return abs(where[0] - target[0]) + abs(where[1] - target[1])
            return min(candidates, key=distance)

        def build(net):
            twin = layout_twin(net)
            if twin is not None:
                return twin
            if net in new_nets:
                return new_nets[net]
            source = patched.driver.get(net)
            if source is None or source[0] == "assign" or patched.is_sequential(source[0]):
                sys.exit("cone patch: FAIL, %s has no twin in the layout and is not logic" % net)
            gate = source[0]
            gate_cell, gate_pins = patched.instances[gate]
            unit = gate.rsplit(".", 1)[0] + "." if "." in gate else ""
            stem = gate.rsplit(".", 1)[-1].strip("_")
            name = "%s%scell_%s" % (unit, args.prefix, stem)
            out_name = "%s%snet_%s" % (unit, args.prefix, stem)
            new_nets[net] = out_name
            connections = {}
            for pin, (direction, _) in library[gate_cell]["pins"].items():
                if pin not in gate_pins:
                    continue
                if direction == "output":
                    connections[pin] = out_name
                else:
                    connections[pin] = build(gate_pins[pin])
            new_cells[name] = {"cell": gate_cell, "pins": connections, "near": register}
            return out_name

        source_net = build(pins[data_pin])
        reconnect.append((register, data_pin, old_net, source_net))

    # DEAD GATES
    # Gates of the old cones whose outputs lose every load once the registers
    # are reconnected, followed back through the cone.
    loads = {net: list(users) for net, users in layout.loads.items()}
    used_twins = {pin_net for cell in new_cells.values() for pin_net in cell["pins"].values()}
    used_twins |= {source for _, _, _, source in reconnect}
    for register, pin, old_net, _ in reconnect:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (register, pin)]
    removed = []
    frontier = [old for _, _, old, _ in reconnect]
    while frontier:
        net = frontier.pop()
        if loads.get(net) or net in used_twins or net in layout.ports:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] == "assign" or layout.is_sequential(source[0]):
            continue
        gate = source[0]
        if gate in removed or is_spare(gate):
            continue
        gate_cell, gate_pins = layout.instances[gate]
        outputs = [n for p, n in gate_pins.items() if library[gate_cell]["pins"][p][0] == "output"]
        if any(loads.get(n) or n in used_twins or n in layout.ports for n in outputs):
            continue
        removed.append(gate)
        for pin, input_net in gate_pins.items():
            if library[gate_cell]["pins"][pin][0] == "input":
                loads[input_net] = [load for load in loads.get(input_net, []) if load != (gate, pin)]
                frontier.append(input_net)

    # PLACES
    def centre(names):
        points = [places[n] for n in names if n in places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for name, info in new_cells.items():
        neighbours = {info["near"]}
        for net in info["pins"].values():
            source = layout.driver.get(net)
            if source and source[0] != "assign":
                neighbours.add(source[0])
        info["place"] = centre(sorted(neighbours))

    # TCL
    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    lines.append("# NEW NETS")
    for net in sorted(new_nets.values()):
        lines.append("odb::dbNet_create $block {%s}" % net)
    lines.append("")
    lines.append("# NEW CELLS")
    for name, info in sorted(new_cells.items()):
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]" % (info["cell"], name))
        for pin, net in sorted(info["pins"].items()):
            lines.append("[$inst findITerm %s] connect [$block findNet {%s}]" % (pin, net))
        lines.append("$inst setLocation [expr {round(%.3f * [$block getDbUnitsPerMicron])}] "
                     "[expr {round(%.3f * [$block getDbUnitsPerMicron])}]" % info["place"])
        lines.append("$inst setPlacementStatus PLACED")
        lines.append("lappend ::eco_new_cells $inst")
    lines.append("")
    lines.append("# CHANGED REGISTERS")
    for register, pin, old_net, source_net in reconnect:
        lines.append("set iterm [[$block findInst {%s}] findITerm %s]" % (register, pin))
        lines.append("$iterm disconnect")
        lines.append("$iterm connect [$block findNet {%s}]" % source_net)
        lines.append("lappend ::eco_touched_nets {%s} {%s}" % (old_net, source_net))
    lines.append("")
    lines.append("# DEAD GATES")
    for gate in removed:
        lines.append("set inst [$block findInst {%s}]" % gate)
        lines.append("foreach iterm [$inst getITerms] { if {[$iterm getNet] ne \"NULL\"} "
                     "{ lappend ::eco_touched_nets [[$iterm getNet] getName] } }")
        lines.append("odb::dbInst_destroy $inst")
    lines.append("")
    for info in new_cells.values():
        for net in info["pins"].values():
            lines.append("lappend ::eco_touched_nets {%s}" % net)
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # A new flop would need a place on a scan chain, which this stage does not
    # make, so it stops rather than leave one off the chains.
    new_flops = [n for n, i in new_cells.items() if library[i["cell"]]["sequential"]]
    if new_flops:
        sys.exit("cone patch: FAIL, new flops need scan stitching: " + " ".join(new_flops))
    summary = {
        "changed_registers": registers,
        "cells_added": len(new_cells),
        "cells_removed": len(removed),
        "new_flops": new_flops,
        "new_cells": {n: i["cell"] for n, i in sorted(new_cells.items())},
        "removed_cells": sorted(removed),
        "nets_with_new_pins": sorted({n for i in new_cells.values() for n in i["pins"].values()}
                                     | {r[3] for r in reconnect} | {r[2] for r in reconnect}),
    }
    if gate_inputs:
        summary["changed_gate_inputs"] = ["%s/%s" % (gate, pin) for gate, pin in endpoints if gate in gate_inputs]
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
    print("cone patch: %d changed registers, %d cells added, %d cells removed, %d new flops"
          % (len(registers), len(new_cells), len(removed), len(new_flops)))


if __name__ == "__main__":
    main()

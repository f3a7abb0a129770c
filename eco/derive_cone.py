#!/usr/bin/env python3
"""Derive a metal-only change's cone from synthesis and remap it onto the spare mix.

Compares the synthesized netlist of the changed RTL with the routed start
layout, both evaluated on the same random words with every register, SRAM
output and input port as a free variable and the test ports held at their
functional values:

- a register whose next state differs, or that is new, takes a new data cone;
- each net of that cone whose function the layout already has (on any net,
  buffers included) is taken from the layout; an exhaustive comparison over
  the net's support confirms each such match;
- the rest of the cone is covered by cuts of up to six leaves, each matched
  onto one spare type of the mix by its truth table: pins on leaves, on their
  complements (free where the layout has the complement, else a spare
  inverter) or on a tie, and the output inverted by a spare inverter if need be;
- a register's data pin moves to its new cone, and logic that the move leaves
  without a load gets its inputs tied low and keeps its output open.

Writes the cone in the form eco/spare_eco.py maps, and a report.
"""
import argparse
import gzip
import itertools
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from cell_models import attribute  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_eco import read_def  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXACT_SUPPORT = 20
CUT_SIZE = 6  # OA331 up to four leaves
TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]")


# LIBERTY
def python_expression(function):
    out = []
    previous = None
    for token in TOKEN.findall(function):
        if previous is not None and previous not in "!*+^(" and token not in "*+^)":
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "1": "ONE", "0": "0"}.get(token, token))
        previous = token
    return " ".join(out)


class Liberty:
    """A Liberty file's groups, with each opening brace matched to its closing one."""

    def __init__(self, text):
        self.text = text
        self.closes = {}
        stack = []
        for match in re.finditer(r"[{}]", text):
            if match.group() == "{":
                stack.append(match.start())
            else:
                self.closes[stack.pop()] = match.start()

    def groups(self, keyword, start=0, end=None):
        """(name, start, end) of each group 'keyword (name) { ... }' between start and end."""
        pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{")
        position = start
        end = len(self.text) if end is None else end
        while True:
            match = pattern.search(self.text, position, end)
            if not match:
                return
            close = self.closes[match.end() - 1]
            yield match.group(1).strip(), match.end(), close
            position = close + 1


def blocks(body, keyword):
    liberty = Liberty(body)
    for name, start, end in liberty.groups(keyword):
        yield name, body[start:end]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs, self.outputs, self.functions = [], {}, {}
        for pin, pin_body in blocks(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                function = attribute(pin_body, "function")
                self.functions[pin] = function
                self.outputs[pin] = compile(python_expression(function), name, "eval") if function else None
        self.state = None
        for variables, ff_body in blocks(body, "ff"):
            state, inverse = [variable.strip() for variable in variables.split(",")]
            self.state = (state, inverse, compile(python_expression(attribute(ff_body, "next_state")), name, "eval"))
        self.sequential = self.state is not None or bool(attribute(body, "clock_gating_integrated_cell")) \
            or bool(list(blocks(body, "latch")))


def parse_function(text, pins, node):
    """A Liberty function as graph nodes: '+' below '*' (or juxtaposition) below '^' below '!'."""
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return node(("not", primary()))
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return inner
        if token in ("0", "1"):
            return node(("one",) if token == "1" else ("zero",))
        if token not in pins:
            raise ValueError(f"function '{text}' names {token}, which is no connected pin")
        return pins[token]

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = node(("xor", left, primary()))
        return left

    def conjunction():
        left = exclusive()
        while peek() is not None and peek() not in ("+", ")"):
            if peek() == "*":
                take()
            left = node(("and", left, exclusive()))
        return left

    def disjunction():
        left = conjunction()
        while peek() == "+":
            take()
            left = node(("or", left, conjunction()))
        return left

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"function '{text}' not read to its end")
    return result


def read_cells(paths):
    cells = {}
    for path in paths:
        liberty = Liberty((gzip.open if path.endswith(".gz") else open)(path, "rt").read())
        for name, start, end in liberty.groups("cell"):
            if name not in cells:
                cell = Cell(name, liberty.text[start:end])
                # Cells without pins (taps, fill) and models without functions
                # (macros) are left to the callers, which treat them as boxes
                if cell.sequential or any(code is not None for code in cell.outputs.values()):
                    cells[name] = cell
    return cells


# NETLISTS
class Netlist:
    """Instances as (master, {pin: net}); bus pins of macros split into bits."""

    def __init__(self):
        self.insts = {}
        self.ports = set()
        self.outputs = set()

    def add(self, name, master, pins):
        self.insts[name] = (master, pins)


def read_verilog(path):
    text = open(path).read()
    netlist = Netlist()
    for direction, bus, names in re.findall(r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            target = netlist.ports if direction == "input" else netlist.outputs
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                target.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                target.add(name)
    for master, name, body in re.findall(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        netlist.add(name.lstrip("\\"), master, pins)
    return netlist


def read_layout(path):
    comps, nets = read_def(path)
    netlist = Netlist()
    pins = {name: {} for name in comps}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                netlist.ports.add(pin)
                pins.setdefault(("PIN", pin), {})
            elif inst in pins:
                pins[inst][pin] = net
    for name, comp in comps.items():
        netlist.add(name, comp["master"], pins[name])
    # A port's net carries the port's name in this reading
    port_nets = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[net] = pin
    return netlist, comps, nets, port_nets


def register_key(name):
    # Register copies of the flow (NAME_cloneN) hold the same state as NAME.
    return name.split("$")[0]


class Evaluator:
    """Functions of nets as random words over shared free variables."""

    def __init__(self, netlist, cells, variables, constants, port_nets=None):
        self.netlist, self.cells, self.variables = netlist, cells, variables
        self.port_nets = port_nets or {}
        self.driver = {}
        self.values = {}
        self.state_of = {}
        self.free_nets = set()
        for name, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None:
                # A macro: its outputs are free variables, bit by bit
                for pin, net in pins.items():
                    if re.match(r"rd_out\[", pin):
                        self.values[net] = self.variable(("macro", name, pin))
                continue
            if cell.sequential:
                if cell.state:
                    state = self.variable(("register", register_key(name)))
                    self.state_of[name] = state
                    env = {"ONE": MASK, cell.state[0]: state, cell.state[1]: ~state & MASK}
                    for pin, code in cell.outputs.items():
                        if pin in pins and code is not None:
                            self.values[pins[pin]] = eval(code, {}, env) & MASK
                else:
                    for pin in cell.outputs:
                        if pin in pins:
                            self.values[pins[pin]] = self.variable(("sequential", name, pin))
                continue
            for pin in cell.outputs:
                if pin in pins:
                    self.driver[pins[pin]] = name
        for port in netlist.ports:
            value = constants.get(port)
            value = (MASK if value else 0) if value is not None else self.variable(("port", port))
            self.values[port] = value
        for net, port in self.port_nets.items():
            self.values[net] = self.values[port]
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = random.getrandbits(WIDTH)
        return self.variables[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.driver.get(current)
            if name is None:
                self.free_nets.add(current)
                self.values[current] = self.variable(("net", current))
                stack.pop()
                continue
            master, pins = self.netlist.insts[name]
            cell = self.cells[master]
            waiting = [pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            missing = [pin for pin in cell.inputs if pin not in pins]
            if missing:
                sys.exit(f"derive_cone: input {missing[0]} of {name} ({master}) is not connected")
            env = {"ONE": MASK}
            env.update({pin: self.values[pins[pin]] for pin in cell.inputs})
            for pin, code in cell.outputs.items():
                if pin in pins and code is not None:
                    self.values[pins[pin]] = eval(code, {}, env) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, name):
        master, pins = self.netlist.insts[name]
        cell = self.cells[master]
        missing = [pin for pin in cell.inputs if pin not in pins]
        if missing:
            sys.exit(f"derive_cone: input {missing[0]} of register {name} is not connected")
        env = {"ONE": MASK, cell.state[0]: self.state_of[name], cell.state[1]: ~self.state_of[name] & MASK}
        env.update({pin: self.value(pins[pin]) for pin in cell.inputs})
        return eval(cell.state[2], {}, env) & MASK

    def support(self, net):
        """Free variables and the gates between them and the net."""
        leaves, gates, seen, stack = set(), [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.driver.get(current)
            if name is None:
                leaves.add(current)
                continue
            gates.append(name)
            master, pins = self.netlist.insts[name]
            stack.extend(pins[pin] for pin in self.cells[master].inputs if pin in pins)
        return leaves, gates


def exact_equal(evaluator_a, net_a, evaluator_b, net_b, complement=False):
    """Both nets' functions over every value of their joint support; None when too wide."""
    keys = {}
    for evaluator, net in ((evaluator_a, net_a), (evaluator_b, net_b)):
        leaves, _ = evaluator.support(net)
        for leaf in leaves:
            value = evaluator.values[leaf]
            # A leaf and its complement (a register's two outputs) share a variable
            if value not in (0, MASK) and (~value & MASK) not in keys:
                keys.setdefault(value, None)
    if len(keys) > EXACT_SUPPORT:
        return None
    size = 1 << len(keys)
    full = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        word, step = 0, 1 << (index + 1)
        for start in range(1 << index, size, step):
            word |= block << start
        patterns[key] = word
    results = []
    for evaluator, net in ((evaluator_a, net_a), (evaluator_b, net_b)):
        values = {}
        leaves, gates = evaluator.support(net)
        for leaf in leaves:
            value = evaluator.values[leaf]
            if value in (0, MASK):
                values[leaf] = full if value else 0
            elif value in patterns:
                values[leaf] = patterns[value]
            else:
                values[leaf] = ~patterns[~value & MASK] & full
        results.append(evaluate_cone(evaluator, net, values, full))
    return results[0] == ((~results[1] & full) if complement else results[1])


def evaluate_cone(evaluator, net, values, full):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        master, pins = evaluator.netlist.insts[evaluator.driver[current]]
        cell = evaluator.cells[master]
        waiting = [pins[pin] for pin in cell.inputs if pin in pins and pins[pin] not in values]
        if waiting:
            stack.extend(waiting)
            continue
        env = {"ONE": full}
        env.update({pin: values.get(pins.get(pin), 0) for pin in cell.inputs})
        for pin, code in cell.outputs.items():
            if pin in pins and code is not None:
                values[pins[pin]] = eval(code, {}, env) & full
        stack.pop()
    return values[net]


# SPARE MIX
class SpareType:
    def __init__(self, master, cell):
        self.master = master
        self.pins = list(cell.inputs)
        self.output = next(iter(cell.outputs))
        self.code = cell.outputs[self.output]
        # Pins that can be swapped without changing the function share a class
        tables = {}
        for values in itertools.product((0, 1), repeat=len(self.pins)):
            tables[values] = self.evaluate(dict(zip(self.pins, values)), 1)
        classes = []
        for index, pin in enumerate(self.pins):
            for members in classes:
                other = self.pins.index(members[0])
                if all(tables[values] == tables[tuple(values[other] if position == index else values[index]
                                                      if position == other else value
                                                      for position, value in enumerate(values))]
                       for values in tables):
                    members.append(pin)
                    break
            else:
                classes.append([pin])
        self.classes = classes

    def evaluate(self, env, full):
        env = dict(env)
        env["ONE"] = full
        return eval(self.code, {}, env) & full


def truth_tables(count):
    """Words of a k-input truth table, one per leaf."""
    size = 1 << count
    words = []
    for index in range(count):
        word = 0
        for row in range(size):
            if row >> index & 1:
                word |= 1 << row
        words.append(word)
    return words, (1 << size) - 1


class Matcher:
    """Truth tables of the spare types with their pins on leaves, complements or ties.

    Built once for each leaf count. OA331's seven pins are tried up to four
    leaves only, where they already give every table that its pins can.
    """

    def __init__(self, spare_types):
        self.types = spare_types
        self.tables = {}

    def build(self, count):
        words, full = truth_tables(count)
        literals = [("leaf", j) for j in range(count)] + [("not", j) for j in range(count)] + [("tie", 0), ("tie", 1)]
        literal_words = [words[j] for j in range(count)] + [~words[j] & full for j in range(count)] + [0, full]
        found = {}
        for spare in self.types:
            if count > 4 and len(spare.pins) > 5:
                continue
            options = [list(itertools.combinations_with_replacement(range(len(literals)), len(members)))
                       for members in spare.classes]
            for choice in itertools.product(*options):
                picks = [pick for group in choice for pick in group]
                leaves = {literals[pick][1] for pick in picks if literals[pick][0] != "tie"}
                if len(leaves) != count:
                    continue
                env = {}
                for members, group in zip(spare.classes, choice):
                    for pin, pick in zip(members, group):
                        env[pin] = literal_words[pick]
                result = spare.evaluate(env, full)
                nots = frozenset(literals[pick][1] for pick in picks if literals[pick][0] == "not")
                ties = sum(1 for pick in picks if literals[pick][0] == "tie")
                for inverted in (False, True):
                    table = ~result & full if inverted else result
                    rank = (ties, len(spare.pins), spare.master)
                    entry = found.setdefault(table, {})
                    if (nots, inverted) not in entry or rank < entry[(nots, inverted)][0]:
                        pins = {pin: literals[pick] for members, group in zip(spare.classes, choice)
                                for pin, pick in zip(members, group)}
                        entry[(nots, inverted)] = (rank, spare.master, pins)
        self.tables[count] = found

    def match(self, table, count, complement_free):
        """Cheapest (rank, type, pin literals, output inverted) for a k-input table, or None.

        A literal is ('leaf', j), ('not', j), ('tie', 0) or ('tie', 1). The
        cost counts the cell, an inverter for the output if inverted, and one
        for each complemented leaf that the layout does not already carry.
        """
        if count not in self.tables:
            self.build(count)
        best = None
        for (nots, inverted), (rank, master, pins) in self.tables[count].get(table, {}).items():
            cost = 1 + int(inverted) + sum(1 for j in nots if not complement_free[j])
            full_rank = (cost,) + rank
            if best is None or full_rank < best[0]:
                best = (full_rank, master, pins, inverted)
        return best


# DIFFERENCE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1, held in both")
    parser.add_argument("--spare-flop", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of new nets and elements")
    parser.add_argument("--cone", required=True, help="cone written for eco/spare_eco.py")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore-output", action="append", default=[],
                        help="prefix of outputs left out of the check of the edited layout (scan outputs)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    cells = read_cells(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    variables = {}
    synth = read_verilog(args.synth)
    layout, comps, nets, port_nets = read_layout(args.def_path)
    # The DEF names every pin; only the inputs are free variables
    layout.ports &= synth.ports
    port_nets = {net: port for net, port in port_nets.items() if port in synth.ports}
    old = Evaluator(layout, cells, variables, constants, port_nets)
    problems = []

    def registers(evaluator):
        found = {}
        for name in evaluator.state_of:
            if name.startswith("spare_g"):
                continue
            found.setdefault(register_key(name), []).append(name)
        return found
    old_registers = registers(old)
    old_next = {}
    for key, names in old_registers.items():
        old_next.setdefault(old.next_state(names[0]), key)

    # Registers: new, or with another next state. A register that the layout
    # lacks but whose next state equals one of its registers' (the flow keeps
    # one of several equal registers) is that register, from the first clock
    # on; it is looked for again until no more are found.
    aliases = {}
    while True:
        new = Evaluator(synth, cells, variables, constants)
        new_registers = registers(new)
        found = 0
        for key, names in sorted(new_registers.items()):
            if key in old_registers or key in aliases:
                continue
            twin = old_next.get(new.next_state(names[0]))
            if twin is not None:
                aliases[key] = twin
                variables[("register", key)] = variables[("register", twin)]
                found += 1
        if not found:
            break
    # A register that no register, SRAM or output sees is dead logic, which the
    # flow removed
    loads = {}
    for name, (master, pins) in synth.insts.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is None or pin in cell.inputs:
                loads.setdefault(net, []).append(name)

    def observed(name):
        seen, stack = set(), [net for pin, net in synth.insts[name][1].items() if pin in cells[synth.insts[name][0]].outputs]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in synth.outputs:
                return True
            for load in loads.get(net, []):
                master, pins = synth.insts[load]
                cell = cells.get(master)
                if cell is None or cell.sequential:
                    return True
                stack.extend(pins[pin] for pin in cell.outputs if pin in pins)
        return False

    changed, added, unobserved = [], [], []
    for key, names in sorted(new_registers.items()):
        if len(names) != 1:
            problems.append(f"register {key} appears {len(names)} times in the synthesized netlist")
            continue
        if key in aliases:
            continue
        if key not in old_registers:
            if observed(names[0]):
                added.append(key)
            else:
                unobserved.append(key)
            continue
        next_new = new.next_state(names[0])
        for name in old_registers[key]:
            if old.next_state(name) != next_new:
                changed.append(key)
                break
    # Clock gates and latches: the derivation replaces register data only, so a
    # change to a gate's enable, or a gate that one side lacks, stops it
    for name, (master, pins) in synth.insts.items():
        cell = cells.get(master)
        if cell is None or not cell.sequential or cell.state:
            continue
        if name not in layout.insts:
            problems.append(f"clock gate or latch {name} is not in the layout")
            continue
        old_pins = layout.insts[name][1]
        for pin in cell.inputs:
            if pin != "CLK" and pin in pins and new.value(pins[pin]) != old.value(old_pins.get(pin, "")):
                problems.append(f"input {pin} of clock gate or latch {name} changes")
    removed = sorted(set(old_registers) - set(new_registers) - set(aliases.values()))
    if problems:
        sys.exit("derive_cone: " + "\n  ".join(problems))
    if removed:
        sys.exit(f"derive_cone: {len(removed)} registers of the layout are gone, such as {removed[0]}; "
                 "a removed register is not a metal-only change here")
    if not changed and not added:
        sys.exit("derive_cone: no register's next state differs")

    # Nets of the layout by function, and the complements of each
    for name, (master, pins) in layout.insts.items():
        cell = cells.get(master)
        if cell and not cell.sequential and not name.startswith("spare_g"):
            for pin in cell.outputs:
                if pin in pins:
                    old.value(pins[pin])
    by_value = {}
    for net, value in old.values.items():
        if value in (0, MASK) or net not in nets:
            continue
        by_value.setdefault(value, []).append(net)

    # Among equal nets, the one whose driver is nearest the changed registers
    net_driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            cell = cells.get(comps.get(inst, {}).get("master"))
            if cell and pin in cell.outputs:
                net_driver[net] = inst
    anchors = [(comps[name]["x"], comps[name]["y"]) for key in changed for name in old_registers[key]]

    def nearness(net):
        inst = net_driver.get(net)
        if inst is None or not anchors:
            distance = float("inf") if anchors else 0.0
        else:
            distance = min(abs(comps[inst]["x"] - x) + abs(comps[inst]["y"] - y) for x, y in anchors)
        return (distance, len(nets.get(net, [])), net)

    complements = {}

    def complement_in_layout(layout_net):
        """A layout net equal to the complement of this one over its whole support."""
        if layout_net not in complements:
            complements[layout_net] = None
            for candidate in sorted(by_value.get(~old.value(layout_net) & MASK, []), key=nearness):
                if exact_equal(old, layout_net, old, candidate, True):
                    complements[layout_net] = candidate
                    break
        return complements[layout_net]

    # Cone of each changed or added register's data, over nets the layout has
    new_nodes = {}    # synthesized net -> (cell master, {pin: input net}, output pin)
    reused = {}       # synthesized net -> (layout net, complemented)
    confirm = []

    # A new register's output is a leaf that the layout does not have yet
    flop_output = {}
    for key in added:
        name = new_registers[key][0]
        master, pins = synth.insts[name]
        if "QN" not in pins or cells[master].state[0] != "IQN":
            sys.exit(f"derive_cone: new register {name} has no QN output of its state")
        flop_output[pins["QN"]] = f"{args.prefix}_{key.split('.')[-1]}_n"

    unconfirmed = []

    def confirmed(net, candidates, complemented):
        """The first candidate equal to the net over its whole support, else one too wide to tell."""
        wide = None
        for candidate in sorted(candidates, key=nearness):
            verdict = exact_equal(new, net, old, candidate, complemented)
            if verdict:
                return candidate
            if verdict is None and wide is None:
                wide = candidate
        if wide is not None:
            unconfirmed.append(net)
        return wide

    def walk(net):
        if net in reused or net in new_nodes or net in flop_output:
            return
        value = new.value(net)
        if value in (0, MASK):
            reused[net] = ("@tiehi" if value else "@tielo", False)
            return
        for complemented in (False, True):
            candidates = by_value.get(~value & MASK if complemented else value)
            if candidates is None:
                continue
            found = confirmed(net, candidates, complemented)
            if found is not None and (not complemented or new.driver.get(net) is None):
                reused[net] = (found, complemented)
                confirm.append(net)
                return
        name = new.driver.get(net)
        if name is None:
            sys.exit(f"derive_cone: {net} has no driver in the synthesized netlist and no equal in the layout")
        master, pins = synth.insts[name]
        cell = cells[master]
        output = next(pin for pin in cell.outputs if pins.get(pin) == net)
        new_nodes[net] = (master, {pin: pins[pin] for pin in cell.inputs if pin in pins}, output)
        for pin in cell.inputs:
            if pin in pins:
                walk(pins[pin])

    targets = {}
    for key in changed + added:
        name = new_registers[key][0]
        master, pins = synth.insts[name]
        targets[key] = pins["D"]
        walk(pins["D"])

    # COVER
    spare_masters = sorted({comp["master"] for name, comp in comps.items()
                            if name.startswith("spare_g") and comp["master"] in cells})
    matcher = Matcher([SpareType(master, cells[master]) for master in spare_masters
                       if not cells[master].sequential and len(cells[master].outputs) == 1
                       and cells[master].inputs])
    inverter = next((master for master in spare_masters if master.startswith("INV")), None)
    if inverter is None or args.spare_flop not in spare_masters:
        sys.exit("derive_cone: the spare mix has no inverter or no spare flop")

    def is_leaf(net):
        return net in reused or net in flop_output or net not in new_nodes

    def complement_free(net):
        if net in reused and not reused[net][0].startswith("@"):
            return complement_in_layout(reused[net][0]) is not None
        return False

    # The new cells as a graph of AND, OR, XOR and NOT over the leaves, so
    # that a cut can end inside a cell of many inputs
    graph = {}        # node -> ("leaf", net) or (operator, child, ...)
    node_of = {}
    hashed = {}

    def node(key):
        if key not in hashed:
            hashed[key] = len(graph)
            graph[hashed[key]] = key
        return hashed[key]

    def net_node(net):
        if net in node_of:
            return node_of[net]
        if is_leaf(net):
            node_of[net] = node(("leaf", net))
            return node_of[net]
        master, pins, output = new_nodes[net]
        text = cells[master].functions[output]
        node_of[net] = parse_function(text, {pin: net_node(pins[pin]) for pin in pins}, node)
        return node_of[net]

    cuts = {}

    def node_cuts(current):
        if current in cuts:
            return cuts[current]
        key = graph[current]
        if key[0] == "leaf":
            cuts[current] = {frozenset([current])}
            return cuts[current]
        result = {frozenset([current])}
        for combination in itertools.product(*[sorted(node_cuts(child), key=sorted) for child in key[1:]]):
            cut = frozenset().union(*combination)
            if len(cut) <= CUT_SIZE:
                result.add(cut)
        cuts[current] = result
        return result

    def cut_table(current, cut):
        leaves = sorted(cut)
        words, full = truth_tables(len(leaves))
        values = dict(zip(leaves, words))

        def evaluate(item):
            if item not in values:
                operator, *children = graph[item]
                inputs = [evaluate(child) for child in children]
                if operator == "not":
                    values[item] = ~inputs[0] & full
                elif operator == "and":
                    values[item] = inputs[0] & inputs[1]
                elif operator == "or":
                    values[item] = inputs[0] | inputs[1]
                elif operator == "xor":
                    values[item] = inputs[0] ^ inputs[1]
                else:
                    values[item] = full if operator == "one" else 0
            return values[item]
        return leaves, evaluate(current)

    def leaf_complement_free(item):
        key = graph[item]
        return key[0] == "leaf" and complement_free(key[1])

    best_cover = {}

    def cover(current):
        if current in best_cover:
            return best_cover[current]
        best = None
        for cut in node_cuts(current):
            if cut == frozenset([current]):
                continue
            leaves, table = cut_table(current, cut)
            found = matcher.match(table, len(leaves), [leaf_complement_free(leaf) for leaf in leaves])
            if found is None:
                continue
            rank, master, pins, inverted = found
            cost = rank[0] + sum(cover(leaf)[0] for leaf in leaves if graph[leaf][0] != "leaf")
            candidate = (cost, rank, leaves, master, pins, inverted)
            if best is None or candidate[:2] < best[:2]:
                best = candidate
        if best is None:
            sys.exit(f"derive_cone: no cut of node {graph[current]} matches a spare type")
        best_cover[current] = best
        return best

    # Elements of the cone in the form of eco/spare_eco.py
    gates, flops, order, cone_nets, moves, ties = [], [], [], {}, [], []
    layout_driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst in comps and cells.get(comps[inst]["master"]) \
                    and pin in cells[comps[inst]["master"]].outputs:
                layout_driver[net] = f"{inst}/{pin}"
    made = {}
    inverters = {}
    count = itertools.count(1)

    def layout_net_of(net):
        layout_net, complemented = reused[net]
        if layout_net.startswith("@"):
            return layout_net
        if not complemented:
            cone_nets[layout_net] = layout_driver.get(layout_net, "PIN")
            return layout_net
        return inverted_net(layout_net)

    def inverted_net(layout_net):
        found = complement_in_layout(layout_net)
        if found is not None:
            cone_nets[found] = layout_driver.get(found, "PIN")
            return found
        if layout_net not in inverters:
            cone_nets.setdefault(layout_net, layout_driver.get(layout_net, "PIN"))
            name = f"{args.prefix}_n{next(count)}"
            gates.append({"name": name, "master": inverter, "function": f"~{layout_net}",
                          "pins": {"A": layout_net, "Y": f"{name}_y"}})
            inverters[layout_net] = f"{name}_y"
        return inverters[layout_net]

    def build(item):
        """The layout-side net that carries a graph node's function."""
        if item in made:
            return made[item]
        key = graph[item]
        if key[0] == "leaf":
            made[item] = made_leaf.get(key[1]) or layout_net_of(key[1])
            return made[item]
        cost, rank, leaves, master, pins, inverted = cover(item)
        leaf_nets = [build(leaf) for leaf in leaves]
        name = f"{args.prefix}_g{next(count)}"
        output = f"{name}_y"
        wiring = {}
        for pin, (kind, value) in pins.items():
            if kind == "leaf":
                wiring[pin] = leaf_nets[value]
            elif kind == "not":
                wiring[pin] = inverted_net_of_built(leaves[value], leaf_nets[value])
            else:
                wiring[pin] = "@tiehi" if value else "@tielo"
        wiring[matcher_output(master)] = output
        gates.append({"name": name, "master": master,
                      "function": f"a cut of the synthesized cone over {', '.join(leaf_nets)}", "pins": wiring})
        if inverted:
            inv_name = f"{args.prefix}_n{next(count)}"
            gates.append({"name": inv_name, "master": inverter, "function": f"~{output}",
                          "pins": {"A": output, "Y": f"{inv_name}_y"}})
            output = f"{inv_name}_y"
        made[item] = output
        return output

    def inverted_net_of_built(leaf, built):
        if graph[leaf][0] == "leaf" and built in nets:
            return inverted_net(built)
        key = ("built", built)
        if key not in inverters:
            name = f"{args.prefix}_n{next(count)}"
            gates.append({"name": name, "master": inverter, "function": f"~{built}",
                          "pins": {"A": built, "Y": f"{name}_y"}})
            inverters[key] = f"{name}_y"
        return inverters[key]

    def matcher_output(master):
        return next(spare.output for spare in matcher.types if spare.master == master)

    made_leaf = dict(flop_output)
    data_nets = {key: build(net_node(targets[key])) for key in changed + added}
    for key in added:
        name = new_registers[key][0]
        master, pins = synth.insts[name]
        flops.append({"name": key.split(".")[-1], "master": args.spare_flop, "function": key,
                      "pins": {"D": data_nets[key], "QN": flop_output[pins["QN"]]}})
    dead_gates = []
    for key in changed:
        for name in old_registers[key]:
            master, pins = layout.insts[name]
            moves.append({"inst": name, "pin": "D", "from": pins["D"], "to": data_nets[key]})
    # Logic of the layout left without a load
    loads = {}
    for net, connections in nets.items():
        loads[net] = {(inst, pin) for inst, pin in connections
                      if inst != "PIN" and cells.get(comps.get(inst, {}).get("master"))
                      and pin in cells[comps[inst]["master"]].inputs}
    for move in moves:
        loads[move["from"]].discard((move["inst"], move["pin"]))
    # The cone's own inputs are loads too
    for element in gates + flops:
        for pin, net in element["pins"].items():
            if net in loads and pin not in ("Y", "QN"):
                loads[net].add((element["name"], pin))
    ports_out = {net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    queue = [move["from"] for move in moves]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in ports_out or net not in layout_driver:
            continue
        inst = layout_driver[net].split("/")[0]
        master, pins = layout.insts[inst]
        if cells[master].sequential or inst in dead_gates or inst.startswith("spare_g"):
            continue
        if any(loads.get(pins[pin]) or pins[pin] in ports_out for pin in cells[master].outputs if pin in pins):
            continue
        dead_gates.append(inst)
        for pin in cells[master].inputs:
            if pin in pins:
                ties.append({"inst": inst, "pin": pin, "from": pins[pin]})
                loads[pins[pin]].discard((inst, pin))
                queue.append(pins[pin])

    # CHECK OF THE EDITED LAYOUT
    # The layout with the cone applied, evaluated on the same words: every
    # register's next state and every output must equal the synthesized
    # netlist's. Ties become constants; the new flop takes its register's
    # state variable, with scan held off.
    edited = Netlist()
    edited.ports = set(layout.ports)
    for name, (master, pins) in layout.insts.items():
        edited.add(name, master, dict(pins))

    def constant(net):
        return {"@tielo": "1'b0", "@tiehi": "1'b1"}.get(net, net)
    for gate in gates:
        edited.add(f"{gate['name']}$gate", gate["master"], {pin: constant(net) for pin, net in gate["pins"].items()})
    for flop in flops:
        pins = {pin: constant(net) for pin, net in flop["pins"].items()}
        pins.update({"SE": "1'b0", "SI": "1'b0", "CLK": "1'b0"})
        edited.add(f"{flop['function']}$eco", flop["master"], pins)
    for move in moves:
        edited.insts[move["inst"]][1][move["pin"]] = move["to"]
    for tie in ties:
        edited.insts[tie["inst"]][1][tie["pin"]] = "1'b0"
    check = Evaluator(edited, cells, variables, constants, port_nets)
    check_registers = registers(check)
    mismatches = []
    for key, names in sorted(new_registers.items()):
        if key in unobserved or key in aliases:
            continue
        if key not in check_registers:
            mismatches.append(f"register {key} is missing from the edited layout")
            continue
        expected = new.next_state(names[0])
        for name in check_registers[key]:
            if check.next_state(name) != expected:
                mismatches.append(f"next state of {name}")
    outputs = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" and pin in synth.outputs and not pin.startswith(tuple(args.ignore_output or ["\0"])):
                outputs[pin] = net
    for port, net in sorted(outputs.items()):
        if check.value(net) != new.value(port):
            mismatches.append(f"output {port}")
    left_out = {port for port in synth.outputs if args.ignore_output and port.startswith(tuple(args.ignore_output))}
    if set(synth.outputs) - set(outputs) - left_out:
        mismatches.append(f"{len(set(synth.outputs) - set(outputs) - left_out)} outputs of the synthesized netlist "
                          "have no net in the layout")
    if mismatches:
        sys.exit(f"derive_cone: the edited layout differs from the synthesized netlist at {len(mismatches)} points, "
                 f"such as {'; '.join(mismatches[:5])}")
    checked = (f"derive_cone: edited layout equal to the synthesized netlist on the random words at "
               f"{sum(len(names) for names in check_registers.values())} registers and {len(outputs)} outputs")

    # Order for placement: gates with placed inputs first
    placed = set(cone_nets) | {move["from"] for move in moves}
    pending = [element["name"] for element in gates + flops]
    elements = {element["name"]: element for element in gates + flops}
    known = set(placed)
    while pending:
        for name in pending:
            element = elements[name]
            if any(net in known for net in element["pins"].values()):
                order.append(name)
                known.update(element["pins"].values())
                pending.remove(name)
                break
        else:
            sys.exit("derive_cone: an element of the cone has no placed net to aim at")

    cone = {"comment": f"Generated by eco/derive_cone.py from {args.synth} and {args.def_path}; do not edit.",
            "nets": dict(sorted(cone_nets.items())), "flops": flops, "gates": gates, "order": order,
            "moves": moves, "ties": ties}
    Path(args.cone).write_text(json.dumps(cone, indent=2) + "\n")
    report = {"changed_registers": changed, "added_registers": added,
              "registers_equal_to_a_layout_register": aliases,
              "new_registers_without_loads": unobserved,
              "synthesized_cone_cells": len(new_nodes), "nets_taken_from_layout": len(confirm),
              "matches_confirmed_exactly": len(confirm) - len(unconfirmed),
              "matches_too_wide_to_confirm": unconfirmed,
              "spare_gates": len(gates), "spare_flops": len(flops), "pins_moved": len(moves),
              "spare_types": sorted({gate["master"] for gate in gates}),
              "dead_gates": dead_gates,
              "edited_layout_check": "equal on the random words at every register and output", "undriven_nets_seen": sorted(new.free_nets | old.free_nets)[:20]}
    Path(args.report).write_text(json.dumps(report, indent=2) + "\n")
    print(f"derive_cone: changed {', '.join(changed) or 'none'}; new {', '.join(added) or 'none'}")
    print(f"derive_cone: synthesized cone {len(new_nodes)} cells; {len(confirm)} nets taken from the layout, "
          f"{len(confirm) - len(unconfirmed)} of them confirmed over their whole support")
    print(f"derive_cone: {len(gates)} spare gates ({', '.join(sorted(gate['master'] for gate in gates))}), "
          f"{len(flops)} spare flops, {len(moves)} pins moved, {len(dead_gates)} gates left dead")
    print(checked)


if __name__ == "__main__":
    main()

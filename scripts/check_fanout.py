#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

NAME_RULE = re.compile(r"^(rot|fidx|vld)_")
FLOP_CELL = re.compile(r"^(DFF|SDF)")
PASS_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"line {token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.tokens)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, widths):
        """Return the bits of a connection, most significant first; None marks a constant bit."""
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(widths))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if kind != "name":
            raise NetlistError(f"line {line}: unexpected '{value}' in a connection")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            else:
                low = high
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in widths and widths[value] is not None:
            high, low = widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin and len(words) > 1:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path, top):
    with open(path, errors="replace") as stream:
        parser = Parser(tokenize(stream.read()))
    modules = {}
    while not parser.done():
        kind, value, line = parser.take()
        if value != "module":
            raise NetlistError(f"line {line}: expected 'module', found '{value}'")
        name = parser.take()[1]
        parser.skip_statement()
        widths = {}
        ports = {}
        instances = []
        aliases = []
        while True:
            kind, value, line = parser.peek()
            if value == "endmodule":
                parser.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                parser.take()
                bus = parser.range() if parser.peek()[1] == "[" else None
                while True:
                    net = parser.take()[1]
                    widths[net] = bus
                    if value in ("input", "output", "inout"):
                        ports[net] = value
                    if parser.take()[1] == ";":
                        break
                continue
            if value == "assign":
                parser.take()
                left = parser.expression(widths)
                parser.take("=")
                right = parser.expression(widths)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"line {line}: assign of unequal widths")
                aliases.extend(zip(left, right))
                continue
            if kind != "name":
                raise NetlistError(f"line {line}: unexpected '{value}'")
            cell = parser.take()[1]
            if parser.peek()[1] == "#":
                raise NetlistError(f"line {line}: parameters on instance of {cell} are not supported")
            instance = parser.take()[1]
            parser.take("(")
            pins = {}
            while parser.peek()[1] != ")":
                if parser.peek()[1] != ".":
                    raise NetlistError(f"line {parser.peek()[2]}: connection by position on {instance}")
                parser.take(".")
                pin = parser.take()[1]
                parser.take("(")
                pins[pin] = [] if parser.peek()[1] == ")" else parser.expression(widths)
                parser.take(")")
                if parser.peek()[1] == ",":
                    parser.take()
            parser.take(")")
            parser.take(";")
            instances.append((cell, instance, pins))
        modules[name] = (widths, ports, instances, aliases)
    if top not in modules:
        raise NetlistError(f"module {top} is not in the netlist")
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cfp")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    lefs = list(arguments.lef)
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("check_fanout: FAIL: FLOW_HOME is not set and no --lef given")
            return 2
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))
    if not lefs:
        print("check_fanout: FAIL: no LEF file found for the pin directions")
        return 2
    if not os.path.isfile(arguments.netlist):
        print(f"check_fanout: FAIL: netlist {arguments.netlist} not found")
        return 2

    try:
        directions = read_lef_directions(lefs)
        modules = read_netlist(arguments.netlist, arguments.top)
    except (NetlistError, OSError, ValueError) as error:
        print(f"check_fanout: FAIL: {arguments.netlist}: {error}")
        return 2

    widths, ports, instances, aliases = modules[arguments.top]

    # NET ALIASES
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    for left, right in aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)

    # LOADS AND DRIVERS
    loads = {}
    outputs = {}
    for cell, instance, pins in instances:
        if cell in modules:
            print(f"check_fanout: FAIL: {instance} is a module ({cell}); a flat netlist is needed")
            return 2
        if cell not in directions:
            print(f"check_fanout: FAIL: cell {cell} of {instance} is in no LEF")
            return 2
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                print(f"check_fanout: FAIL: {cell} has no pin {pin} ({instance})")
                return 2
            for bit in bits:
                if bit is None:
                    continue
                net = find(bit)
                if direction == "OUTPUT":
                    outputs.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append((cell, instance))
    port_nets = {}
    for port, direction in ports.items():
        if direction == "output":
            bus = widths.get(port)
            bits = [port] if bus is None else [f"{port}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
            for bit in bits:
                port_nets[find(bit)] = port_nets.get(find(bit), 0) + 1

    def leaf_sinks(net, seen):
        count = port_nets.get(net, 0)
        for cell, instance in loads.get(net, []):
            if PASS_CELL.match(cell):
                if instance in seen:
                    continue
                seen.add(instance)
                for output in outputs.get(instance, []):
                    count += leaf_sinks(output, seen)
            else:
                count += 1
        return count

    # REGISTERS BY NAME
    results = []
    for cell, instance, pins in instances:
        leaf = re.split(r"[./]", instance)[-1]
        if not NAME_RULE.match(leaf) or not FLOP_CELL.match(cell):
            continue
        total = 0
        for output in outputs.get(instance, []):
            total += leaf_sinks(output, set())
        results.append((total, instance))

    if not results:
        print(f"check_fanout: FAIL: no rot_, fidx_ or vld_ register found in {arguments.netlist}")
        return 1
    results.sort(reverse=True)
    over = [result for result in results if result[0] > arguments.limit]
    for total, instance in results[:5]:
        print(f"check_fanout: {total:5d} leaf sinks  {instance}")
    if over:
        print(f"check_fanout: FAIL: {len(over)} of {len(results)} registers exceed {arguments.limit} leaf sinks,"
              f" worst {over[0][1]} with {over[0][0]}")
        return 1
    print(f"check_fanout: PASS: {len(results)} registers, worst {results[0][1]} with {results[0][0]}"
          f" leaf sinks (limit {arguments.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

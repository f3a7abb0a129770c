#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# Hold repair is the one user of RVT buffers and delay cells, so these are
# the hold buffers.
HOLD_CELL = re.compile(r"^(HB\d+xp67|BUFx2)_ASAP7_75t_R$")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLASSES = ("scan input", "functional", "port")


def fail(message):
    sys.exit(f"hold census: FAIL: {message}")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    if not ports:
        fail(f"no port declarations in {path}")

    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.strip().lstrip("\\")
        connections = PIN.findall(pins)
        if not connections:
            continue
        instances[name] = cell
        for pin, nets in connections:
            # A macro's bus pin takes a concatenation of nets.
            for net in nets.strip().strip("{}").split(","):
                net = net.strip().lstrip("\\").strip()
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    if not instances:
        fail(f"no cell instances in {path}")
    return ports, instances, drivers, loads


def port_of(net, ports):
    base = re.sub(r"\[\d+\]$", "", net)
    return base if base in ports else None


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by path class in a routed netlist.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    ports, instances, drivers, loads = read_netlist(args.netlist)

    holds = {name for name, cell in instances.items() if HOLD_CELL.match(cell)}
    output_net = {}
    input_net = {}
    for net, (name, pin) in drivers.items():
        if name in holds:
            output_net[name] = net
    for net, sinks in loads.items():
        for name, pin in sinks:
            if name in holds:
                input_net[name] = net
    missing = [name for name in holds if name not in output_net or name not in input_net]
    if missing:
        fail(f"{len(missing)} hold buffers with an unconnected pin, for example {missing[0]}")

    # Each buffer is judged by the start of its chain and by the pins at its end.
    def source(name):
        for _ in range(1000):
            net = input_net[name]
            if port_of(net, ports) == "input" or (net not in drivers and port_of(net, ports)):
                return "port"
            if net not in drivers:
                fail(f"net {net} before {name} has no driver")
            driver, pin = drivers[net]
            if driver not in holds:
                return instances[driver]
            name = driver
        fail(f"a loop of hold buffers through {name}")

    def sinks(name):
        found = set()
        frontier = [name]
        for _ in range(1000):
            if not frontier:
                return found
            following = []
            for buffer in frontier:
                net = output_net[buffer]
                if port_of(net, ports) and ports[port_of(net, ports)] == "output":
                    found.add("port")
                for load, pin in loads.get(net, []):
                    if load in holds:
                        following.append(load)
                    elif FLOP_CELL.match(instances[load]) and pin == "SI":
                        found.add("SI")
                    else:
                        found.add("other")
            frontier = following
        fail(f"a loop of hold buffers after {name}")

    def path_class(name):
        start = source(name)
        ends = sinks(name)
        if not ends:
            fail(f"hold buffer {name} drives nothing")
        if start == "port" or "port" in ends:
            return "port"
        if ends == {"SI"}:
            return "scan input"
        return "functional"

    counts = collections.Counter(path_class(name) for name in holds)
    cells = collections.Counter(instances[name] for name in holds)
    print(f"hold census: {args.netlist}")
    print(f"  {'class':<12} {'buffers':>8}")
    for name in CLASSES:
        print(f"  {name:<12} {counts[name]:>8}")
    print(f"  {'total':<12} {len(holds):>8}   of {len(instances)} cells")
    print("  cells: " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare cells of a routed DEF: count, area, leakage and reach."""

import argparse
import csv
import gzip
import math
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_g(\d+)_")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
REGISTER_MASTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")


def fail(message):
    print(f"spare cells: FAIL, {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if not match:
                    if "UNPLACED" in text:
                        continue
                    fail(f"unparsed component: {text[:80]}")
                name, master, status, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
            else:
                name = text.split()[1]
                head = text.split(" + ")[0]
                nets[name] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
    if units is None:
        fail("no UNITS in the DEF")
    return units, components, nets


def read_leakage(path):
    leakage = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            leakage[row["instance"].replace("\\", "")] = float(row["leakage_w"])
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True, help="flow/spare_cells.tcl, for the mix of a group")
    parser.add_argument("--power", help="sign-off's instances.tsv, for the leakage")
    parser.add_argument("--logic", nargs="+", default=["u_cfg_core.", "u_cfg_ring.", "u_core_reset_sync.", "u_ring_reset_sync."])
    parser.add_argument("--reach", type=float, default=20.0, help="um from a register of that logic to a spare of each type")
    parser.add_argument("--used", help="list of spares taken by metal-only changes (change, spare)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.mix) as stream:
        script = stream.read()
    match = re.search(r"set spare_mix \{([^}]*)\}", script)
    if not match:
        fail(f"no spare_mix in {args.mix}")
    mix = Counter(match.group(1).split())
    mix["TIELOx1_ASAP7_75t_L"] += 1

    sizes, pins = read_lef_sizes(args.lef)
    units, components, nets = read_def(args.def_path)

    used = set()
    if args.used:
        with open(args.used) as stream:
            for line in stream:
                words = line.split("#", 1)[0].split()
                if len(words) != 2:
                    if words:
                        fail(f"{args.used}: cannot read '{line.strip()}'")
                    continue
                used.add(words[1])

    groups = defaultdict(list)
    for name, (master, status, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    if not groups:
        fail("no spare cell in the DEF")

    # Each group complete, locked, inputs on its own tie net, outputs open
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    problems = []
    for group, names in sorted(groups.items()):
        masters = Counter(components[name][0] for name in names)
        if masters != mix:
            problems.append(f"group {group} holds {dict(masters - mix)} beyond the mix and lacks {dict(mix - masters)}")
        tie_net = pin_net.get((f"spare_g{group}_tielo", "L"))
        if tie_net is None:
            problems.append(f"group {group} has no tie net")
        for name in names:
            master, status = components[name][:2]
            if status != "FIXED":
                problems.append(f"{name} is {status}, not FIXED")
            if master not in pins:
                problems.append(f"{name}: {master} is in no LEF given")
                continue
            if name in used:
                wired = [pin for pin, direction in pins[master].items()
                         if direction == "OUTPUT" and pin_net.get((name, pin)) is not None]
                if not wired:
                    problems.append(f"{name} is listed as used but drives nothing")
                continue
            for pin, direction in pins[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and net != tie_net:
                    problems.append(f"{name}/{pin} is on {net}, not on the group's tie net")
                if direction == "OUTPUT" and net is not None and not (name.endswith("_tielo") and pin == "L"):
                    problems.append(f"{name}/{pin} drives {net}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} problems in the spare groups")

    spares = [name for names in groups.values() for name in names]
    count = Counter(components[name][0] for name in spares)
    area = sum(sizes[master][0] * sizes[master][1] * number for master, number in count.items())
    leakage = None
    if args.power:
        table = read_leakage(args.power)
        missing = [name for name in spares if name not in table]
        if missing:
            fail(f"{len(missing)} spare cells missing from {args.power}, such as {missing[0]}")
        leakage = sum(table[name] for name in spares)
        total_leakage = sum(table.values())

    def centre(name):
        master, status, x, y, orient = components[name]
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    # Reach from the registers of the handshake and synchronizers
    by_type = defaultdict(list)
    unknown = sorted(used - set(spares))
    if unknown:
        fail(f"{len(unknown)} spares of the used list are not in the DEF, such as {unknown[0]}")
    for name in spares:
        master = components[name][0]
        if not master.startswith("TIE") and name not in used:
            by_type[master].append(centre(name))
    registers = [name for name, (master, *_rest) in components.items()
                 if REGISTER_MASTER.match(master) and not SPARE.match(name)
                 and any(name.startswith(prefix) for prefix in args.logic)]
    if not registers:
        fail(f"no register matches {args.logic}")
    reach = {}
    second = {}
    for master, places in sorted(by_type.items()):
        worst = (0.0, None)
        worst_second = 0.0
        for register in registers:
            x, y = centre(register)
            distances = sorted(abs(x - px) + abs(y - py) for px, py in places)
            if distances[0] > worst[0]:
                worst = (distances[0], register)
            worst_second = max(worst_second, distances[1] if len(distances) > 1 else math.inf)
        reach[master] = worst
        second[master] = worst_second

    # Reach of the nearest group from every other register
    group_places = [centre(f"spare_g{group}_tielo") for group in groups]
    others = sorted(min(abs(x - px) + abs(y - py) for px, py in group_places)
                    for x, y in (centre(name) for name, (master, *_rest) in components.items()
                                 if REGISTER_MASTER.match(master) and not SPARE.match(name)))

    lines = [
        f"groups {len(groups)}",
        f"cells {len(spares)}",
        f"used {len(used)}, left out of the reach",
        f"area_um2 {area:.2f}",
    ]
    if leakage is not None:
        lines.append(f"leakage_uw {leakage * 1e6:.3f} of {total_leakage * 1e6:.1f} for the block")
    lines.append("cells_by_type " + " ".join(f"{master}={number}" for master, number in sorted(count.items())))
    lines.append(f"logic_registers {len(registers)} ({' '.join(args.logic)})")
    for master, (distance, register) in reach.items():
        lines.append(f"reach {master} {distance:.1f} um, worst from {register}; second spare {second[master]:.1f} um")
    lines.append(f"all_registers {len(others)}: nearest group within {others[len(others) // 2]:.1f} um at the median, "
                 f"{others[int(len(others) * 0.95)]:.1f} um at 95%, {others[-1]:.1f} um at most")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    far = {master: distance for master, (distance, register) in reach.items() if distance > args.reach}
    if far:
        fail(f"{len(far)} types lie over {args.reach} um from a register of that logic: {far}")
    print(f"spare cells: PASS, {len(groups)} groups, every type within {args.reach} um of all {len(registers)} registers")


if __name__ == "__main__":
    main()

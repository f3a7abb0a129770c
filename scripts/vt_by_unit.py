#!/usr/bin/env python3
import argparse
import collections
import re
import sys

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_ORDER = ("SLVT", "LVT", "RVT")
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>SL|L|R)$")

# Counted as the Vt check counts: fill, decap and tap cells and the SRAM
# macros are left out, spare cells stay in.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
OUTPUT_PIN = re.compile(r"^rd_out(\[|$)")

UNIT = re.compile(r"^(g_lane\[\d+\]\.[A-Za-z_]\w*|u_[A-Za-z_]\w*)\.")
SPARE = re.compile(r"^spare_g\d+_")
FLOW_CLASSES = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock_feed_|sram_clock_pad_)")),
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input\d+|output\d+)$|_buffer\d*$|^scan_out_buffer_")),
    ("repair", re.compile(r"^(rebuffer|remap|split|load_slew|wire|max_cap|max_length)\d+$")),
)

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DEF_NET = re.compile(r"^\s*-\s+(\S+)")
DEF_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg",
                    "supply0", "supply1"}


class InputError(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.sinks = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)

    def connect(self, net, inst, pin):
        if pin in OUTPUT_PINS or OUTPUT_PIN.match(pin):
            self.drivers[net].append(inst)
        else:
            self.sinks[net].append(inst)


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=True):
    layout = Layout(path)
    section = None
    expected = {}
    found = collections.Counter()
    net = None
    header = False
    with open(path) as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                    if section == "NETS" and not nets:
                        break
                    expected[section] = int(words[1])
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = DEF_COMPONENT.match(line)
                if match:
                    layout.masters[unescape(match.group(1))] = match.group(2)
                    found[section] += 1
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = unescape(DEF_NET.match(line).group(1))
                header = True
                found[section] += 1
            if not header:
                continue
            body = line.split("+", 1)[0]
            for inst, pin in DEF_PAIR.findall(body):
                if inst != "PIN":
                    layout.connect(net, unescape(inst), pin)
            if "+" in line or ";" in line:
                header = False
    if "COMPONENTS" not in expected:
        raise InputError(f"{path}: no COMPONENTS section")
    for name in expected:
        if found[name] != expected[name]:
            raise InputError(f"{path}: {name} lists {expected[name]}, read {found[name]}")
    if nets and "NETS" not in expected:
        raise InputError(f"{path}: no NETS section")
    return layout


def read_verilog(path, nets=True):
    layout = Layout(path)
    modules = 0
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if re.match(r"module\b", statement):
            modules += 1
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match or match.group(1) in VERILOG_KEYWORDS:
            continue
        name = unescape(match.group(2))
        layout.masters[name] = match.group(1)
        if nets:
            for pin, nets_text in VERILOG_PIN.findall(match.group(3)):
                # Bus pins of the SRAM macros are written as concatenations.
                for net in nets_text.strip("{} \n").split(","):
                    net = net.strip()
                    if net and "'" not in net:
                        layout.connect(unescape(net), name, pin)
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    return layout


def read_layout(path, nets=True):
    try:
        if path.endswith(".def"):
            layout = read_def(path, nets)
        elif path.endswith(".v"):
            layout = read_verilog(path, nets)
        else:
            raise InputError(f"{path}: neither .def nor .v")
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise InputError(str(error))
    if not layout.masters:
        raise InputError(f"{path}: no cells")
    return layout


def vt_of(master):
    if MACRO.match(master):
        return None
    match = CELL.match(master)
    if not match:
        raise InputError(f"cell of no known Vt: {master}")
    if PHYSICAL.match(match.group("base")):
        return None
    return VT_NAMES[match.group("vt")]


def counted(layout):
    cells = {}
    for name, master in layout.masters.items():
        vt = vt_of(master)
        if vt:
            cells[name] = vt
    if not cells:
        raise InputError(f"{layout.path}: no standard cells")
    return cells


def flow_class(name):
    for label, pattern in FLOW_CLASSES:
        if pattern.search(name):
            return label
    return None


def own_unit(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if SPARE.match(name):
        return "spare cells"
    if flow_class(name):
        return None
    return "top-level"


# ATTRIBUTION
# A flow cell without a unit in its name goes to the unit of the cells that
# it drives, through any further flow cells. Loads in more than one unit, or
# none, leave it unattributed.
def attribute(layout, names):
    outputs = collections.defaultdict(list)
    for net, drivers in layout.drivers.items():
        for driver in drivers:
            outputs[driver].append(net)
    result = {}
    for name in names:
        units = set()
        seen = {name}
        frontier = [name]
        while frontier and len(units) < 2:
            following = []
            for inst in frontier:
                for net in outputs.get(inst, ()):
                    for sink in layout.sinks.get(net, ()):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        unit = own_unit(sink)
                        if unit is None:
                            following.append(sink)
                        elif unit != "spare cells":
                            units.add(unit)
            frontier = following
        if len(units) == 1:
            result[name] = units.pop()
        elif units:
            result[name] = "unattributed, several units"
        else:
            result[name] = "unattributed, output ports"
    return result


def unit_table(layout):
    cells = counted(layout)
    units = {name: own_unit(name) for name in cells}
    flow_names = [name for name, unit in units.items() if unit is None]
    attributed = attribute(layout, flow_names)
    table = collections.defaultdict(collections.Counter)
    for name, vt in cells.items():
        unit = units[name]
        if unit is None:
            unit = attributed[name]
            table[unit]["flow " + vt] += 1
        table[unit][vt] += 1
    return cells, table


def unit_order(units):
    def key(unit):
        lane = re.match(r"g_lane\[(\d+)\]", unit)
        if lane:
            return (0, int(lane.group(1)), unit)
        if unit.startswith("u_"):
            return (1, 0, unit)
        if unit == "top-level":
            return (2, 0, unit)
        if unit == "spare cells":
            return (3, 0, unit)
        return (4, 0, unit)
    return sorted(units, key=key)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def print_units(layout, base):
    cells, table = unit_table(layout)
    total = len(cells)
    print(f"layout {layout.path}")
    print(f"{'unit':32} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT %':>7} "
          f"{'flow':>6} {'flow SL':>7}")
    for unit in unit_order(table):
        row = table[unit]
        size = sum(row[vt] for vt in VT_ORDER)
        flow = sum(row["flow " + vt] for vt in VT_ORDER)
        print(f"{unit:32} {size:7d} {row['SLVT']:6d} {row['LVT']:6d} {row['RVT']:6d} "
              f"{share(row['SLVT'], size):6.2f}% {flow:6d} {row['flow SLVT']:7d}")
    slvt = sum(1 for vt in cells.values() if vt == "SLVT")
    spares = sum(table["spare cells"][vt] for vt in VT_ORDER)
    spare_slvt = table["spare cells"]["SLVT"]
    print(f"{'total':32} {total:7d} {slvt:6d} "
          f"{sum(1 for vt in cells.values() if vt == 'LVT'):6d} "
          f"{sum(1 for vt in cells.values() if vt == 'RVT'):6d} {share(slvt, total):6.2f}%")
    print(f"without spare cells: SLVT {slvt - spare_slvt} of {total - spares}, "
          f"{share(slvt - spare_slvt, total - spares):.2f}%")

    if base is None:
        return
    base_cells, base_table = unit_table(base)
    print(f"\nagainst {base.path}")
    print(f"{'unit':32} {'cells':>7} {'cells':>7} {'SLVT':>6} {'SLVT':>6} {'change':>7}")
    for unit in unit_order(set(table) | set(base_table)):
        old = base_table[unit]
        new = table[unit]
        old_size = sum(old[vt] for vt in VT_ORDER)
        new_size = sum(new[vt] for vt in VT_ORDER)
        print(f"{unit:32} {old_size:7d} {new_size:7d} {old['SLVT']:6d} {new['SLVT']:6d} "
              f"{new['SLVT'] - old['SLVT']:+7d}")
    base_slvt = sum(1 for vt in base_cells.values() if vt == "SLVT")
    print(f"{'total':32} {len(base_cells):7d} {total:7d} {base_slvt:6d} {slvt:6d} "
          f"{slvt - base_slvt:+7d}")


# ORIGIN
# Each counted cell of the layout is either a synthesized cell, found by name
# in the synthesized netlist, or one that the flow added.
def origin_of(name, synth_vt):
    if name in synth_vt:
        return "synthesized"
    if SPARE.match(name):
        return "spare cell"
    label = flow_class(name)
    if label:
        return label
    if "_clone" in name:
        return "register clone"
    if re.search(r"\._\d+_$", name):
        return "rebuilt logic"
    return "other flow cell"


def print_origin(layout, synth):
    cells = counted(layout)
    synth_vt = counted(synth)
    table = collections.defaultdict(collections.Counter)
    swaps = collections.Counter()
    for name, vt in cells.items():
        origin = origin_of(name, synth_vt)
        table[origin][vt] += 1
        if origin == "synthesized" and synth_vt[name] != vt:
            swaps[(synth_vt[name], vt)] += 1
    kept = sum(1 for name in cells if name in synth_vt)
    print(f"layout {layout.path}, synthesized netlist {synth.path}")
    print(f"synthesized cells {len(synth_vt)}, {kept} of them in the layout, "
          f"{len(synth_vt) - kept} removed or renamed")
    print(f"{'origin':20} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6}")
    for origin in sorted(table, key=lambda item: (item != "synthesized", item)):
        row = table[origin]
        print(f"{origin:20} {sum(row.values()):7d} {row['SLVT']:6d} {row['LVT']:6d} {row['RVT']:6d}")
    print("Vt of synthesized cells, synthesis to layout:")
    for old in VT_ORDER:
        line = "  ".join(f"{new} {swaps[(old, new)]:6d}" for new in VT_ORDER if new != old)
        print(f"  from {old:5} {line}")


# STEPS
# Consecutive layouts of one build, such as the flow's stage databases written
# as DEF, compared cell by cell.
def print_steps(stages):
    previous = None
    print(f"{'step':22} {'cells':>7} {'SLVT':>6} {'SLVT %':>7} {'added':>6} {'SL':>5} "
          f"{'removed':>7} {'SL':>5} {'to SL':>6} {'from SL':>7} {'other Vt':>8}")
    for label, layout in stages:
        cells = counted(layout)
        slvt = sum(1 for vt in cells.values() if vt == "SLVT")
        if previous is None:
            print(f"{label:22} {len(cells):7d} {slvt:6d} {share(slvt, len(cells)):6.2f}%")
        else:
            added = [vt for name, vt in cells.items() if name not in previous]
            removed = [vt for name, vt in previous.items() if name not in cells]
            changed = [(previous[name], vt) for name, vt in cells.items()
                       if name in previous and previous[name] != vt]
            to_slvt = sum(1 for old, new in changed if new == "SLVT")
            from_slvt = sum(1 for old, new in changed if old == "SLVT")
            print(f"{label:22} {len(cells):7d} {slvt:6d} {share(slvt, len(cells)):6.2f}% "
                  f"{len(added):6d} {added.count('SLVT'):5d} {len(removed):7d} "
                  f"{removed.count('SLVT'):5d} {to_slvt:6d} {from_slvt:7d} "
                  f"{len(changed) - to_slvt - from_slvt:8d}")
        previous = cells


def main():
    parser = argparse.ArgumentParser(description="Standard cells by unit and Vt.")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="cells by unit and Vt")
    units.add_argument("layout", help="routed or placed DEF, or a flat gate-level netlist")
    units.add_argument("--base", help="a second layout to compare with")
    origin = commands.add_parser("origin", help="cells by origin against the synthesized netlist")
    origin.add_argument("layout")
    origin.add_argument("synth", help="synthesized netlist")
    steps = commands.add_parser("steps", help="changes from one stage layout to the next")
    steps.add_argument("stage", nargs="+", help="label=layout, in flow order")
    args = parser.parse_args()

    try:
        if args.command == "units":
            base = read_layout(args.base) if args.base else None
            print_units(read_layout(args.layout), base)
        elif args.command == "origin":
            print_origin(read_layout(args.layout, nets=False), read_layout(args.synth, nets=False))
        else:
            stages = []
            for item in args.stage:
                label, separator, path = item.partition("=")
                if not separator:
                    raise InputError(f"{item}: expected label=layout")
                stages.append((label, read_layout(path, nets=False)))
            if len(stages) < 2:
                raise InputError("steps needs at least two layouts")
            print_steps(stages)
    except InputError as error:
        print(f"vt_by_unit: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import statistics
import sys
import tomllib

# CELL CLASSES
# Every instance must fall in exactly one class, so a cell family that is not
# listed here stops the script rather than landing in other logic.
SRAM = re.compile(r"^fakeram_")
GATE = re.compile(r"^ICGx[\dp]+(DC)?_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF[HL]|DFF[HL]Q?N?|DFFASRHQN|ASYNC_DFFH|DHL|DLL)x\d+_ASAP7_75t_(R|L|SL)$")
HOLD_CELL = re.compile(r"^(HB\dxp67_ASAP7_75t_R|BUFx2_ASAP7_75t_R)$")
HOLD_NAME = re.compile(r"^hold\d+$")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL|TAPCELL_WITH_FILLER)_ASAP7_75t_(R|L|SL)$")
LOGIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|A2O1A1I|A2O1A1O1I|O2A1O1I|MAJ|MAJI|FA|HA|INV|CKINVDC|BUF|HB"
                   r"|TIEHI|TIELO)[0-9x]\w*_ASAP7_75t_(R|L|SL)$")

CLASSES = ["buffers ahead of gates", "buffers behind gates", "SRAM clock buffers", "SRAM clock gates", "clock gates",
           "registers", "hold buffers", "other logic", "SRAMs", "fill, decap, tap"]
CLOCK_CLASSES = CLASSES[:5]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter}"


class InputError(Exception):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


# POWER TABLE
def read_instances(path):
    rows = {}
    with opened(path) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{path}: line 1 is not the instance table's header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise InputError(f"{path}: line {number} is cut or malformed: {line.strip()[:80]!r}")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}: line {number} holds a figure that is not a number")
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise InputError(f"{path}: line {number}: parts do not add up to the total")
            if fields[0] in rows:
                raise InputError(f"{path}: line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# NETLIST
def read_netlist(path):
    with opened(path) as stream:
        text = stream.read()
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        kind, value = match.lastgroup, match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise InputError(f"{path}: line {line}: cannot read {text[position:position + 30]!r}")

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: ends inside a statement")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise InputError(f"{path}: line {token[2]}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def peek():
        if index >= len(tokens):
            raise InputError(f"{path}: ends inside a statement")
        return tokens[index]

    def connection():
        kind, value, line = peek()
        if value == "{":
            take()
            bits = []
            while True:
                bits.extend(connection())
                if take()[1] == "}":
                    return bits
        if kind == "number":
            take()
            return [None]
        if kind != "name":
            raise InputError(f"{path}: line {line}: unexpected {value!r} in a connection")
        take()
        if peek()[1] == "[":
            take()
            bit = take()[1]
            take("]")
            return [f"{value}[{bit}]"]
        return [value]

    take("module")
    take()
    while take()[1] != ";":
        pass
    ports = {}
    instances = {}
    while True:
        kind, value, line = peek()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            bus = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                bus = (high, low)
            while True:
                net = take()[1]
                if value != "wire":
                    bits = [net] if bus is None else [f"{net}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                    for bit in bits:
                        ports[bit] = value
                if take()[1] == ";":
                    break
            continue
        if value == "assign" or kind != "name":
            raise InputError(f"{path}: line {line}: {value!r} is not handled; a flat netlist of cells is needed")
        cell = take()[1]
        instance = take()[1]
        take("(")
        pins = {}
        while peek()[1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            pins[pin] = [] if peek()[1] == ")" else connection()
            take(")")
            if peek()[1] == ",":
                take()
        take(")")
        take(";")
        instances[instance] = (cell, pins)
    take("endmodule")
    if index != len(tokens):
        raise InputError(f"{path}: line {tokens[index][2]}: more than one module")
    return ports, instances


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with opened(path) as stream:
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


# ACTIVITY
def read_activity(path):
    activity = {}
    with opened(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith(ACTIVITY_TAIL):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path}: line {number} is not an activity entry: {line[:80]!r}")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}: line {number} holds a figure that is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
        else:
            raise InputError(f"{path}: cut short, the closing annotation loop is missing")
    if not activity:
        raise InputError(f"{path}: no activity entries")
    return activity


# LIBERTY PIN CAPACITANCE
def input_capacitance(paths, cells):
    """Farads of pin A of each named cell, from the first library that holds it, and the nominal supply."""
    found = {}
    volts = None
    for path in paths:
        with opened(path) as stream:
            text = stream.read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        scale = {"ff": 1e-15, "pf": 1e-12}.get(unit.group(2).lower()) * float(unit.group(1)) if unit else None
        nominal = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
        if nominal and volts is None:
            volts = float(nominal.group(1))
        for cell in cells - found.keys():
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            pin = re.compile(r"pin \(A\) \{[^}]*?\bcapacitance : ([\d.eE+-]+);").search(text, start)
            if not pin or scale is None:
                raise InputError(f"{path}: no input capacitance for {cell}")
            found[cell] = float(pin.group(1)) * scale
    if missing := cells - found.keys():
        raise InputError(f"no library gives the input capacitance of {', '.join(sorted(missing))}")
    if volts is None:
        raise InputError("no library states its nom_voltage")
    return found, volts


def libraries_of(power_script):
    with opened(power_script) as stream:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", stream.read(), re.M)
    if not match:
        raise InputError(f"{power_script}: no library list")
    return re.findall(r'"([^"]+)"', match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off folder of one run, e.g. build/signoff/cfp3")
    parser.add_argument("--instances", help="instead of power/instances.tsv of the folder")
    parser.add_argument("--netlist", help="instead of layout/final.v of the folder")
    parser.add_argument("--limits", default="signoff/cfp.limits.toml")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    lefs = list(args.lef)
    if not lefs and os.environ.get("FLOW_HOME"):
        lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    if not lefs:
        print("power: FAIL, no LEF for the pin directions (FLOW_HOME or --lef)")
        return 2

    try:
        rows = read_instances(args.instances or os.path.join(args.signoff, "power/instances.tsv"))
        ports, instances = read_netlist(args.netlist or os.path.join(args.signoff, "layout/final.v"))
        activity = read_activity(os.path.join(args.signoff, "activity/activity.tcl"))
        directions = read_directions(lefs)
        with opened(os.path.join(args.signoff, "report.json")) as stream:
            figures = json.load(stream)["figures"]
        with opened(args.limits) as stream:
            macro_mw = tomllib.loads(stream.read()).get("power", {}).get("macro_mw", {})
        libraries = libraries_of(os.path.join(args.signoff, "power/power.tcl"))
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power: FAIL, {error}")
        return 1

    # NETLIST AGAINST THE TABLE
    # Fill, decap and tap cells are in the power table but not in the netlist.
    logical = {name for name, row in rows.items() if not PHYSICAL.match(row[0])}
    if logical != instances.keys():
        extra = sorted(logical - instances.keys())[:3] + sorted(instances.keys() - logical)[:3]
        print(f"power: FAIL, the power table and the netlist hold different instances, e.g. {', '.join(extra)}")
        return 1
    if wrong := [name for name in instances if instances[name][0] != rows[name][0]][:3]:
        print(f"power: FAIL, the power table and the netlist differ in the cell of {', '.join(wrong)}")
        return 1

    # DRIVERS AND LOADS
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            print(f"power: FAIL, cell {cell} of {name} is in no LEF")
            return 1
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                print(f"power: FAIL, {cell} has no pin {pin} ({name})")
                return 1
            for bit in bits:
                if bit is None:
                    continue
                if direction == "OUTPUT":
                    driver[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))

    # CLOCK TRACE
    # Walk back from every clock pin through buffers and inverters to a clock
    # gate or a port. Anything else on the way means the trace is wrong.
    clock_cells = {}
    gate_of = {}
    root_of = {}

    def trace(net, sink):
        gate = None
        behind = []
        steps = 0
        while net not in ports:
            if net not in driver:
                raise InputError(f"the clock of {sink} stops at {net}, which has no driver")
            name, pin = driver[net]
            cell = instances[name][0]
            if GATE.match(cell) and pin == "GCLK":
                if gate is not None:
                    raise InputError(f"{sink} sits behind two clock gates ({gate}, {name})")
                gate = name
                net = instances[name][1]["CLK"][0]
            elif PASS_CELL.match(cell):
                if gate is None:
                    behind.append(name)
                else:
                    clock_cells[name] = "buffers ahead of gates"
                net = instances[name][1]["A"][0]
            else:
                raise InputError(f"the clock of {sink} passes {name} ({cell}), which is no buffer, inverter or gate")
            steps += 1
            if steps > 100:
                raise InputError(f"the clock of {sink} loops")
        for name in behind:
            clock_cells[name] = "buffers behind gates" if gate else "buffers ahead of gates"
        return gate, net

    flops = [name for name, (cell, _) in instances.items() if REGISTER.match(cell)]
    gates = [name for name, (cell, _) in instances.items() if GATE.match(cell)]
    srams = [name for name, (cell, _) in instances.items() if SRAM.match(cell)]
    try:
        for name in flops + gates:
            gate_of[name], root_of[name] = trace(instances[name][1]["CLK"][0], name)
        for name in srams:
            gate_of[name], root_of[name] = trace(instances[name][1]["clk"][0], name)
    except (InputError, KeyError, IndexError) as error:
        print(f"power: FAIL, {error}")
        return 1

    # SRAM CLOCKS
    # The gate and buffers that serve one SRAM alone, traced back from its
    # clock pin while each net has a single load.
    sram_feeds = set()
    sram_gates = set()
    for name in srams:
        net = instances[name][1]["clk"][0]
        while net in driver and len(loads.get(net, [])) == 1:
            owner, pin = driver[net]
            cell = instances[owner][0]
            if GATE.match(cell) and pin == "GCLK":
                sram_gates.add(owner)
                net = instances[owner][1]["CLK"][0]
            elif PASS_CELL.match(cell):
                sram_feeds.add(owner)
                net = instances[owner][1]["A"][0]
            else:
                break

    # CLASSES
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in CLASSES}
    members = {group: [] for group in CLASSES}
    for name, (cell, *watts) in rows.items():
        if SRAM.match(cell):
            group = "SRAMs"
        elif name in sram_feeds:
            group = "SRAM clock buffers"
        elif name in clock_cells:
            group = clock_cells[name]
        elif name in sram_gates:
            group = "SRAM clock gates"
        elif GATE.match(cell):
            group = "clock gates"
        elif REGISTER.match(cell):
            group = "registers"
        elif HOLD_CELL.match(cell) or HOLD_NAME.match(name):
            group = "hold buffers"
        elif PHYSICAL.match(cell):
            group = "fill, decap, tap"
        elif LOGIC.match(cell):
            group = "other logic"
        else:
            print(f"power: FAIL, {name} ({cell}) fits no class")
            return 1
        members[group].append(name)
        entry = totals[group]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += watts[column]

    # BREAKDOWN TABLE
    whole = sum(entry[4] for entry in totals.values())
    print(f"{'class':<22}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}{'share':>8}")

    def show(label, entry):
        mw = [value * 1e3 for value in entry[1:]]
        print(f"{label:<22}{entry[0]:>8}{mw[0]:>10.2f}{mw[1]:>11.2f}{mw[2]:>9.2f}{mw[3]:>10.2f}"
              f"{100 * entry[4] / whole:>7.1f}%")

    for group in CLOCK_CLASSES:
        show("  " + group, totals[group])
    show("clock tree", [sum(totals[group][column] for group in CLOCK_CLASSES) for column in range(5)])
    for group in CLASSES[len(CLOCK_CLASSES):]:
        show(group, totals[group])
    show("instances", [sum(entry[column] for entry in totals.values()) for column in range(5)])

    # AGAINST THE SIGN-OFF FIGURE
    added = 0.0
    for cell, milliwatts in macro_mw.items():
        copies = sum(1 for row in rows.values() if row[0] == cell)
        added += copies * milliwatts
        print(f"power.macro_mw adds {milliwatts:.2f} mW to each of {copies} {cell}: {copies * milliwatts:.2f} mW")
    reported = figures.get("power_mw")
    if reported is None:
        print("power: FAIL, the sign-off report has no power_mw figure")
        return 1
    print(f"sign-off figure {reported:.2f} mW, instances {whole * 1e3:.2f} mW, macro allowance {added:.2f} mW")
    for column, part in enumerate(("internal", "switching", "leakage"), 1):
        mine = sum(entry[column] for entry in totals.values()) * 1e3
        print(f"  {part}: instances {mine:.3f} mW, sign-off {figures.get(part + '_power_mw', float('nan')):.3f} mW")
    if abs(reported - whole * 1e3 - added) > 0.01:
        print(f"power: FAIL, the instances and the macro allowance miss the sign-off figure by"
              f" {reported - whole * 1e3 - added:.3f} mW")
        return 1

    # CLOCK GATING
    def probability(pin):
        if pin not in activity:
            raise InputError(f"no activity for {pin}")
        return activity[pin]

    def family(name):
        return re.sub(r"\[\d+\]", "[*]", name)

    if not gates:
        print("power: FAIL, no clock gate in the netlist")
        return 1
    try:
        cycle_rate = {root: probability(root)[0] / 2 for root in set(root_of.values())}
        duty = {gate: probability(f"{gate}.ENA")[1] for gate in gates}
        scan = [gate for gate in gates if probability(f"{gate}.SE")[1] > 0]
        passed = {gate: probability(f"{gate}.GCLK")[0] / probability(f"{gate}.CLK")[0] for gate in gates}
        output_rate = {}
        for name in flops:
            cell = instances[name][0]
            output = next(pin for pin, direction in directions[cell].items() if direction == "OUTPUT")
            output_rate[name] = probability(f"{name}.{output}")[0] / 2 / cycle_rate[root_of[name]]
        enables = [probability(f"{name}.ce_in")[1] for name in srams]
    except InputError as error:
        print(f"power: FAIL, {error}")
        return 1

    print()
    gated = [name for name in flops if gate_of[name]]
    print(f"flops behind a clock gate: {len(gated)} of {len(flops)} ({100 * len(gated) / len(flops):.1f}%)")
    for root in sorted(cycle_rate):
        count = sum(1 for name in flops if root_of[name] == root)
        behind = sum(1 for name in gated if root_of[name] == root)
        if count:
            print(f"  {root}: {behind} of {count} ({100 * behind / count:.1f}%)")

    fanout = {gate: 0 for gate in gates}
    for name in gated:
        fanout[gate_of[name]] += 1
    values = sorted(duty.values())
    weighted = sum(duty[gate] * fanout[gate] for gate in gates) / max(1, len(gated))
    print(f"clock gates: {len(gates)}, {min(fanout.values())} to {max(fanout.values())} flops each,"
          f" test enable high on {len(scan)}")
    print(f"enable duty: min {values[0]:.3f}, median {statistics.median(values):.3f},"
          f" mean {statistics.fmean(values):.3f}, max {values[-1]:.3f}, flop-weighted mean {weighted:.3f}")
    print(f"edges passed (GCLK over CLK toggles): min {min(passed.values()):.3f},"
          f" mean {statistics.fmean(passed.values()):.3f}, max {max(passed.values()):.3f}")

    # REGISTERS BY CLOCK
    # Output toggles count per clock cycle of the register's own clock, so a
    # low figure on an ungated register means edges that change nothing.
    print()
    print(f"{'registers by clock':<48}{'gates':>6}{'flops':>7}{'duty':>7}{'mW':>8}{'out/cycle':>10}")
    by_clock = {}
    for name in flops:
        key = family(gate_of[name]) if gate_of[name] else f"{root_of[name]} ungated: {family(name.split('.')[0])}"
        by_clock.setdefault(key, []).append(name)
    for key, names in sorted(by_clock.items(), key=lambda item: -sum(rows[name][4] for name in item[1])):
        owners = sorted({gate_of[name] for name in names if gate_of[name]})
        mean_duty = f"{statistics.fmean(duty[gate] for gate in owners):.3f}" if owners else "1"
        watts = sum(rows[name][4] for name in names)
        toggles = statistics.fmean(output_rate[name] for name in names)
        print(f"{key:<48}{len(owners) or '':>6}{len(names):>7}{mean_duty:>7}{watts * 1e3:>8.2f}{toggles:>10.3f}")

    print()
    sram_gated = [name for name in srams if gate_of[name]]
    print(f"SRAMs behind a clock gate: {len(sram_gated)} of {len(srams)}; ce_in high: min {min(enables):.3f},"
          f" mean {statistics.fmean(enables):.3f}, max {max(enables):.3f};"
          f" internal {totals['SRAMs'][1] * 1e3:.2f} mW")

    # HOLD BUFFERS ON THE WORKLOAD
    # Removing a buffer keeps its output net, which its driver then switches,
    # so only its internal and leakage power and the switching of its own
    # input pin are saved.
    hold = members["hold buffers"]
    in_hold = set(hold)
    try:
        capacitance, volts = input_capacitance(libraries, {rows[name][0] for name in hold})
        pin_watts = sum(0.5 * capacitance[rows[name][0]] * volts ** 2 * probability(f"{name}.A")[0] for name in hold)
    except InputError as error:
        print(f"power: FAIL, {error}")
        return 1
    own = totals["hold buffers"]
    by_name = sum(1 for name in hold if HOLD_NAME.match(name))
    scan_only = 0
    for name in hold:
        net = instances[name][1]["Y"][0]
        sinks = []
        pending = [net]
        while pending:
            for load, pin in loads.get(pending.pop(), []):
                if load in in_hold:
                    pending.append(instances[load][1]["Y"][0])
                else:
                    sinks.append(pin)
        scan_only += bool(sinks) and all(pin == "SI" for pin in sinks)
    saving = (own[1] + own[3]) + pin_watts
    print(f"hold buffers: {own[0]} ({by_name} named hold, {scan_only} feed scan inputs only);"
          f" own power {own[4] * 1e3:.3f} mW, of which output switching {own[2] * 1e3:.3f} mW stays with the driver;"
          f" input pins {pin_watts * 1e3:.3f} mW; removable {saving * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

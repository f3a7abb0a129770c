#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys

RESERVED_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
DEFAULT_TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
RESERVE_SCRIPT = "flow/reserve_m7.tcl"


class InputError(Exception):
    pass


# RESERVATION RULE
def reservation_rule(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"findTrackGrid\s+\$m7\]\s+getGridX", text):
        raise InputError(f"{path}: no M7 track grid read")
    match = re.search(r"for\s*\{set index (\d+)\}\s*\{\$index < \[llength \$tracks\]\}\s*\{incr index (\d+)\}", text)
    if not match:
        raise InputError(f"{path}: no loop over the M7 tracks")
    return int(match.group(1)), int(match.group(2))


# TECHNOLOGY LEF
def read_tech(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    layers = {}
    vias = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) >= 2 and words[0] == "LAYER" and len(words) == 2 and index + 1 < len(lines):
            name = words[1]
            width = spacing = None
            routing = False
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                fields = lines[index].split()
                if fields[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                if fields[:1] == ["WIDTH"] and width is None:
                    width = float(fields[1])
                if fields[:1] == ["SPACING"] and len(fields) == 3 and spacing is None:
                    spacing = float(fields[1])
                index += 1
            if routing:
                layers[name] = (width, spacing)
        elif len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            shapes = []
            layer = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                fields = lines[index].replace(";", " ").split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (float(value) for value in fields[1:5])
                    shapes.append((layer, x1, y1, x2, y2))
                index += 1
            vias[name] = shapes
        index += 1
    return layers, vias


# DEF
def def_statements(path):
    # Yields (section, statement text) for every statement of the sections read.
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] in (["VIAS"], ["NONDEFAULTRULES"], ["NETS"], ["SPECIALNETS"], ["PINS"]) and len(words) >= 2:
                    section = words[0]
                    continue
                yield None, stripped
                continue
            if stripped.startswith("END " + section):
                if buffer:
                    raise InputError(f"{section}: statement without ';' at its end")
                yield section, None
                section = None
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")


def via_rule_shapes(fields, dbu):
    # Metal shapes of a generated via, relative to its origin.
    values = {}
    position = 0
    while position < len(fields):
        if fields[position] == "+":
            values[fields[position + 1]] = fields[position + 2:position + 8]
        position += 1
    bottom, _, top = values["LAYERS"][:3]
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"][:2])
    space_x, space_y = (int(value) for value in values["CUTSPACING"][:2])
    enclosure = [int(value) for value in values["ENCLOSURE"][:4]]
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"])[:2])
    origin = [int(value) for value in values.get("ORIGIN", ["0", "0"])[:2]]
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (enc_x, enc_y), (off_x, off_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        center_x = origin[0] + off_x
        center_y = origin[1] + off_y
        shapes.append((layer, (center_x - half_x - enc_x) / dbu, (center_y - half_y - enc_y) / dbu,
                       (center_x + half_x + enc_x) / dbu, (center_y + half_y + enc_y) / dbu))
    return shapes


def def_via_shapes(statement, dbu):
    fields = statement.replace(";", " ").split()
    name = fields[1]
    if "VIARULE" in fields:
        return name, via_rule_shapes(fields, dbu)
    shapes = []
    for match in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        layer = match.group(1)
        x1, y1, x2, y2 = (int(value) / dbu for value in match.group(2, 3, 4, 5))
        shapes.append((layer, x1, y1, x2, y2))
    if not shapes:
        raise InputError(f"via {name}: no shapes read")
    return name, shapes


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


SPECIAL_RECT = re.compile(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def routed_shapes(statement, special, dbu, layers, vias, widths):
    # Every routed wire and via of one net, as (layer, x1, y1, x2, y2) in microns.
    # Wires of a non-default rule take their width from widths.
    shapes = []
    if special:
        if re.search(r"\+\s*(POLYGON|SHIELD)\b", statement):
            raise InputError(f"polygon or shield wiring is not read: {statement[:120]}")
        for match in SPECIAL_RECT.finditer(statement):
            x1, y1, x2, y2 = (int(value) / dbu for value in match.group(2, 3, 4, 5))
            shapes.append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    text = re.sub(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", r" NEW ", statement)
    text = text.replace(";", " ")
    parts = re.split(r"\bNEW\b", text)[1:]
    for part in parts:
        part = re.split(r"\+\s*(?!SHAPE|MASK|STYLE)\w", part)[0]
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        if layer not in layers:
            raise InputError(f"unknown routing layer '{layer}' in: {statement[:120]}")
        width = widths.get(layer, layers[layer][0])
        if special:
            if position >= len(tokens) or not tokens[position].lstrip("-").isdigit():
                raise InputError(f"special wire without width in: {statement[:120]}")
            width = int(tokens[position]) / dbu
            position += 1
        previous = None
        virtual = False
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "+" or token == "TAPER":
                continue
            if token in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                position += 1
                continue
            if token.startswith("(") and previous is not None and tokens[position - 2] == "RECT":
                offsets = token.strip("()").split()
                if len(offsets) != 4:
                    raise InputError(f"cannot read RECT {token}")
                dx1, dy1, dx2, dy2 = (int(value) / dbu for value in offsets)
                shapes.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                continue
            if token.startswith("("):
                match = POINT.fullmatch(token)
                if not match:
                    raise InputError(f"cannot read point {token}")
                x = previous[0] if match.group(1) == "*" else int(match.group(1)) / dbu
                y = previous[1] if match.group(2) == "*" else int(match.group(2)) / dbu
                if previous is not None and width and not virtual:
                    extension = 0.0 if special else width / 2
                    half = width / 2
                    x1, x2 = sorted((previous[0], x))
                    y1, y2 = sorted((previous[1], y))
                    if x1 == x2:
                        shapes.append((layer, x1 - half, y1 - extension, x2 + half, y2 + extension))
                    else:
                        shapes.append((layer, x1 - extension, y1 - half, x2 + extension, y2 + half))
                previous = (x, y)
                virtual = False
            elif token == "RECT":
                continue
            elif token == "VIRTUAL":
                virtual = True
            elif token in vias:
                if previous is None:
                    raise InputError(f"via {token} before any point")
                columns = rows = 1
                step_x = step_y = 0.0
                if position < len(tokens) and tokens[position] == "DO":
                    columns, rows = int(tokens[position + 1]), int(tokens[position + 3])
                    step_x, step_y = int(tokens[position + 5]) / dbu, int(tokens[position + 6]) / dbu
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        base_x = previous[0] + column * step_x
                        base_y = previous[1] + row * step_y
                        for via_layer, x1, y1, x2, y2 in vias[token]:
                            shapes.append((via_layer, base_x + x1, base_y + y1, base_x + x2, base_y + y2))

                # A regular wire goes on in the via's other metal layer.
                other = {shape[0] for shape in vias[token] if shape[0] in layers} - {layer}
                if not special and len(other) == 1:
                    layer = other.pop()
                    width = widths.get(layer, layers[layer][0])
            else:
                raise InputError(f"cannot read '{token}' in: {statement[:160]}")
    return shapes


def pin_layers(statement):
    return re.findall(r"\+ LAYER (\S+)", statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF (or a placed one, for its power straps)")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), DEFAULT_TECH_LEF))
    parser.add_argument("--reserve-script", default=RESERVE_SCRIPT)
    args = parser.parse_args()

    try:
        first, step = reservation_rule(args.reserve_script)
        layers, vias = read_tech(args.tech_lef)
        if RESERVED_LAYER not in layers or None in layers[RESERVED_LAYER]:
            raise InputError(f"{args.tech_lef}: no width and spacing for {RESERVED_LAYER}")
        width, spacing = layers[RESERVED_LAYER]
        reach = width / 2 + spacing

        dbu = None
        rules = {}
        tracks = set()
        reserved = None
        counts = {"NETS": 0, "SPECIALNETS": 0, "PINS": 0}
        shapes_on_m7 = 0
        violations = []
        supply_signals = []
        for section, statement in def_statements(args.layout):
            if section is None:
                words = statement.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:2] == ["TRACKS", "X"] and words[-2:] == [RESERVED_LAYER, ";"]:
                    start, count, pitch = int(words[2]), int(words[4]), int(words[6])
                    tracks.update(start + index * pitch for index in range(count))
                continue
            if statement is None:
                continue
            if dbu is None:
                raise InputError("no UNITS ahead of the shapes")
            if section == "VIAS":
                name, shapes = def_via_shapes(statement, dbu)
                vias[name] = shapes
                continue
            if section == "NONDEFAULTRULES":
                rule = {}
                for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", statement):
                    rule[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3) or 0) / dbu)
                rules[statement.split()[1]] = rule
                continue
            if reserved is None:
                if not tracks:
                    raise InputError(f"no TRACKS X for {RESERVED_LAYER}")
                reserved = [x / dbu for x in sorted(tracks)[first::step]]
            if not statement.startswith("-"):
                raise InputError(f"{section}: cannot read '{statement[:80]}'")
            name = statement.split()[1]
            counts[section] += 1
            if section == "PINS":
                if RESERVED_LAYER in pin_layers(statement):
                    violations.append((name, "pin", None))
                continue

            # A net of a non-default rule keeps its own, wider spacing from the reserved wire.
            rule = {}
            match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
            if match:
                if match.group(1) not in rules:
                    raise InputError(f"net {name}: unknown rule {match.group(1)}")
                rule = rules[match.group(1)]
            net_reach = width / 2 + max(spacing, rule.get(RESERVED_LAYER, (0, 0))[1])
            widths = {layer: value[0] for layer, value in rule.items()}
            for layer, x1, y1, x2, y2 in routed_shapes(statement, section == "SPECIALNETS", dbu, layers, vias, widths):
                if section == "NETS" and layer in SUPPLY_LAYERS:
                    supply_signals.append((name, layer))
                if layer != RESERVED_LAYER:
                    continue
                shapes_on_m7 += 1
                low = bisect.bisect_left(reserved, x1 - net_reach)
                for centre in reserved[low:]:
                    if centre - net_reach + 1e-9 >= x2:
                        break
                    if x1 < centre + net_reach - 1e-9:
                        violations.append((name, f"({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f})", centre))
    except (OSError, UnicodeDecodeError, InputError, KeyError, ValueError, IndexError) as error:
        print(f"m7: FAIL, cannot read the layout ({error})")
        return 1

    if reserved is None or counts["PINS"] == 0 or counts["SPECIALNETS"] == 0:
        print(f"m7: FAIL, {args.layout} lacks PINS, SPECIALNETS or M7 tracks")
        return 1
    print(f"layout {args.layout}")
    print(f"reserved: {len(reserved)} of {len(tracks)} M7 tracks, index {first} on in steps of {step}, "
          f"x = {reserved[0]:.3f} + {reserved[1] - reserved[0]:.3f}k um, no shape within {reach:.3f} um of a centre")
    print(f"read: {counts['NETS']} nets, {counts['SPECIALNETS']} special nets, {counts['PINS']} pins, "
          f"{shapes_on_m7} wire and via shapes on {RESERVED_LAYER}")
    for name, where, centre in violations[:10]:
        on = f" on the track at x = {centre:.3f}" if centre is not None else ""
        print(f"  reserved track: {name} {where}{on}")
    for name, layer in supply_signals[:10]:
        print(f"  signal on {layer}: {name}")
    if violations or supply_signals:
        print(f"m7: FAIL, {len(violations)} shapes on reserved M7 tracks, {len(supply_signals)} signal shapes on M8 or M9")
        return 1
    print("m7: PASS, no shape on a reserved M7 track and no signal on M8 or M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())

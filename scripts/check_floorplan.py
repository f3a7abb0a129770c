#!/usr/bin/env python3
"""Holds a placed cfp layout (DEF) and flow/config.mk to the floorplan."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

MACRO = "fakeram_256x128"
LANES = 6
UTILIZATION_TOLERANCE = 1.0        # percentage points
WEST_GAP = (18.0, 22.0)            # um from the core's west edge to the first tile
CHANNEL = (8.0, 12.0)              # um between bank 0 and bank 1, and after bank 2
FRONT_DEPTH = 30.0                 # um; a macro this close to an edge shadows its pins
PIN_DEPTH = 0.1                    # um from a pin's placed point to its die edge
SHOWN = 20                         # misses printed for each check
ORIENTS = {"north": ("S", "FS", "S"), "south": ("FN", "N", "FN")}
PIN_SHIFT = 0.024                  # um a row may stand off the row grid to keep its pins on the M4 tracks
EAST_SOUTH_PORTS = ("ring_", "scan_", "test_mode", "core_rst_n")


class Layout:
    """The parts of a DEF that the floorplan is judged on, in microns."""

    def __init__(self, path):
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.pins = {}
        self.obstructions = {}
        self.special_wires = {}
        section = None
        statement = ""
        with open(path) as def_file:
            for line in def_file:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    self.header(words)
                    if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    self.special(words)
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    getattr(self, "add_" + section.lower())(statement.split())
                    statement = ""
        if self.dbu is None or self.die is None or not self.rows or not self.components:
            raise ValueError("no units, die area, rows or components")

    def um(self, value):
        return int(value) / self.dbu

    def header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.dbu = int(words[3])
        elif words[0] == "DIEAREA":
            self.die = tuple(self.um(words[index]) for index in (2, 3, 6, 7))
        elif words[0] == "ROW":
            x, y, count, step = self.um(words[3]), self.um(words[4]), int(words[7]), self.um(words[11])
            self.rows.append((x, y, x + count * step, y + outline.ROW_HEIGHT))
        elif words[0] == "TRACKS":
            start, count, step = self.um(words[2]), int(words[4]), self.um(words[6])
            for layer in words[8:words.index(";")]:
                self.tracks[(layer, words[1])] = [start + index * step for index in range(count)]

    def add_components(self, words):
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                self.components.append((words[1], words[2], self.um(words[at + 2]), self.um(words[at + 3]), words[at + 5]))
                return
        self.components.append((words[1], words[2], None, None, None))

    def add_pins(self, words):
        if "LAYER" not in words or "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            return
        layer = words[words.index("LAYER") + 1]
        placed = None
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                placed = (self.um(words[at + 2]), self.um(words[at + 3]))
        self.pins[words[1]] = (layer, placed)

    def add_blockages(self, words):
        if words[1] != "LAYER":
            return
        boxes = [tuple(self.um(words[index + offset]) for offset in (2, 3, 6, 7))
                 for index, word in enumerate(words) if word == "RECT"]
        self.obstructions.setdefault(words[2], []).extend(boxes)

    def special(self, words):
        match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", " ".join(words))
        if not match or match.group(2) == "0":
            return
        layer, width = match.group(1), self.um(match.group(2))
        x1, y1 = self.um(match.group(3)), self.um(match.group(4))
        x2 = x1 if match.group(5) == "*" else self.um(match.group(5))
        y2 = y1 if match.group(6) == "*" else self.um(match.group(6))
        half = width / 2
        box = (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
               max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0))
        self.special_wires.setdefault(layer, []).append(box)


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def close(first, second, tolerance=0.0005):
    return abs(first - second) <= tolerance


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, misses):
        if misses:
            self.failed += 1
            for miss in misses[:SHOWN]:
                print(f"FAIL {name}: {miss}")
            if len(misses) > SHOWN:
                print(f"FAIL {name}: and {len(misses) - SHOWN} more")
        else:
            self.passed += 1
            print(f"ok   {name}")


def on_track(value, tracks):
    if len(tracks) < 2:
        return True
    steps = (value - tracks[0]) / (tracks[1] - tracks[0])
    return abs(steps - round(steps)) < 0.01


def macro_box(component, sizes):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--config", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--netlist", help="synthesized netlist to count the cells from; "
                        "default the DEF's cells, which holds only before repair adds buffers")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    try:
        layout = Layout(args.def_file)
        settings = read_config(args.config)
        sizes = outline.lef_sizes(outline.platform_lefs(args.platform, [MACRO]))
        if args.netlist:
            counts = outline.netlist_masters(args.netlist)
        else:
            counts = {}
            for component in layout.components:
                counts[component[1]] = counts.get(component[1], 0) + 1
        if not counts:
            raise ValueError("no cells counted")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL input: cannot read {args.def_file}, {args.config} or the platform: {error!r}")
        print("0 passed, 1 failed")
        return 1

    check = Check()
    row_height = outline.ROW_HEIGHT
    site_width = outline.SITE_WIDTH

    # OUTLINE
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    misses = []
    for label, box in (("die", layout.die), ("core", core)):
        width, height = box[2] - box[0], box[3] - box[1]
        if abs(width - outline.ASPECT_RATIO * height) > site_width + 0.0005:
            misses.append(f"{label} {width:.3f} x {height:.3f} um is not {outline.ASPECT_RATIO} times as wide as tall")
    for key, box in (("DIE_AREA", layout.die), ("CORE_AREA", core)):
        wanted = [float(value) for value in settings.get(key, "").split()]
        if len(wanted) != 4 or not all(close(a, b) for a, b in zip(wanted, box)):
            misses.append(f"{key} in {args.config} is {settings.get(key)}, the layout has {' '.join(f'{v:.3f}' for v in box)}")
    check.judge("outline", misses)

    # UTILIZATION
    cells, macros = outline.cell_areas({master: count for master, count in counts.items() if master in sizes},
                                       sizes, lambda master: master == MACRO)
    unknown = sorted(master for master in counts if master not in sizes)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cells + macros) / core_area
    misses = [f"no size for {', '.join(unknown[:5])}"] if unknown else []
    if abs(utilization - 100 * outline.UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"{utilization:.2f}% ({cells:.0f} um2 of cells with scan flops, {macros:.0f} um2 of macros "
                      f"over {core_area:.0f} um2), target {100 * outline.UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE}")
    check.judge("utilization", misses)

    # MACROS
    rams = [component for component in layout.components if component[1] == MACRO]
    misses = []
    if len(rams) != 3 * LANES:
        misses.append(f"{len(rams)} {MACRO}, expected {3 * LANES}")
    placed = {}
    for component in rams:
        lane = re.search(r"g_lane\D*?(\d+)", component[0])
        bank = re.search(r"u_bank(\d)", component[0])
        if not lane or not bank or component[2] is None:
            misses.append(f"{component[0]} has no lane, bank or place")
            continue
        lane, bank = int(lane.group(1)), int(bank.group(1))
        side = "north" if lane < 3 else "south"
        box = macro_box(component, sizes)
        placed[(lane, bank)] = box
        if component[4] != ORIENTS[side][bank]:
            misses.append(f"{component[0]} is {component[4]}, expected {ORIENTS[side][bank]}")
        if side == "north" and not 0 <= core[3] - box[3] < row_height:
            misses.append(f"{component[0]} top {box[3]:.3f} is not flush with the core top {core[3]:.3f}")
        if side == "south" and not -0.0005 <= box[1] - core[1] <= PIN_SHIFT + 0.0005:
            misses.append(f"{component[0]} bottom {box[1]:.3f} is not within {PIN_SHIFT} um above the core bottom {core[1]:.3f}")
        off_grid = box[1] - core[1] - round((box[1] - core[1]) / row_height) * row_height
        if not (close(off_grid, 0) or close(abs(off_grid), PIN_SHIFT)):
            misses.append(f"{component[0]} stands {off_grid:.3f} um off the placement rows")
        pin_y = box[1] + 0.060 if component[4] in ("N", "FN") else box[3] - 0.060
        if not on_track(pin_y, layout.tracks.get(("M4", "Y"), [])):
            misses.append(f"{component[0]} has its pins off the M4 tracks")
    for row in ("north", "south"):
        lanes = range(3) if row == "north" else range(3, 6)
        for lane in lanes:
            if not all((lane, bank) in placed for bank in range(3)):
                continue
            bank0, bank1, bank2 = (placed[(lane, bank)] for bank in range(3))
            if not CHANNEL[0] <= bank1[0] - bank0[2] <= CHANNEL[1]:
                misses.append(f"lane {lane} channel between banks 0 and 1 is {bank1[0] - bank0[2]:.3f} um")
            if not close(bank2[0], bank1[2]):
                misses.append(f"lane {lane} banks 1 and 2 do not abut")
            following = (lane + 1, 0)
            if following in placed and lane % 3 != 2 and not CHANNEL[0] <= placed[following][0] - bank2[2] <= CHANNEL[1]:
                misses.append(f"lane {lane} channel after bank 2 is {placed[following][0] - bank2[2]:.3f} um")
        first = placed.get((lanes[0], 0))
        if first and not WEST_GAP[0] <= first[0] - core[0] <= WEST_GAP[1]:
            misses.append(f"{row} row starts {first[0] - core[0]:.3f} um from the west core edge")
    check.judge("macros", misses)

    # KEEP-OUTS
    misses = []
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    if halo_x <= 0 or halo_y <= 0:
        misses.append("MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y must be set above 0")
    for (lane, bank), box in placed.items():
        keep_out = (box[0] - halo_x + 0.0005, box[1] - halo_y + 0.0005, box[2] + halo_x - 0.0005, box[3] + halo_y - 0.0005)
        if any(overlaps(row, keep_out) for row in layout.rows):
            misses.append(f"lane {lane} bank {bank} has a placement row inside its halo")
    check.judge("keep-outs", misses)

    # PINS
    misses = []
    die = layout.die
    east_region = max((box[2] for box in placed.values()), default=core[2])
    band = (max((box[3] for (lane, _), box in placed.items() if lane >= 3), default=core[1]),
            min((box[1] for (lane, _), box in placed.items() if lane < 3), default=core[3]))
    mouths = sorted(box[0:3:2] for (lane, _), box in placed.items() if lane >= 3)
    mouths = [(left[1], right[0]) for left, right in zip(mouths, mouths[1:]) if right[0] - left[1] > 1.0]
    middle = (core[0] + core[2]) / 2
    clock_mouth = min(mouths, key=lambda mouth: abs((mouth[0] + mouth[1]) / 2 - middle), default=None)
    if not layout.pins:
        misses.append("the DEF has no signal pins")
    for name, (layer, position) in sorted(layout.pins.items()):
        if position is None:
            misses.append(f"{name} is not placed")
            continue
        x, y = position
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > PIN_DEPTH:
            misses.append(f"{name} at ({x:.3f}, {y:.3f}) lies on no die edge")
            continue
        if name.startswith("iq_"):
            wanted = edge == "west" and band[0] < y < band[1]
            where = "on the west edge in the band"
        elif name.startswith("hb_"):
            wanted = edge == "north" and x > east_region
            where = "on the north edge over the east region"
        elif name.startswith("out_"):
            wanted = edge == "east"
            where = "on the east edge"
        elif name == "clk_core":
            wanted = edge == "south" and clock_mouth is not None and clock_mouth[0] < x < clock_mouth[1]
            where = "at the south channel mouth nearest the middle"
        elif name.startswith(EAST_SOUTH_PORTS) or name in ("ring_clk", "ring_rst_n"):
            wanted = edge == "south" and (x > east_region or any(low < x < high for low, high in mouths))
            where = "on the south edge, in the east region or a channel mouth"
        else:
            wanted, where = False, "on a side of its own; the port has no rule"
        if not wanted:
            misses.append(f"{name} at ({x:.3f}, {y:.3f}) is not {where}")
        wanted_layer = "M4" if edge in ("west", "east") else "M5"
        if layer != wanted_layer:
            misses.append(f"{name} is on {layer}, expected {wanted_layer}")
        tracks = layout.tracks.get((layer, "Y" if edge in ("west", "east") else "X"), [])
        along = y if edge in ("west", "east") else x
        if not on_track(along, tracks):
            misses.append(f"{name} at ({x:.3f}, {y:.3f}) is off the {layer} tracks")
        for (lane, bank), box in placed.items():
            shadowed = {"west": box[0] - die[0], "east": die[2] - box[2],
                        "south": box[1] - die[1], "north": die[3] - box[3]}.get(edge, FRONT_DEPTH + 1)
            inside = box[1] <= y <= box[3] if edge in ("west", "east") else box[0] <= x <= box[2]
            if shadowed < FRONT_DEPTH and inside:
                misses.append(f"{name} at ({x:.3f}, {y:.3f}) is in front of lane {lane} bank {bank}")
    check.judge("pins", misses)

    # ROUTING LAYERS
    misses = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        misses.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    check.judge("routing layers", misses)

    # M7 RESERVATION
    misses = []
    tracks = layout.tracks.get(("M7", "X"), [])
    obstructions = layout.obstructions.get("M7", [])
    m7_width, m7_spacing = 0.032, 0.032
    if not tracks:
        misses.append("the DEF has no M7 tracks")
    for index, x in enumerate(tracks):
        covered = [box for box in obstructions if box[0] - 0.0005 <= x <= box[2] + 0.0005]
        full = any(box[1] <= die[1] + 0.0005 and box[3] >= die[3] - 0.0005 for box in covered)
        if index % 3 == 0 and not full:
            misses.append(f"reserved M7 track {index} at x {x:.3f} is not obstructed over the die height")
        if index % 3 != 0 and covered:
            misses.append(f"free M7 track {index} at x {x:.3f} is obstructed")
    reserved = tracks[::3]
    for box in layout.special_wires.get("M7", []):
        for x in reserved:
            if box[0] < x + m7_width / 2 + m7_spacing - 0.0005 and x - m7_width / 2 - m7_spacing + 0.0005 < box[2]:
                misses.append(f"M7 supply wire at x {box[0]:.3f}-{box[2]:.3f} comes within spacing of reserved track x {x:.3f}")
    check.judge("M7 reservation", misses)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL check_floorplan crashed: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)

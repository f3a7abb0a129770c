#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

MACRO_SIZE = {"fakeram_256x128": (16.72, 84.0)}


def fail(message):
    print(f"flow: FAIL, {message}")
    sys.exit(1)


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_metrics(folder, name):
    path = folder / name
    if not path.exists():
        fail(f"missing {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")


def metric(metrics, key, source):
    if key not in metrics:
        fail(f"{source} has no {key}")
    return metrics[key]


# DEF READING
def read_def(path):
    if not path.exists():
        fail(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and components and nets):
        fail(f"{path} lacks UNITS, DIEAREA, COMPONENTS or NETS")
    return int(units.group(1)), [int(v) for v in die.groups()], components.group(1), nets.group(1)


def macro_boxes(components, dbu):
    boxes = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, orient in pattern.findall(components):
        if master not in MACRO_SIZE:
            continue
        width, height = MACRO_SIZE[master]
        if orient in ("N", "S", "FN", "FS"):
            box = (int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
        else:
            box = (int(x), int(y), int(x) + round(height * dbu), int(y) + round(width * dbu))
        boxes.append((name, box))
    return boxes


def unrouted_nets(nets):
    count = 0
    first = None
    for entry in nets.split(" ;"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        pins = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
        if pins >= 2 and "ROUTED" not in entry:
            count += 1
            first = first or name
    return count, first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, type=Path, help="folder of the flow's stage metrics (*.json)")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = []

    # ROUTER
    route = read_metrics(args.logs, "5_2_route.json")
    drc = metric(route, "detailedroute__route__drc_errors", "5_2_route.json")
    if drc:
        misses.append(("flow_router_drc", f"{drc} router DRC violations"))

    # TIMING AND DESIGN RULES
    final = read_metrics(args.logs, "6_report.json")
    setup = metric(final, "finish__timing__setup__ws", "6_report.json")
    hold = metric(final, "finish__timing__hold__ws", "6_report.json")
    if setup < 0:
        misses.append(("flow_setup_slack", f"setup slack {setup:.1f} ps"))
    if hold < 0:
        misses.append(("flow_hold_slack", f"hold slack {hold:.1f} ps"))
    for kind in ("max_slew", "max_cap", "max_fanout"):
        count = metric(final, f"finish__timing__drv__{kind}", "6_report.json")
        if count:
            misses.append((f"flow_{kind}", f"{count} {kind} violations"))

    # MACROS AND NETS
    dbu, die, components, nets = read_def(args.def_file)
    boxes = macro_boxes(components, dbu)
    if len(boxes) != 18:
        misses.append(("flow_macros", f"{len(boxes)} placed SRAMs, 18 expected"))
    for name, box in boxes:
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            misses.append(("flow_macros", f"{name} lies outside the die"))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                misses.append(("flow_macros", f"{name} overlaps {other}"))
    count, first = unrouted_nets(nets)
    if count:
        misses.append(("flow_unrouted", f"{count} unrouted nets, first {first}"))

    open_misses = [(key, text) for key, text in misses if key not in pending]
    for key, text in misses:
        state = "listed" if key in pending else "miss"
        print(f"  {state:6s} {key}: {text}")
    print(f"flow: setup {setup:.1f} ps, hold {hold:.1f} ps, {drc} router DRC, {len(boxes)} SRAMs, {count} unrouted nets")
    if open_misses:
        fail(f"{len(open_misses)} misses not in {args.pending}, first {open_misses[0][0]}")
    print("flow: PASS")


if __name__ == "__main__":
    main()

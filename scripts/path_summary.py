import argparse
import collections
import json
import re
import statistics
import sys


class SummaryError(Exception):
    pass


UNIT = re.compile(r"^(g_lane\[\d+\]\.u_lane|u_\w+)\.")
STAGE = re.compile(r"\.p(\d\d)_")
LANE_STAGE = re.compile(r"\.u_lane\.(in|req|rd|mul|prod|sum|wr|seam|p01|vld|bank)_?")
SRAM = "fakeram_256x128"


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return "top"
    unit = match.group(1)
    return "lanes" if unit.startswith("g_lane") else unit


def stage_of(name):
    match = STAGE.search(name)
    if match:
        return f"p{match.group(1)}"
    match = LANE_STAGE.search(name)
    if match:
        return match.group(1)
    return "-"


def register(pin):
    return re.sub(r"(\$_\w+)?/\w+$", "", pin)


def read_paths(path):
    try:
        with open(path) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise SummaryError(f"{path}: {error}")
    if not checks:
        raise SummaryError(f"{path}: no paths")
    return checks


def read_endpoints(path):
    # Sign-off's timing facts: one setup slack (ns) for each endpoint
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "max", "setup"]:
                    if len(fields) < 6:
                        raise SummaryError(f"{path}: short slack line: {line.strip()}")
                    slacks[fields[5]] = float(fields[4]) * 1e3
    except OSError as error:
        raise SummaryError(f"{path}: {error}")
    except ValueError as error:
        raise SummaryError(f"{path}: {error}")
    if not slacks:
        raise SummaryError(f"{path}: no setup slack lines")
    return slacks


def limit_of(check):
    # What a path spends its time on, in the order that a fix would look
    points = check["source_path"]
    if not points:
        raise SummaryError(f"path to {check['endpoint']} has no points")
    start, end = points[0], points[-1]
    clock = check.get("source_clock_path") or []
    launch = clock[-1]["arrival"] if clock else 0.0
    data = end["arrival"] - launch
    cells = [point for point in points[1:] if "capacitance" in point]
    wire = 0.0
    for before, after in zip(points, points[1:]):
        if "capacitance" in before and "capacitance" not in after:
            wire += after["arrival"] - before["arrival"]
    fanout = max((point.get("fanout", 0) for point in points), default=0)
    reasons = []
    if start["cell"].startswith(SRAM) or end["cell"].startswith(SRAM):
        reasons.append("SRAM access")
    if check["type"] in ("output_delay",) or "/" not in start["pin"]:
        reasons.append("port")
    if "ICG" in end["cell"]:
        reasons.append("clock-gate enable")
    if fanout > 16:
        reasons.append("fanout")
    if data > 0 and wire / data > 0.25:
        reasons.append("wire")
    if not reasons:
        reasons.append("logic depth")
    return {
        "levels": len(cells),
        "data_ps": data * 1e12,
        "wire_ps": wire * 1e12,
        "clock_to_q_ps": (points[0]["arrival"] - launch) * 1e12 if clock else 0.0,
        "launch_cell": start["cell"],
        "fanout": fanout,
        "limit": ", ".join(reasons),
    }


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="paths as JSON, one per endpoint below a slack")
    parser.add_argument("--endpoints", help="sign-off's timing facts (sta.tsv), for the histogram")
    parser.add_argument("--worst", type=int, default=3, help="paths shown for each unit")
    args = parser.parse_args()

    try:
        checks = read_paths(args.paths)
        failing = [check for check in checks if check["slack"] < 0]
        by_unit = collections.defaultdict(list)
        by_stage = collections.defaultdict(list)
        for check in failing:
            name = check["endpoint"]
            by_unit[unit_of(name)].append(check["slack"] * 1e12)
            by_stage[(unit_of(name), stage_of(name))].append(check["slack"] * 1e12)

        print(f"endpoints below 0: {len(failing)}, TNS {sum(c['slack'] for c in failing) * 1e12:.0f} ps, "
              f"WNS {min((c['slack'] for c in checks)) * 1e12:.1f} ps")
        print()
        rows = [(unit, len(values), f"{sum(values):.0f}", f"{min(values):.1f}")
                for unit, values in sorted(by_unit.items(), key=lambda item: sum(item[1]))]
        print(table(rows, ("unit", "failing", "TNS ps", "WNS ps")))
        print()
        rows = [(unit, stage, len(values), f"{sum(values):.0f}", f"{min(values):.1f}")
                for (unit, stage), values in sorted(by_stage.items(), key=lambda item: sum(item[1]))]
        print(table(rows, ("unit", "end stage", "failing", "TNS ps", "WNS ps")))
        print()

        edges = [-50, -40, -30, -20, -10, 0, 10, 20, 30, 40, 50, 60]
        counts = collections.Counter()
        if args.endpoints:
            slacks = list(read_endpoints(args.endpoints).values())
            print(f"sign-off's endpoints: {len(slacks)}, below 0: {sum(1 for slack in slacks if slack < 0)}")
        else:
            slacks = [check["slack"] * 1e12 for check in checks]
        for slack in slacks:
            for low, high in zip(edges, edges[1:]):
                if low <= slack < high:
                    counts[(low, high)] += 1
        rows = [(f"{low} to {high}", counts[(low, high)], "#" * ((counts[(low, high)] + 19) // 20))
                for low, high in zip(edges, edges[1:])]
        print(table(rows, ("slack ps", "endpoints", "each # is 20")))
        print()

        worst = collections.defaultdict(list)
        for check in sorted(checks, key=lambda item: item["slack"]):
            unit = unit_of(check["endpoint"])
            if len(worst[unit]) < args.worst:
                worst[unit].append(check)
        rows = []
        for unit in sorted(worst, key=lambda name: worst[name][0]["slack"]):
            for check in worst[unit]:
                facts = limit_of(check)
                rows.append((unit, register(check["startpoint"]).split(".")[-1], register(check["endpoint"]).split(".")[-1],
                             f"{check['slack'] * 1e12:.1f}", facts["levels"], f"{facts['data_ps']:.0f}",
                             f"{facts['wire_ps']:.0f}", f"{facts['clock_to_q_ps']:.0f}",
                             facts["launch_cell"].replace("_ASAP7_75t", ""), facts["fanout"], facts["limit"]))
        print(table(rows, ("unit", "from", "to", "slack ps", "cells", "data ps", "wire ps", "clk-Q ps",
                           "launch", "fanout", "limit")))
    except SummaryError as error:
        print(f"path summary: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

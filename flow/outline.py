#!/usr/bin/env python3
"""Die and core outline of the cfp block from a synthesized netlist."""

import argparse
import math
import os
import re
import sys

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
ASPECT_RATIO = 1.4
UTILIZATION = 0.62
MARGIN_Y = 3.240                   # 12 rows
MARGIN_X = MARGIN_Y * ASPECT_RATIO  # 84 sites, so the die keeps the core's ratio

# The north SRAMs stand 312 rows minus 0.24 um tall, and their M4 pins fall on
# the M4 tracks only every 8 rows. With 8k + 4 rows the north and the south
# row can both sit flush with the core edge with their pins on track.
ROW_PERIOD = 8
ROW_PHASE = 4

SCAN_FLOP = "SDFHx1"
SCANNED = re.compile(r"^(DFFHQNx\d|DFFHQx\d)_(ASAP7_75t_\w+)$")
VT_TAGS = ("L", "R", "SL")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def platform_lefs(platform, macros):
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_TAGS]
    lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
    return lefs


def scan_master(master):
    match = SCANNED.match(master)
    return f"{SCAN_FLOP}_{match.group(2)}" if match else master


def netlist_masters(path):
    """Instance count of each master in a flat netlist."""
    counts = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def cell_areas(counts, sizes, is_macro):
    """Standard-cell area with scan flops, and macro area, in um2."""
    cells = macros = 0.0
    for master, count in counts.items():
        if is_macro(master):
            width, height = sizes[master]
            macros += count * width * height
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        width, height = sizes[scan_master(master)]
        cells += count * width * height
    return cells, macros


def outline(cells, macros):
    target = (cells + macros) / UTILIZATION
    rows = math.sqrt(target / ASPECT_RATIO) / ROW_HEIGHT
    rows = ROW_PERIOD * round((rows - ROW_PHASE) / ROW_PERIOD) + ROW_PHASE
    height = rows * ROW_HEIGHT
    sites = round(ASPECT_RATIO * height / SITE_WIDTH)
    width = sites * SITE_WIDTH
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + width, MARGIN_Y + height)
    die = (0.0, 0.0, width + 2 * MARGIN_X, height + 2 * MARGIN_Y)
    return die, core, rows, sites


def make_lines(die, core):
    def numbers(box):
        return " ".join(f"{value:.3f}" for value in box)
    return [f"export DIE_AREA  = {numbers(die)}", f"export CORE_AREA = {numbers(core)}"]


def update_config(path, lines):
    with open(path) as config:
        text = config.read()
    for line in lines:
        key = line.split()[1]
        text, found = re.subn(rf"^export {key}\s*=.*$", line, text, flags=re.M)
        if not found:
            sys.exit(f"outline: {path} has no {key} line")
    with open(path, "w") as config:
        config.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--macro", nargs="+", default=["fakeram_256x128"])
    parser.add_argument("--update", metavar="CONFIG", help="rewrite DIE_AREA and CORE_AREA in this config.mk")
    args = parser.parse_args()

    sizes = lef_sizes(platform_lefs(args.platform, args.macro))
    counts = netlist_masters(args.netlist)
    unknown = sorted(master for master in counts if master not in sizes)
    if not counts or unknown:
        sys.exit(f"outline: {args.netlist} has no cells, or cells of no known size: {' '.join(unknown[:10])}")
    cells, macros = cell_areas(counts, sizes, lambda master: master in args.macro)
    die, core, rows, sites = outline(cells, macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    print(f"# instances {sum(counts.values())}, cells {cells:.1f} um2 with scan flops, macros {macros:.1f} um2")
    print(f"# core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({sites} sites, {rows} rows), "
          f"ratio {(core[2] - core[0]) / (core[3] - core[1]):.4f}, utilization {100 * (cells + macros) / core_area:.2f}%")
    lines = make_lines(die, core)
    print("\n".join(lines))
    if args.update:
        update_config(args.update, lines)


if __name__ == "__main__":
    main()

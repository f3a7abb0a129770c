#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_m7_reserved import DEFAULT_TECH_LEF, RESERVE_SCRIPT, RESERVED_LAYER, InputError, read_tech, reservation_rule


# ABSTRACT
def read_abstract(path):
    # Size and every rectangle by layer, for the obstructions and the pins apart.
    size = None
    database = 1000
    shapes = {"OBS": [], "PIN": []}
    section = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                database = int(words[2])
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                section, layer = "OBS", None
            elif words[0] == "PIN":
                section, layer = "PIN", None
            elif words[0] == "END" and section == "OBS" and len(words) == 1:
                section = None
            elif words[0] == "END" and section == "PIN" and len(words) == 2:
                section = None
            elif words[0] == "LAYER" and section:
                layer = words[1]
            elif words[0] == "RECT" and section:
                values = [word for word in words[1:] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                x1, y1, x2, y2 = (round(float(value) * database) for value in values[:4])
                shapes[section].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "PATH", "VIA") and section:
                raise InputError(f"{path}:{number}: {words[0]} is not read")
    if size is None:
        raise InputError(f"{path}: no SIZE")
    return (round(size[0] * database), round(size[1] * database)), shapes, database


# LAYOUT TRACKS
def layout_tracks(path, layer):
    # The die and the x positions of the layer's tracks, in database units.
    die = None
    tracks = []
    dbu = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:2] == ["TRACKS", "X"] and words[-2:] == [layer, ";"]:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks += [start + index * step for index in range(count)]
    if die is None or dbu is None or not tracks:
        raise InputError(f"{path}: no UNITS, DIEAREA or TRACKS X for {layer}")
    return die, sorted(set(tracks)), dbu


# COVERAGE
def uncovered(rects, x_low, x_high, y_low, y_high, holes=()):
    # Parts of the box that no rectangle covers, holes apart, as (x1, x2, y1, y2).
    edges = {x_low, x_high}
    for _, x1, _, x2, _ in rects:
        edges.update(value for value in (x1, x2) if x_low < value < x_high)
    for low, high in holes:
        edges.update(value for value in (low, high) if x_low < value < x_high)
    edges = sorted(edges)
    gaps = []
    for left, right in zip(edges, edges[1:]):
        middle = (left + right) / 2
        if any(low <= middle <= high for low, high in holes):
            continue
        spans = sorted((y1, y2) for _, x1, y1, x2, y2 in rects if x1 <= left and x2 >= right)
        reached = y_low
        for y1, y2 in spans:
            if y1 > reached:
                break
            reached = max(reached, y2)
        if reached < y_high:
            gaps.append((left, right, reached, y_high))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", help="the block's LEF")
    parser.add_argument("--layout", required=True, help="DEF of the same layout, for its M7 tracks")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), DEFAULT_TECH_LEF))
    parser.add_argument("--reserve-script", default=RESERVE_SCRIPT)
    args = parser.parse_args()

    try:
        first, step = reservation_rule(args.reserve_script)
        layers, _ = read_tech(args.tech_lef)
        if RESERVED_LAYER not in layers or None in layers[RESERVED_LAYER]:
            raise InputError(f"{args.tech_lef}: no width and spacing for {RESERVED_LAYER}")
        (width, height), shapes, database = read_abstract(args.abstract)
        die, tracks, dbu = layout_tracks(args.layout, RESERVED_LAYER)
        if dbu != database:
            raise InputError(f"the layout counts {dbu} units a micron, the abstract {database}")
        if (die[2] - die[0], die[3] - die[1]) != (width, height):
            raise InputError(f"the abstract is {width} by {height}, the layout's die {die}")
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"abstract m7: FAIL, {error}")
        return 2

    # A reserved track must hold a wire of minimum width with the minimum
    # spacing to any shape of the block on either side, over the whole height.
    wire, spacing = layers[RESERVED_LAYER]
    reach = round((wire / 2 + spacing) * dbu)
    reserved = [x - die[0] for x in tracks[first::step]]
    openings = [(max(0, x - reach), min(width, x + reach)) for x in reserved]
    m7 = [shape for kind in ("OBS", "PIN") for shape in shapes[kind] if shape[0] == RESERVED_LAYER]
    blocked = []
    for x, (low, high) in zip(reserved, openings):
        for _, x1, y1, x2, y2 in m7:
            if x1 < high and x2 > low and y1 < height and y2 > 0:
                blocked.append((x, x1, y1, x2, y2))

    # The rest of M7 and every routing layer below it stay blocked.
    below = list(layers)[:list(layers).index(RESERVED_LAYER)]
    obstructions = shapes["OBS"]
    m7_gaps = uncovered([shape for shape in obstructions if shape[0] == RESERVED_LAYER], 0, width, 0, height, openings)
    open_below = [layer for layer in below
                  if uncovered([shape for shape in obstructions if shape[0] == layer], 0, width, 0, height)]

    unit = 1.0 / dbu
    print(f"abstract {args.abstract}, {width * unit:.3f} by {height * unit:.3f} um")
    print(f"reserved: {len(reserved)} of {len(tracks)} M7 tracks, x = {reserved[0] * unit:.3f} + "
          f"{(reserved[1] - reserved[0]) * unit:.3f}k um, each needing {2 * reach * unit:.3f} um free over the height")
    for x, x1, y1, x2, y2 in blocked[:10]:
        print(f"  track at x = {x * unit:.3f} blocked by RECT {x1 * unit:.3f} {y1 * unit:.3f} {x2 * unit:.3f} {y2 * unit:.3f}")
    for x1, x2, y1, y2 in m7_gaps[:10]:
        print(f"  M7 open between reserved tracks at x = {x1 * unit:.3f} to {x2 * unit:.3f}, y = {y1 * unit:.3f} to {y2 * unit:.3f}")
    for layer in open_below:
        print(f"  {layer} is not blocked over the whole die")
    if blocked or m7_gaps or open_below:
        print(f"abstract m7: FAIL, {len({shape[0] for shape in blocked})} reserved tracks blocked, "
              f"{len(m7_gaps)} openings elsewhere on M7, {len(open_below)} layers below open")
        return 1
    print(f"abstract m7: PASS, every reserved track open, the rest of M7 and {below[0]} to {below[-1]} blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())

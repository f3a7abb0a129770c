import argparse
import glob
import json
import os
import re

import klayout.db as db
import klayout.lay as lay

LAYER_COLORS = {"M1": 0x9467bd, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0x17becf,
                "M6": 0x8c564b, "M7": 0xbcbd22}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def master_sizes():
    sizes = {}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "*.lef")):
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, nets):
    # Placed instances and the routed segments of the named nets
    dbu = 1000.0
    placed = {}
    wires = []
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = float(words[3])
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    placed[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orientation)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    current = words[1].replace("\\", "")
                if current not in nets:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:TAPER\s+)?(.*)", line)
                if not match:
                    continue
                points = []
                route = re.sub(r"RECT\s*\([^)]*\)", "", match.group(2))
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", route):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
                if len(points) >= 2:
                    wires.append((match.group(1), points))
    return placed, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_def")
    parser.add_argument("base_def")
    parser.add_argument("summary")
    parser.add_argument("png")
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    summary = json.load(open(args.summary))
    nets = set(summary["nets_with_new_pins"])
    sizes = master_sizes()
    placed, wires = read_def(args.eco_def, nets)
    base, _ = read_def(args.base_def, set())
    new_cells = list(summary["new_cells"])
    removed = summary["removed_cells"]
    if not new_cells or any(name not in placed for name in new_cells):
        raise SystemExit("picture: the ECO cells are not all in " + args.eco_def)

    def box_of(entry):
        master, x, y, orientation = entry
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    window = db.DBox()
    for name in new_cells + [name for name in removed if name in base]:
        window += box_of(placed.get(name) or base[name])
    window = window.enlarged(args.margin, args.margin)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    cell_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    removed_layer = layout.layer(3, 0)
    text_layer = layout.layer(4, 0)
    wire_layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLORS)}
    for name, entry in placed.items():
        if PHYSICAL.match(entry[0]) or entry[0] not in sizes:
            continue
        box = box_of(entry)
        if not box.overlaps(window):
            continue
        top.shapes(new_layer if name in new_cells else cell_layer).insert(box)
        if name in new_cells:
            top.shapes(text_layer).insert(db.DText(entry[0].split("_ASAP7")[0], db.DTrans(box.left, box.top + 0.3)))
    for name in removed:
        if name in base:
            box = box_of(base[name])
            top.shapes(removed_layer).insert(box)
            top.shapes(text_layer).insert(db.DText("removed " + base[name][0].split("_ASAP7")[0],
                                                   db.DTrans(box.left, box.bottom - 1.2)))
    for layer_name, points in wires:
        if layer_name in wire_layers:
            path = db.DPath([db.DPoint(x, y) for x, y in points], 0.08)
            top.shapes(wire_layers[layer_name]).insert(path)

    # PICTURE
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("default-text-size", "0.8"), ("text-color", "#000000"), ("bitmap-oversampling", "2")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for source, color, dither in (("1/0", 0xc8c8c8, 0), ("2/0", 0xd62728, 0), ("3/0", 0x000000, 1), ("4/0", 0x000000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = color
        node.frame_color = 0x808080 if source == "1/0" else color
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    for index, (name, color) in enumerate(LAYER_COLORS.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{10 + index}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(window)
    height = round(args.width * window.height() / window.width())
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png}, {len(new_cells)} new cells, {len(removed)} removed, {len(wires)} wire segments "
          f"of {len(nets)} nets, window {window.width():.1f} by {window.height():.1f} um")


if __name__ == "__main__":
    main()

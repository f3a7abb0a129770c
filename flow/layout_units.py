import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# UNITS BY INSTANCE NAME
UNITS = [
    ("spare cells", ("spare_",), 0x00b050),
    ("lanes", ("g_lane",), 0x4e79a7),
    ("drain and normalizer", ("u_drain", "u_norm"), 0xf28e2b),
    ("contrast and sigma", ("u_contrast", "u_sigma"), 0x59a14f),
    ("persistence and output", ("u_persist", "p32_", "p33_", "p34_", "p35_"), 0xe15759),
    ("configuration", ("u_cfg_ring", "u_cfg_core"), 0xb07aa1),
    ("input, banks, tree and buffers", ("",), 0xbab0ac),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO_COLOR = 0x202020
SPARE_GROUP = re.compile(r"^spare_g(\d+)_")
SPARE_COLOR = 0x008040


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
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


def components(def_file):
    # (name, master, x, y, orientation) of every placed instance, and the die.
    die = None
    dbu = None
    found = []
    with open(def_file) as stream:
        inside = False
        for line in stream:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(value) / dbu for value in re.findall(r"-?\d+", line)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orientation = match.groups()
                found.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orientation))
    return die, found


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return len(UNITS) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = master_sizes(glob.glob(os.path.join(platform, "*.lef")))
    die, placed = components(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cfp")
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    group_layer = layout.layer(103, 0)
    groups = {}
    counts = [0] * len(UNITS)
    for name, master, x, y, orientation in placed:
        if PHYSICAL.match(master):
            continue
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = db.DBox(x, y, x + size_x, y + size_y)
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
            continue
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(unit_layers[unit]).insert(box)
        group = SPARE_GROUP.match(name)
        if group:
            groups[group.group(1)] = groups.get(group.group(1), db.DBox()) + box
    top.shapes(frame_layer).insert(db.DBox(0, 0, width, height))

    # A ring around each spare group, which is too small to see at this scale
    for box in groups.values():
        top.shapes(group_layer).insert(box.enlarged(2.0, 2.0))

    # LEGEND
    # Two columns under the die
    entries = [(label, layer) for (label, _, _), layer in zip(UNITS, unit_layers)] + [("SRAM", macro_layer)]
    entries[0] = ("spare group", group_layer)
    rows = (len(entries) + 1) // 2
    for index, (label, layer) in enumerate(entries):
        x = (index // rows) * width / 2
        y = -14 - (index % rows) * 12.0
        top.shapes(layer).insert(db.DBox(x, y - 4, x + 8, y + 4))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(x + 12, y - 3)))
    bottom = -14 - (rows - 1) * 12.0 - 6

    # PICTURE
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("default-text-size", "0"), ("text-color", "#000000"), ("bitmap-oversampling", "2")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (label, _, color) in enumerate(UNITS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, color, line in (("100/0", MACRO_COLOR, 2), ("101/0", 0x808080, 1), ("103/0", SPARE_COLOR, 3)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = color
        node.dither_pattern = 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "102/0"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = db.DBox(-4, bottom - 4, width + 4, height + 4)
    view.zoom_box(extent)
    image_height = round(args.width * extent.height() / extent.width())
    view.save_image(args.png, args.width, image_height)
    print(f"picture: {args.png}, {args.width} by {image_height} px, {len(groups)} spare groups, " +
          ", ".join(f"{label} {count}" for (label, _, _), count in zip(UNITS, counts)))


if __name__ == "__main__":
    main()

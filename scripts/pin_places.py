#!/usr/bin/env python3
"""Writes place_pin commands that put every signal pin where a DEF has it."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*?\+ USE (SIGNAL|CLOCK)\s*\+ PORT\s*\+ LAYER (\S+) "
                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tcl")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    args = parser.parse_args()

    units = None
    statements = []
    inside = False
    text = ""
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text += " " + line.strip()
                if text.endswith(";"):
                    statements.append(text.strip())
                    text = ""
    if units is None or not statements:
        sys.exit(f"pin places: no UNITS or no PINS in {args.def_file}")

    commands = []
    for statement in statements:
        if "+ SPECIAL" in statement:
            continue
        match = PIN.match(statement)
        if not match:
            sys.exit(f"pin places: unparsed pin: {statement[:100]}")
        name, use, layer, x0, y0, x1, y1, x, y, orientation = match.groups()
        if orientation != "N":
            sys.exit(f"pin places: {name} is turned {orientation}")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{centre_x:.3f} {centre_y:.3f}}} "
                        f"-pin_size {{{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}}}")

    with open(args.tcl, "w") as stream:
        stream.write(f"# Written by scripts/pin_places.py from {args.source}. Do not edit.\n")
        stream.write("\n".join(commands) + "\n")
    print(f"pin places: {len(commands)} pins written to {args.tcl}")


if __name__ == "__main__":
    main()

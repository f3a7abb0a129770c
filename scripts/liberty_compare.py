#!/usr/bin/env python3
"""Compare the block's timing model with a reference model of the same block."""
import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# PARSING
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(stream, position=0):
    """Groups as (kind, arguments, children); attributes as (name, value)."""
    items = []
    while position < len(stream):
        word = stream[position]
        if word == "}":
            return items, position + 1
        name = word
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            while stream[position] != ";":
                value += " " + stream[position]
                position += 1
            items.append((name, value.strip('"')))
            position += 1
            continue
        arguments = []
        if stream[position] == "(":
            position += 1
            while stream[position] != ")":
                if stream[position] != ",":
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
        if position < len(stream) and stream[position] == "{":
            children, position = parse(stream, position + 1)
            items.append((name, arguments, children))
        else:
            items.append((name, arguments, None))
            if position < len(stream) and stream[position] == ";":
                position += 1
    return items, position


def groups(items, kind):
    return [item for item in items if len(item) == 3 and item[0] == kind]


def attribute(items, name, default=""):
    for item in items:
        if len(item) == 2 and item[0] == name:
            return item[1]
    return default


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def arcs(path):
    """Every pin's capacitance and every timing table of the one cell, by a readable key."""
    try:
        items, _ = parse(tokens(open(path).read()))
    except IndexError:
        sys.exit(f"liberty compare: {path} ends inside a group or an attribute")
    library = groups(items, "library")
    if len(library) != 1:
        sys.exit(f"liberty compare: {path} holds {len(library)} libraries")
    cells = groups(library[0][2], "cell")
    if len(cells) != 1:
        sys.exit(f"liberty compare: {path} holds {len(cells)} cells")
    pins = groups(cells[0][2], "pin")
    for bus in groups(cells[0][2], "bus"):
        pins += groups(bus[2], "pin")
    tables = {}
    for pin in pins:
        name = pin[1][0]
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition"):
            value = attribute(pin[2], key)
            if value:
                tables[(name, key)] = [float(value)]
        seen = {}
        for timing in groups(pin[2], "timing"):
            label = "/".join(filter(None, (attribute(timing[2], "related_pin"), attribute(timing[2], "timing_type"),
                                           attribute(timing[2], "timing_sense"), attribute(timing[2], "when"),
                                           "early" if attribute(timing[2], "sdf_cond") else "")))
            # Groups with the same label keep their order, as the writer lists them
            seen[label] = seen.get(label, 0) + 1
            if seen[label] > 1:
                label += f"#{seen[label]}"
            for table in timing[2]:
                if len(table) == 3 and table[2] is not None:
                    values = [numbers(entry[1]) for entry in table[2] if len(entry) == 3 and entry[0] == "values"]
                    key = (name, f"{label}/{table[0]}")
                    if key in tables:
                        sys.exit(f"liberty compare: {path} has two tables {key}")
                    tables[key] = values[0] if values else []
    if not tables:
        sys.exit(f"liberty compare: no pin or table read from {path}")
    return tables


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("reference")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps or fF")
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()

    model = arcs(args.model)
    reference = arcs(args.reference)
    missing = sorted(set(reference) - set(model))
    extra = sorted(set(model) - set(reference))
    shapes = sorted(key for key in set(model) & set(reference) if len(model[key]) != len(reference[key]))
    differences = []
    for key in sorted(set(model) & set(reference)):
        if key in shapes:
            continue
        worst = max((abs(a - b) for a, b in zip(model[key], reference[key])), default=0.0)
        differences.append((worst, key))
    differences.sort(reverse=True)

    print(f"liberty compare: {len(model)} tables in {args.model}, {len(reference)} in {args.reference}")
    for worst, (pin, table) in differences[:args.show]:
        print(f"  {worst:8.3f}  {pin} {table}")
    changed = sum(1 for worst, _ in differences if worst > 0.0)
    print(f"liberty compare: {changed} of {len(differences)} tables differ, worst {differences[0][0]:.3f}"
          if differences else "liberty compare: no common table")
    problems = []
    if missing:
        problems.append(f"{len(missing)} tables missing, such as {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} tables added, such as {extra[0]}")
    if shapes:
        problems.append(f"{len(shapes)} tables of another shape, such as {shapes[0]}")
    over = [key for worst, key in differences if worst > args.tolerance]
    if over:
        problems.append(f"{len(over)} tables differ by more than {args.tolerance}, such as {over[0]}")
    if not differences:
        problems.append("nothing to compare")
    if problems:
        print("liberty compare: FAIL, " + "; ".join(problems))
        sys.exit(1)
    print(f"liberty compare: PASS, same pins and arcs, every table within {args.tolerance}")


if __name__ == "__main__":
    main()

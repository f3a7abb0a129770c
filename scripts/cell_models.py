#!/usr/bin/env python3
"""Zero-delay models of the standard cells that a netlist uses, from their Liberty functions."""
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]")


# LIBERTY
def blocks(text, keyword):
    """(name, body) of every group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        yield match.group(1).strip(), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty function as a SystemVerilog expression; juxtaposed operands are ANDed."""
    out = []
    previous = None
    for token in TOKEN.findall(function):
        if previous is not None and previous not in "!*+^(" and token not in "*+^)":
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "1": "1'b1", "0": "1'b0"}.get(token, token))
        previous = token
    if not out:
        sys.exit(f"cell models: empty function '{function}'")
    return " ".join(out)


def model(name, body):
    pins = []
    for pin, pin_body in blocks(body, "pin"):
        if attribute(pin_body, "direction") in ("input", "output"):
            pins.append((pin, attribute(pin_body, "direction"), attribute(pin_body, "function")))
    if not pins:
        sys.exit(f"cell models: {name} has no pins")
    ports = ", ".join(f"{direction} wire {pin}" for pin, direction, _ in pins)
    lines = [f"module {name}({ports});"]
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating:
        # The enables are latched while the clock is low
        if gating != "latch_posedge_precontrol":
            sys.exit(f"cell models: {name} is a {gating} clock gate")
        enables = [pin for pin, direction, _ in pins if direction == "input" and pin != "CLK"]
        outputs = [pin for pin, direction, _ in pins if direction == "output"]
        lines += ["  logic open_latch;",
                  f"  always_latch if (!CLK) open_latch = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = CLK & open_latch;"]
    for variables, ff_body in blocks(body, "ff"):
        state, inverse = [variable.strip() for variable in variables.split(",")]
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        lines += [f"  logic {state};", f"  wire {state}_clock = {expression(attribute(ff_body, 'clocked_on'))};"]
        edges = [f"posedge {state}_clock"]
        branches = ""
        if clear and preset:
            value = {"L": "1'b0", "H": "1'b1"}.get(attribute(ff_body, "clear_preset_var1"))
            if value is None:
                sys.exit(f"cell models: {name} sets no value for clear and preset together")
            branches += f"if ({state}_clear && {state}_preset) {state} <= {value}; else "
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear)};")
            edges.append(f"posedge {state}_clear")
            branches += f"if ({state}_clear) {state} <= 1'b0; else "
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset)};")
            edges.append(f"posedge {state}_preset")
            branches += f"if ({state}_preset) {state} <= 1'b1; else "
        branches += f"{state} <= {expression(attribute(ff_body, 'next_state'))};"
        lines += [f"  always @({' or '.join(edges)}) {branches}", f"  wire {inverse} = ~{state};"]
    for pin, direction, function in pins:
        if direction == "output" and not gating:
            if not function:
                sys.exit(f"cell models: output {name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    used = set(re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", open(args.netlist).read(), re.M))
    if not used:
        sys.exit(f"cell models: no ASAP7 cell in {args.netlist}")
    found = {}
    for path in args.liberty:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        for name, body in blocks(text, "cell"):
            if name in used and name not in found:
                found[name] = model(name, body)
    missing = sorted(used - set(found))
    if missing:
        sys.exit(f"cell models: {len(missing)} cells in no Liberty given, such as {missing[0]}")
    with open(args.output, "w") as out:
        out.write("// Generated by scripts/cell_models.py from the kit's Liberty functions, zero delay.\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(found):
            out.write(found[name] + "\n")
    print(f"cell models: {len(found)} cells written to {args.output}")


if __name__ == "__main__":
    main()

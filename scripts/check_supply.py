#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NETS = {"VDD": "POWER", "VSS": "GROUND"}
CLASSES = ["sram", "cell", "tie", "spare", "tap", "fill"]
NONEMPTY = ["sram", "cell", "spare", "tap", "fill"]

GRID = re.compile(r"^grid (\w+): (connected|broken, (\d+) faults)$")
PINS = re.compile(r"^pins (\w+): (\d+) instances, (\d+) supply pins, (\d+) off their net$")
OFF = re.compile(r"^off (\w+): (.+)$")
NET = re.compile(r"^net (\w+): (missing|(\w+), (\d+) pins, (\d+) ports)$")


def read_report(path):
    grids, pins, offs, nets, faults = {}, {}, [], {}, []
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        faults.append(f"{path} ends before its last line")
    for line in lines[:-1] if lines and lines[-1] == "end" else lines:
        if match := GRID.match(line):
            grids[match.group(1)] = match.group(2)
        elif match := PINS.match(line):
            pins[match.group(1)] = [int(value) for value in match.group(2, 3, 4)]
        elif match := OFF.match(line):
            offs.append(line)
        elif match := NET.match(line):
            nets[match.group(1)] = match.group(2)
        else:
            faults.append(f"cannot read '{line}'")
    return grids, pins, offs, nets, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--srams", type=int, required=True)
    arguments = parser.parse_args()

    if not arguments.report.is_file():
        print(f"supply: FAIL, no {arguments.report}")
        return 1
    grids, pins, offs, nets, faults = read_report(arguments.report)

    # GRIDS
    for net in NETS:
        state = grids.get(net)
        if state is None:
            faults.append(f"no grid line for {net}")
        elif state != "connected":
            faults.append(f"{net} grid {state}")

    # PINS
    instances = 0
    for name in CLASSES:
        if name not in pins:
            faults.append(f"no pin line for {name}")
            continue
        count, supply, off = pins[name]
        instances += count
        if off:
            faults.append(f"{off} supply pins of {name} off their net")
        if supply != 2 * count:
            faults.append(f"{name}: {supply} supply pins on {count} instances")
        if name in NONEMPTY and count == 0:
            faults.append(f"no {name} instance")
    if pins.get("sram", [0])[0] != arguments.srams:
        faults.append(f"{pins.get('sram', [0])[0]} SRAMs, {arguments.srams} expected")

    # NETS
    for net, sig_type in NETS.items():
        state = nets.get(net)
        if state is None:
            faults.append(f"no net line for {net}")
            continue
        match = NET.match(f"net {net}: {state}")
        if state == "missing":
            faults.append(f"net {net} missing")
        elif match.group(3) != sig_type or int(match.group(4)) != instances or int(match.group(5)) == 0:
            faults.append(f"net {net}: {state}, {instances} instances")

    for line in offs[:10]:
        print(f"supply: {line}")
    if faults:
        for fault in faults:
            print(f"supply: {fault}")
        print(f"supply: FAIL, {len(faults)} faults")
        return 1
    sizes = ", ".join(f"{pins[name][0]} {name}" for name in CLASSES)
    print(f"supply: PASS, VDD and VSS grids connected, every supply pin of {instances} instances on its net ({sizes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

SRAM_MASTER = "fakeram_256x128"


class InputError(Exception):
    pass


# SIGN-OFF'S RUN
def same_layout(report_path, layout_def):
    # The layout must be the one that sign-off read, by the hash of its DEF.
    with open(report_path) as stream:
        inputs = json.load(stream).get("inputs", {})
    digest = hashlib.sha256()
    with open(layout_def, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    hashes = {value for name, value in inputs.items() if name.endswith(".def")}
    if not hashes:
        raise InputError(f"{report_path} names no DEF among its inputs")
    if digest.hexdigest() not in hashes:
        raise InputError(f"sign-off's run in {os.path.dirname(report_path)} read another layout than {layout_def}")


def read_signoff(path):
    periods, uncertainty, delays, references, slacks = {}, {}, {}, {}, []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                periods[fields[1]] = float(fields[2]) * 1000
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                uncertainty[(fields[-1], fields[2][1:])] = float(fields[3]) * 1000
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in fields else "min"
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                reference = fields[fields.index("-reference_pin") + 1].split(":", 1)[1] \
                    if "-reference_pin" in fields else None
                port = fields[-1].split(":", 1)[1]
                delays[(port, side)] = (float(fields[2]) * 1000, clock, reference)
            elif kind == "reference":
                references[fields[2]] = float(fields[3]) * 1000
            elif kind == "slack":
                slacks.append((fields[1], fields[2], fields[3] == "1", float(fields[4]) * 1000, fields[5], fields[6]))
    if not periods or not slacks or not references:
        raise InputError(f"{path}: no clocks, slacks or reference arrivals")
    return periods, uncertainty, delays, references, slacks


def read_reference(path):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                arrivals[fields[1]] = (float(fields[2]), float(fields[3]))
    if not arrivals:
        raise InputError(f"{path}: no arrivals")
    return arrivals


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            port, kind, side, value = line.split()
            figures[(port, f"output {side}" if kind == "output" else kind)] = float(value)
    if not figures:
        raise InputError(f"{path}: no figures")
    return figures


def sram_instances(netlist):
    with open(netlist) as stream:
        return set(re.findall(rf"^\s*{SRAM_MASTER}\s+(\S+)\s*\(", stream.read(), re.MULTILINE))


def instance(pin):
    return pin.rsplit("/", 1)[0]


# SIGN-OFF'S FIGURES
def signoff_figures(signoff, arrivals, srams, wanted):
    # Each figure as the model states it, from sign-off's worst slack at the
    # port and the port's delay against its reference register. The timer
    # takes that register's late arrival for a -max delay and its early one
    # for a -min delay, input or output. Sign-off's file gives the midpoint
    # arrival. The spread to either side is measured on this layout.
    periods, uncertainty, delays, references, slacks = signoff
    worst = {}
    for side, role, is_port, slack, end, start in slacks:
        if is_port and role.startswith("output "):
            key, far_end = (end, f"output {side}"), instance(start)
        elif not is_port and role in ("setup", "hold") and (start, side) in delays:
            key, far_end = (start, role), instance(end)
        else:
            continue
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, far_end in srams)
    figures = {}
    for (port, kind), (slack, estimate) in worst.items():
        if (port, kind) not in wanted:
            continue
        side = "max" if kind in ("setup", "output max") else "min"
        delay, clock, pin = delays[(port, side)]
        if pin is None or pin not in arrivals:
            raise InputError(f"{port}: no reference arrival for {pin}")
        early, late = arrivals[pin]
        middle = (early + late) / 2
        late = references[pin] + late - middle
        early = references[pin] - (middle - early)
        period = periods[clock]
        setup, hold = uncertainty.get((clock, "setup"), 0.0), uncertainty.get((clock, "hold"), 0.0)
        if kind == "setup":
            value = period - setup - delay - late - slack
        elif kind == "hold":
            value = early + delay - hold - slack
        elif kind == "output max":
            value = period + late - setup - delay - slack
        else:
            value = slack + early + hold - delay
        figures[(port, kind)] = (value, estimate)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", help="the model's figures at this corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's folder for the layout")
    parser.add_argument("--reference", required=True, help="arrivals at sign-off's reference registers")
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference of one figure, ps")
    parser.add_argument("--median", type=float, required=True, help="largest median difference, ps")
    args = parser.parse_args()

    corner = args.corner.upper()
    try:
        same_layout(os.path.join(args.signoff, "report.json"), args.layout_def)
        signoff = read_signoff(os.path.join(args.signoff, "timing", "func", corner, "sta.tsv"))
        model = read_figures(args.figures)
        wanted = signoff_figures(signoff, read_reference(args.reference), sram_instances(args.netlist), model)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"liberty {args.corner}: FAIL, {error}")
        return 2

    names = {"setup": "setup", "hold": "hold", "output max": "clock-to-output max",
             "output min": "clock-to-output min"}
    rows = []
    unjudged = []
    for key, model_value in sorted(model.items()):
        if key not in wanted:
            unjudged.append(f"{key[0]} {names[key[1]]}")
            continue
        signoff_value, estimate = wanted[key]
        rows.append((key[0], names[key[1]], model_value, signoff_value, estimate))

    if not rows:
        print(f"liberty {args.corner}: FAIL, no figure of the model meets one of sign-off")
        return 1
    failures = [row for row in rows if abs(row[2] - row[3]) > args.tolerance]
    differences = sorted(row[2] - row[3] for row in rows)
    middle = len(differences) // 2
    median = differences[middle] if len(differences) % 2 else (differences[middle - 1] + differences[middle]) / 2
    largest = max(differences, key=abs)

    print(f"liberty {args.corner}: model against sign-off's func/{corner} run, "
          f"tolerance {args.tolerance:g} ps a figure, {args.median:g} ps in the median")
    print(f"{'port':16} {'figure':20} {'model':>9} {'sign-off':>9} {'diff':>7}")
    for row in rows:
        port, name, model_value, signoff_value, estimate = row
        marks = ("  estimate" if estimate else "") + ("  OUT" if row in failures else "")
        print(f"{port:16} {name:20} {model_value:9.1f} {signoff_value:9.1f} {model_value - signoff_value:7.1f}{marks}")
    if unjudged:
        print(f"not judged, since no worst path of sign-off starts or ends there: {', '.join(unjudged)}")
    summary = (f"{len(rows)} figures, largest difference {largest:.1f} ps, median {median:.1f} ps, "
               f"{sum(row[4] for row in rows)} estimates")
    if failures or abs(median) > args.median:
        print(f"liberty {args.corner}: FAIL, {len(failures)} figures out of tolerance; {summary}")
        return 1
    print(f"liberty {args.corner}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

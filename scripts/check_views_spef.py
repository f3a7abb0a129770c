#!/usr/bin/env python3
"""Check the hand-off parasitics against the extraction that sign-off read.

Both files must hold the same nets, and each net's total capacitance and the
sum of its resistors must agree within the tolerance. Nets are matched by
name through each file's name map. A net missing on either side, a file
without nets or a line that cannot be read fails the check.
"""
import argparse
import re
import sys


def load(path):
    """Net name -> (total capacitance, sum of resistors) of a SPEF file."""
    names = {}
    nets = {}
    net = None
    section = None
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise ValueError(f"{path}:{number}: unreadable net header: {line.strip()}")
                net = names.get(fields[1], fields[1])
                if net in nets:
                    raise ValueError(f"{path}:{number}: net {net} appears twice")
                nets[net] = [float(fields[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CONN", "*CAP")):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: unreadable resistor: {line.strip()}")
                nets[net][1] += float(fields[3])
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="the hand-off SPEF")
    parser.add_argument("--signoff", required=True, help="the SPEF that sign-off read")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference on any net, in percent")
    args = parser.parse_args()
    try:
        views = load(args.views)
        signoff = load(args.signoff)
    except (OSError, ValueError) as error:
        print(f"views spef: FAIL, {error}")
        return 1

    failures = []
    only_views = sorted(set(views) - set(signoff))
    only_signoff = sorted(set(signoff) - set(views))
    if only_views:
        failures.append(f"{len(only_views)} nets only in the views, first {only_views[0]}")
    if only_signoff:
        failures.append(f"{len(only_signoff)} nets only in sign-off's, first {only_signoff[0]}")

    worst = {"capacitance": (0.0, ""), "resistance": (0.0, "")}
    outside = 0
    for name in sorted(set(views) & set(signoff)):
        beyond = False
        for index, quantity in enumerate(("capacitance", "resistance")):
            ours, theirs = views[name][index], signoff[name][index]
            if ours == theirs:
                continue
            difference = 100.0 * abs(ours - theirs) / max(abs(theirs), abs(ours))
            if difference > worst[quantity][0]:
                worst[quantity] = (difference, name)
            if difference > args.tolerance:
                beyond = True
        outside += beyond
    if outside:
        failures.append(f"{outside} nets differ by more than {args.tolerance}%")

    total_views = sum(value[0] for value in views.values())
    total_signoff = sum(value[0] for value in signoff.values())
    summary = (f"{len(views)} nets, capacitance {total_views:.2f} pF against {total_signoff:.2f} pF, "
               f"largest difference {worst['capacitance'][0]:.3f}% capacitance "
               f"({worst['capacitance'][1] or 'none'}), {worst['resistance'][0]:.3f}% resistance "
               f"({worst['resistance'][1] or 'none'})")
    if failures:
        print(f"views spef: FAIL, {'; '.join(failures)}; {summary}")
        return 1
    print(f"views spef: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

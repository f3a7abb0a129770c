#!/usr/bin/env python3
import argparse
import math
import re
import sys

UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}
OHMS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def load(path):
    """Net name -> [total capacitance in pF, sum of resistors in ohms]."""
    names = {}
    nets = {}
    net = None
    section = None
    in_map = False
    cap_scale = 1.0
    res_scale = 1.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                cap_scale = float(fields[1]) * UNITS[fields[2].upper()]
                continue
            if line.startswith("*R_UNIT"):
                fields = line.split()
                res_scale = float(fields[1]) * OHMS[fields[2].upper()]
                continue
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
                if net is not None:
                    raise ValueError(f"{path}:{number}: net {net} has no *END")
                net = names.get(fields[1], fields[1])
                if net in nets:
                    raise ValueError(f"{path}:{number}: net {net} appears twice")
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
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
                nets[net][1] += float(fields[3]) * res_scale
    if net is not None:
        raise ValueError(f"{path}: ends inside net {net}, the file is cut short")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def quantile(values, share):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def percent(ratio):
    return f"{100.0 * (ratio - 1.0):+.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF extractions of one layout, net by net.")
    parser.add_argument("first", help="SPEF under test (the flow's extraction)")
    parser.add_argument("second", help="reference SPEF (sign-off's extraction)")
    parser.add_argument("--top", type=int, default=10, help="nets to list furthest apart (10)")
    parser.add_argument("--floor", type=float, default=1e-4,
                        help="least capacitance in pF of a net whose ratio counts (0.0001)")
    args = parser.parse_args()
    try:
        first = load(args.first)
        second = load(args.second)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"compare extraction: FAIL, {error}")
        return 1

    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    if only_first or only_second:
        example = (only_first or only_second)[0]
        print(f"compare extraction: FAIL, {len(only_first)} nets only in the first file, "
              f"{len(only_second)} only in the second (first of them {example})")
        return 1

    # RATIOS BY NET
    cap_ratios = {}
    res_ratios = {}
    for name, (cap, res) in first.items():
        ref_cap, ref_res = second[name]
        if ref_cap >= args.floor and cap > 0:
            cap_ratios[name] = cap / ref_cap
        if ref_res > 0 and res > 0:
            res_ratios[name] = res / ref_res

    total_first = sum(value[0] for value in first.values())
    total_second = sum(value[0] for value in second.values())
    print(f"nets: {len(first)}, capacitance ratio over {len(cap_ratios)} nets of at least "
          f"{args.floor * 1000:g} fF, resistance ratio over {len(res_ratios)}")
    print(f"total capacitance: {total_first:.2f} pF against {total_second:.2f} pF "
          f"({percent(total_first / total_second)})")
    print(f"{'quantity':<12}{'median':>10}{'90th':>10}{'worst':>10}{'least':>10}")
    for label, ratios in (("capacitance", cap_ratios), ("resistance", res_ratios)):
        values = list(ratios.values())
        if not values:
            print(f"{label:<12} no nets to compare")
            continue
        worst = max(values, key=lambda ratio: abs(math.log(ratio)))
        print(f"{label:<12}{percent(quantile(values, 0.5)):>10}{percent(quantile(values, 0.9)):>10}"
              f"{percent(worst):>10}{percent(min(values)):>10}")

    # NETS FURTHEST APART
    # Ranked by capacitance in fF gained or lost, which is what moves a delay,
    # rather than by ratio, which small nets would fill.
    apart = sorted(cap_ratios, key=lambda name: -abs(first[name][0] - second[name][0]))[:args.top]
    print(f"\n{'net':<48}{'cap fF':>10}{'ref fF':>10}{'cap':>9}{'res ohm':>10}{'ref ohm':>10}")
    for name in apart:
        cap, res = first[name]
        ref_cap, ref_res = second[name]
        print(f"{name[:47]:<48}{cap * 1000:>10.2f}{ref_cap * 1000:>10.2f}{percent(cap / ref_cap):>9}"
              f"{res:>10.1f}{ref_res:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

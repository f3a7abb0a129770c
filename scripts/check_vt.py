#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SLVT_LIMIT = 0.28
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>SL|L|R)$")

# Fill, decap and tap cells carry a Vt suffix too but hold no logic, and the
# SRAM macros have none.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class InputError(Exception):
    pass


def def_masters(path):
    masters = []
    inside = False
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if expected is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(masters) != expected:
        raise InputError(f"{path}: COMPONENTS lists {expected}, read {len(masters)}")
    return masters


def verilog_masters(path):
    masters = []
    modules = 0
    with open(path) as stream:
        for line in stream:
            if line.lstrip().startswith("module "):
                modules += 1
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    if modules != 1:
        raise InputError(f"{path}: expected one flat module, found {modules}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF, or a flat gate-level netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT)
    args = parser.parse_args()

    try:
        if args.layout.endswith(".def"):
            masters = def_masters(args.layout)
        elif args.layout.endswith(".v"):
            masters = verilog_masters(args.layout)
        else:
            raise InputError(f"{args.layout}: neither .def nor .v")
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"vt: FAIL, cannot read {error}")
        return 1

    counts = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if MACRO.match(master):
            excluded["macro"] += 1
        elif match and PHYSICAL.match(match.group("base")):
            excluded["fill/tap"] += 1
        elif match:
            counts[VT_NAMES[match.group("vt")]] += 1
        else:
            unknown[master] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"vt: FAIL, cells of no known Vt: {names}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt: FAIL, no standard cells in {args.layout}")
        return 1

    for name in ("SLVT", "LVT", "RVT"):
        print(f"{name:5} {counts[name]:8d} {100.0 * counts[name] / total:6.2f}%")
    print(f"excluded: {excluded['fill/tap']} fill, decap and tap cells, {excluded['macro']} macros")

    share = counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt: {verdict}, SLVT {counts['SLVT']} of {total} cells, {100.0 * share:.2f}% "
          f"(limit {100.0 * args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

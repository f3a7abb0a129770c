#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

TOP = "cfp_gate_tb"
MONITOR = ["monitors/cfp_gate_check.sv", "monitors/cfp_gate_tb.sv"]
LANE_LINE = re.compile(r"^gates (\S+): drain gate open (\d+), closed (\d+), misses (\d+); bank edges (\d+), misses (\d+); "
                       r"seam edges (\d+), last-frame words (\d+), misses (\d+)$")
BENCH_END = re.compile(r"^BENCH (PASS|FAIL.*)$")
LANES = 6


def run_name(plusargs):
    return "-".join(re.findall(r"=(\S+)", plusargs))


def sources(design, rtl_dir):
    rtl = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
    models = sorted(glob.glob("tb/models/*.sv"))
    return [f"-I{rtl_dir}"] + rtl + models + design["bench"]["files"] + MONITOR


def run_one(simulator, file_list, plusargs, period, log_path, timeout):
    command = shlex.split(simulator) + ["-f", file_list, "--top", TOP] + plusargs.split() + [f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, check=False)
        except subprocess.TimeoutExpired:
            return None, f"timed out after {timeout} s"
        except OSError as error:
            return None, f"simulator did not start ({error})"
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    misses = [line for line in lines if line.startswith("GATE MISS")]
    lanes = [LANE_LINE.match(line) for line in lines if line.startswith("gates ")]
    bench = [line for line in lines if BENCH_END.match(line)]
    if misses:
        return None, misses[0]
    if len(lanes) != LANES or None in lanes:
        return None, f"{len(lanes)} lane summaries in the log, {LANES} expected"
    if not bench:
        return None, "the bench did not finish"
    if bench[-1] != "BENCH PASS":
        return None, f"the bench ended with {bench[-1]}"
    totals = [sum(int(match.group(k)) for match in lanes) for k in range(2, 10)]
    if totals[2] or totals[4] or totals[7]:
        return None, "misses counted without a message"
    return totals, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that takes -f LIST --top TOP +ARGS")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs as sim.mk names them (gaps-1)")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (a patched copy for trials)")
    parser.add_argument("--out", default="build/checks/gates")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        with open("design.json") as stream:
            design = json.load(stream)
        period = design["clocks"][0]["period_ns"]
        known = {run_name(plusargs): plusargs for plusargs in design["bench"]["plusargs"]}
        missing = [name for name in args.runs if name not in known]
        if missing:
            raise KeyError(f"no bench run {', '.join(missing)} in design.json")
        files = sources(design, args.rtl)
        absent = [path for path in files if not path.startswith("-I") and not os.path.isfile(path)]
        if absent:
            raise OSError(f"missing {', '.join(absent)}")
    except (OSError, KeyError, ValueError) as error:
        print(f"gates: FAIL, cannot set up ({error})")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    sums = [0] * 8
    failures = []
    for name in args.runs:
        totals, problem = run_one(args.simulator, file_list, known[name], period,
                                  os.path.join(args.out, f"{name}.log"), args.timeout)
        if problem is None:
            print(f"{name:14} drain gate open {totals[0]:7d} closed {totals[1]:8d} lane cycles, bank edges {totals[3]:7d}, "
                  f"seam edges {totals[5]:6d}, last-frame words {totals[6]:5d}")
            sums = [a + b for a, b in zip(sums, totals)]
        else:
            print(f"{name:14} {problem}")
            failures.append(f"{name}: {problem}")

    if failures:
        print(f"gates: FAIL, {failures[0]}")
        return 1
    if sums[0] == 0 or sums[1] == 0 or sums[3] == 0 or sums[5] == 0:
        print("gates: FAIL, the runs never opened or never closed a gate")
        return 1
    if sums[6] == 0:
        print("gates: FAIL, no last frame reached the seam addresses")
        return 1
    print(f"gates: PASS, drain gates closed on {sums[1]} lane cycles and open on {sums[0]} with no change hidden, "
          f"{sums[3]} bank clock edges all with the chip enable high, {sums[5]} seam clock edges all in their "
          f"write windows and none in {sums[6]} last-frame words at seam addresses")
    return 0


if __name__ == "__main__":
    sys.exit(main())

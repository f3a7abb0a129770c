#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

LATENCY = 35
TOP = "cfp_latency_tb"
MONITOR = ["tb/latency/cfp_latency_check.sv", "tb/latency/cfp_drain_read_check.sv", "tb/latency/cfp_latency_tb.sv"]
VERDICT = re.compile(r"^latency: (?:(\d+) pixels, all (\d+) cycles|FAIL, (\d+) misses, first: (.*))$")
BENCH_END = re.compile(r"^BENCH (PASS|FAIL.*)$")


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
    verdicts = [VERDICT.match(line) for line in lines if line.startswith("latency:")]
    bench = [line for line in lines if BENCH_END.match(line)]
    sram = [line for line in lines if line.startswith("SRAM MISS")]
    if sram:
        return None, sram[0]
    if len(verdicts) != 1 or verdicts[0] is None:
        return None, "no latency verdict in the log"
    if not bench:
        return None, "the bench did not finish"
    match = verdicts[0]
    if match.group(3) is not None:
        return None, f"{match.group(3)} misses, first: {match.group(4)}"
    if int(match.group(2)) != LATENCY:
        return None, f"monitor built for {match.group(2)} cycles"
    if bench[-1] != "BENCH PASS":
        return int(match.group(1)), f"ended early ({bench[-1]}), so not every pixel was read"
    return int(match.group(1)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that takes -f LIST --top TOP +ARGS")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs as sim.mk names them (gaps-1)")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (a patched copy for trials)")
    parser.add_argument("--out", default="build/checks/latency")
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
        print(f"latency: FAIL, cannot set up ({error})")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(files) + "\n")

    total = 0
    failures = []
    for name in args.runs:
        pixels, problem = run_one(args.simulator, file_list, known[name], period,
                                  os.path.join(args.out, f"{name}.log"), args.timeout)
        if problem is None:
            print(f"{name:12} {pixels:7d} pixels, all {LATENCY} cycles")
            total += pixels
        else:
            print(f"{name:12} {problem}")
            failures.append(f"{name}: {problem}")

    if failures:
        print(f"latency: FAIL, {failures[0]}")
        return 1
    if total == 0:
        print("latency: FAIL, no pixel was read")
        return 1
    print(f"latency: {total} pixels, all {LATENCY} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    return "-".join(re.findall(r"=(\S+)", plusargs))


def collect_runs(design, extra):
    # The bench's runs as design.json lists them, then the other benches' runs
    bench = design["bench"]
    runs = [(run_name(args), bench["top"], args) for args in bench["plusargs"]]
    for top, args in extra:
        runs.append((run_name(args), top, args))
    return runs


def judge(returncode, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1].strip() if lines else "no output"
    if any("BENCH FAIL" in line for line in lines):
        return False, next(line for line in lines if "BENCH FAIL" in line).strip()
    if any(line.startswith("%Error") for line in lines):
        return False, next(line for line in lines if line.startswith("%Error")).strip()
    if returncode != 0:
        return False, f"exit status {returncode}, last line: {last}"
    if last != "BENCH PASS":
        return False, f"last line: {last}"
    return True, last


def run_one(job, logs, timeout):
    name, top, args, start_name, start_args, command = job
    log = logs / f"{name}.{start_name}.log"
    argv = shlex.split(command.format(top=top)) + shlex.split(args) + shlex.split(start_args)
    began = time.monotonic()
    # A run gets a process group of its own, so that a timeout also stops what it started
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in argv) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(argv, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return job, False, f"cannot start: {error}", 0.0
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return job, False, f"timeout after {timeout} s", time.monotonic() - began
    seconds = time.monotonic() - began
    passed, reason = judge(returncode, log.read_text(errors="replace"))
    return job, passed, reason, seconds


def main():
    parser = argparse.ArgumentParser(description="Run every bench run from each start and count the passes.")
    parser.add_argument("--design", type=Path, required=True, help="design.json whose bench runs are run")
    parser.add_argument("--extra", nargs=2, action="append", default=[], metavar=("TOP", "PLUSARGS"),
                        help="a run of another bench")
    parser.add_argument("--command", required=True, help="simulator command, {top} names the bench")
    parser.add_argument("--start", nargs=2, action="append", metavar=("NAME", "ARGS"),
                        help="a starting state and the arguments that give it")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    period = design["clocks"][0]["period_ns"]
    starts = args.start or [("default", "")]
    runs = collect_runs(design, args.extra)
    args.logs.mkdir(parents=True, exist_ok=True)

    # sign-off appends the first clock's period last
    jobs = [(name, top, plusargs, start_name, f"{start_args} +period_ns={period}", args.command)
            for name, top, plusargs in runs for start_name, start_args in starts]

    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, passed, reason, seconds in pool.map(lambda job: run_one(job, args.logs, args.timeout), jobs):
            name, start_name = job[0], job[3]
            verdict = "PASS" if passed else f"FAIL ({reason})"
            print(f"{name} {start_name}: {verdict}, {seconds:.1f} s", flush=True)
            results.append((name, start_name, passed))

    if len(starts) > 1:
        for name, _, _ in runs:
            failed = [start for run, start, passed in results if run == name and not passed]
            count = len(starts) - len(failed)
            print(f"{name}: {count} of {len(starts)} pass" + (f", failed: {' '.join(failed)}" if failed else ""))
    passes = sum(passed for _, _, passed in results)
    print(f"{passes} of {len(results)} runs pass")
    if passes != len(results) or not results:
        sys.exit(1)


if __name__ == "__main__":
    main()

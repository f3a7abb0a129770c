#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shlex
import subprocess
import sys

TOP = "cfp_xcheck_tb"
BENCH = "tb/xcheck/cfp_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that takes -f LIST --top TOP")
    parser.add_argument("--rtl", default="rtl", help="RTL folder (a patched copy for trials)")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        with open("design.json") as stream:
            design = json.load(stream)
        rtl = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
        files = rtl + sorted(glob.glob("tb/models/*.sv")) + [BENCH]
        absent = [path for path in files if not os.path.isfile(path)]
        if absent:
            raise OSError(f"missing {', '.join(absent)}")
    except (OSError, KeyError, ValueError) as error:
        print(f"xcheck: FAIL, cannot set up ({error})")
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join([f"-I{args.rtl}"] + files) + "\n")

    # Registers must start unknown, so no option may set a start value.
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", TOP]
    log_path = os.path.join(args.out, "run.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL, timed out after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"xcheck: FAIL, simulator did not start ({error})")
        return 1

    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        if line.startswith("X "):
            print(line)
    verdicts = [line for line in lines if line.startswith("xcheck: ")]
    if len(verdicts) != 1:
        print(f"xcheck: FAIL, no verdict in {log_path} (exit {result.returncode})")
        return 1
    print(verdicts[0])
    if not verdicts[0].startswith("xcheck: PASS") or result.returncode != 0:
        if verdicts[0].startswith("xcheck: PASS"):
            print(f"xcheck: FAIL, simulator exit {result.returncode}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

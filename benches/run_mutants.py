#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# make target, the variable that selects the reset length, and the log in the handshake folder
RUNS = {
    "handshake": ("handshake", "HANDSHAKE_LENGTHS", "core_reset_{length}.log"),
    "staleack": ("handshake-stale", "HANDSHAKE_STALE", "staleack_{length}.log"),
    "loadaround": ("handshake-around", "HANDSHAKE_SHORT", "loadaround_{length}.log"),
    "fetchreset": ("fetch-reset", None, "fetch_reset.log"),
}

# The bench's error messages, by the check that raised them
CHECKS = [
    ("stability", re.compile(r"stability: ")),
    ("strict", re.compile(r"first group on the configuration before it")),
    ("pending lost", re.compile(r"never reached the pending copy")),
    ("pending bound", re.compile(r"reached the pending copy [0-9.]+ ring cycles")),
    ("late", re.compile(r" late, second group ")),
    ("lost", re.compile(r": load of .* lost, ")),
    ("fetch reset", re.compile(r"next group \d+ of \d+ off ")),
    ("watchdog", re.compile(r"watchdog: ")),
]
WORST = re.compile(r"^pending: .* worst ([0-9.]+) ring cycles", re.M)


def make_environment():
    # The runs are makes of their own, not part of the make that started this script
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def failed_checks(log):
    # The checks that fail in one run's log; a run that did not finish is a check of its own
    if not log.exists():
        return {"no log"}, None
    text = log.read_text(errors="replace")
    checks = set()
    for line in text.splitlines():
        if line.startswith("ERROR "):
            checks.add(next((name for name, pattern in CHECKS if pattern.search(line)), "other"))
    if "BENCH PASS" not in text and "BENCH FAIL" not in text or "%Error" in text:
        checks.add("unfinished")
    worst = WORST.search(text)
    return checks, float(worst.group(1)) if worst else None


def prepare(source, design, folder, mutant, file_name):
    # A fresh copy of the RTL with one change, and a design.json that lists the copy
    rtl = folder / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(source, rtl)
    if mutant is not None:
        target = rtl / file_name
        text = target.read_text()
        count = text.count(mutant["from"])
        if count != 1:
            raise ValueError(f"{mutant['name']}: the text to change occurs {count} times in {file_name}")
        target.write_text(text.replace(mutant["from"], mutant["to"]))
    data = json.loads(design.read_text())
    data["files"] = [str(rtl / Path(name).name) for name in data["files"]]
    data["inc"] = [str(rtl)]
    (folder / "design.json").write_text(json.dumps(data, indent=2) + "\n")
    return rtl


def run_all(name, rtl, folder, runs, threads):
    # Every run of one copy, one after the other. A copy that does not build is an error.
    results = {}
    lines = []
    for run in runs:
        kind, _, length = run.partition(" ")
        target, variable, log_name = RUNS[kind]
        command = ["make", "--no-print-directory", target, f"BENCH_RTL={rtl}",
                   f"BENCH_DESIGN={folder / 'design.json'}", f"BENCHES_DIR={folder / 'benches'}",
                   f"HANDSHAKE_THREADS={threads}"]
        if variable:
            command.append(f"{variable}={length}")
        done = subprocess.run(command, capture_output=True, text=True, env=make_environment())
        lines.append(f"$ {' '.join(command)}\n{done.stdout}{done.stderr}exit {done.returncode}\n")
        if not (folder / "benches" / "handshake" / "cfp_handshake_tb").exists():
            (folder / "runs.log").write_text("".join(lines))
            raise RuntimeError(f"{name}: the handshake bench does not build ({folder / 'runs.log'})")
        log = folder / "benches" / "handshake" / log_name.format(length=length)
        checks, worst = failed_checks(log)
        if done.returncode != 0 and not checks:
            checks = {"target"}
        results[run] = (checks, worst)
    (folder / "runs.log").write_text("".join(lines))
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the handshake bench on mutants of a patched RTL copy.")
    parser.add_argument("--rtl", type=Path, required=True, help="the patched copy")
    parser.add_argument("--design", type=Path, required=True, help="design.json of the patched copy")
    parser.add_argument("--mutants", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", nargs="*", help="mutants to run, by name")
    args = parser.parse_args()

    listing = json.loads(args.mutants.read_text())
    mutants = [m for m in listing["mutants"] if not args.only or m["name"] in args.only]
    if not mutants:
        sys.exit("no mutants to run")
    names = [m["name"] for m in mutants]
    if len(set(names)) != len(names):
        sys.exit("mutant names repeat")
    for mutant in mutants:
        unknown = [run for run in mutant["runs"] if run.partition(" ")[0] not in RUNS]
        if unknown or not mutant["runs"]:
            sys.exit(f"{mutant['name']}: no runs or unknown runs {unknown}")

    # Equivalent mutants are not run, but each must still apply to the patched copy
    source = (args.rtl / listing["file"]).read_text()
    for mutant in mutants + listing.get("equivalent", []):
        count = source.count(mutant["from"])
        if count != 1:
            sys.exit(f"{mutant['name']}: the text to change occurs {count} times in {listing['file']}")

    # The unchanged copy runs every run that any mutant uses, beside the mutants
    every_run = sorted({run for m in mutants for run in m["runs"]})
    args.work.mkdir(parents=True, exist_ok=True)
    jobs = [("baseline", None, every_run)] + [(m["name"], m, m["runs"]) for m in mutants]

    def job(entry):
        name, mutant, runs = entry
        folder = args.work / name
        rtl = prepare(args.rtl, args.design, folder, mutant, listing["file"])
        return name, run_all(name, rtl, folder, runs, 1)

    try:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            outcomes = dict(pool.map(job, jobs))
    except (ValueError, RuntimeError) as error:
        sys.exit(f"mutants: {error}")

    baseline = outcomes["baseline"]
    for run in every_run:
        checks, worst = baseline[run]
        note = f", worst pending {worst:.2f} ring cycles" if worst is not None else ""
        print(f"baseline {run}: " + (f"fails {', '.join(sorted(checks))}" if checks else "passes") + note)

    # A mutant is caught by a check that fails on it and passes on the unchanged copy, or by a
    # pending copy later than the unchanged copy's worst
    caught = 0
    for mutant in mutants:
        found = []
        for run in mutant["runs"]:
            checks, worst = outcomes[mutant["name"]][run]
            base_checks, base_worst = baseline[run]
            new = sorted(checks - base_checks)
            if worst is not None and base_worst is not None and worst > base_worst + 0.005:
                new.append(f"pending worst {worst:.2f} against {base_worst:.2f}")
            if new:
                found.append(f"{run} ({', '.join(new)})")
        if found:
            caught += 1
            print(f"{mutant['name']}: caught by {'; '.join(found)}")
        else:
            print(f"{mutant['name']}: SURVIVED {', '.join(mutant['runs'])}")
    for mutant in listing.get("equivalent", []):
        print(f"{mutant['name']}: equivalent, not run: {mutant['reason']}")
    print(f"mutants caught: {caught}/{len(mutants)}")
    if caught != len(mutants):
        sys.exit(1)


if __name__ == "__main__":
    main()

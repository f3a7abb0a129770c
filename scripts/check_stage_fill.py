#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

FIRST_STAGE = 6
LAST_STAGE = 35
FILL_BAR = 0.60
DELAY_STAGES = ["04", "05", "23", "24", "32", "33", "34", "35"]
# Trailing taps of the window (one and two pixels behind p05) and of the sigma
# filter (taps -1 and -2) sit in computing stages but only delay their input.
DELAY_TAPS = ["06:tap1_*", "07:tap2_*", "25:c", "26:c"]

PASS_CELL = re.compile(r"^(BUF|INV|HB)")
# Synchronous resets are gates on the D pin whose other inputs come from the
# reset synchronizers or the reset and test ports. They act only in reset, so
# a register behind one still counts as a pure delay.
RESET_REGISTER = re.compile(r"(^|[./])u_(core|ring)_reset_sync[./]")
RESET_PORTS = {"core_rst_n", "ring_rst_n", "test_mode"}

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
VT_SET = ["LVT", "SLVT", "RVT"]
LEF_VT = {"LVT": "L", "SLVT": "SL", "RVT": "R"}


class CheckError(Exception):
    pass


def platform_files():
    lefs = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{LEF_VT[vt]}_1x_220121a.lef") for vt in VT_SET]
    lefs.append(os.path.join(PLATFORM, "lef/fakeram_256x128.lef"))
    libs = []
    for vt in VT_SET:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(PLATFORM, f"lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"slow Liberty of {group} {vt}: found {len(found)}")
            libs += found
    libs.append(os.path.join(PLATFORM, "lib/NLDM/fakeram_256x128.lib"))
    missing = [path for path in lefs + libs if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return lefs, libs


def read_table(path):
    table = {"register": [], "path": [], "fanin": {}}
    widths = {"parasitics": 2, "period": 2, "register": 6, "fanin": 5}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "error":
                raise CheckError(f"timing script: {fields[1]}")
            if kind not in widths or len(fields) != widths[kind]:
                raise CheckError(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
            if kind == "parasitics":
                table["parasitics"] = fields[1]
            elif kind == "period":
                table["period"] = float(fields[1])
            elif kind == "register":
                table["register"].append((fields[1], fields[2], fields[3], fields[5] == "1"))
            else:
                table["fanin"][fields[1]] = (fields[2], fields[3], fields[4])
    if "period" not in table or "parasitics" not in table:
        raise CheckError(f"{path}: no period or parasitics line")
    return table


ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def read_report(path):
    # Worst path of every endpoint: (stage, start, start kind, clock, end, data path ps, slack ps).
    # The data path is the data arrival at D minus the clock arrival at the
    # launching register's clock pin, both as the report prints them.
    paths = []
    stage = None
    current = None
    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("STAGE "):
            stage = words[1]
        elif line.startswith("Startpoint: "):
            description = line + " " + (lines[number + 1] if number + 1 < len(lines) else "")
            clock = re.search(r"clocked by (\S+?)\)", description)
            current = {"start": words[1], "kind": "port" if "input port" in description else "pin",
                       "clock": clock.group(1) if clock else "-", "launch": None, "arrival": None}
        elif line.startswith("Endpoint: ") and current is not None:
            current["end"] = words[1]
        elif current is not None and current["arrival"] is None:
            row = ROW.match(line)
            # The first row on the launching instance is its clock pin (CLK, or clk on the SRAM).
            if row and current["launch"] is None and row.group(3).startswith(current["start"] + "/"):
                current["launch"] = float(row.group(2))
            elif line.strip().endswith("data arrival time"):
                current["arrival"] = float(words[0])
        elif current is not None and line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            if stage is None or "end" not in current:
                raise CheckError(f"{path} line {number + 1}: path outside a stage")
            if current["kind"] == "pin" and current["launch"] is None:
                raise CheckError(f"{path} line {number + 1}: no clock pin of {current['start']} in the path")
            delay = current["arrival"] - (current["launch"] or 0.0)
            paths.append((stage, current["start"], current["kind"], current["clock"], current["end"] + "/D",
                          delay, float(words[0])))
            current = None
    return paths


def split_pin(pin):
    cell, _, name = pin.rpartition("/")
    return cell, name


class FanIn:
    def __init__(self, fanin):
        self.fanin = fanin
        self.inputs = collections.defaultdict(list)
        for sink in fanin:
            cell, _ = split_pin(sink)
            self.inputs[cell].append(sink)
        self.memo = {}

    def sources(self, pin):
        if pin in self.memo:
            return self.memo[pin]
        self.memo[pin] = frozenset()
        if pin not in self.fanin:
            raise CheckError(f"no driver traced for {pin}")
        kind, driver, _ = self.fanin[pin]
        if kind in ("register", "port", "undriven"):
            found = frozenset([(kind, driver)])
        else:
            found = frozenset().union(*(self.sources(sink) for sink in self.inputs[driver]))
        self.memo[pin] = found
        return found

    @staticmethod
    def is_reset(sources):
        return all((kind == "register" and RESET_REGISTER.search(name)) or (kind == "port" and name in RESET_PORTS)
                   for kind, name in sources)

    def pure_delay(self, pin):
        # The register behind the pin, or (None, reason) at the first cell that is logic.
        while True:
            if pin not in self.fanin:
                raise CheckError(f"no driver traced for {pin}")
            kind, driver, ref = self.fanin[pin]
            if kind == "register":
                return driver
            if kind != "gate":
                return None, f"{kind} {driver}"
            inputs = self.inputs[driver]
            data = [sink for sink in inputs if self.sources(sink) and not self.is_reset(self.sources(sink))]
            if PASS_CELL.match(ref) and len(inputs) == 1:
                pin = inputs[0]
            elif len(data) == 1:
                pin = data[0]
            else:
                names = sorted(name for sink in data for _, name in self.sources(sink))
                shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
                return None, f"{driver} ({ref}) joins {len(names)} sources: {shown}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--spef", default="", help="parasitics of a routed layout; estimated from placement without")
    parser.add_argument("--sdc", default="constraints/cfp_func.sdc")
    parser.add_argument("--bar", type=float, default=FILL_BAR, help="least fill of a computing stage")
    parser.add_argument("--delay-stages", nargs="*", default=DELAY_STAGES)
    parser.add_argument("--delay-taps", nargs="*", default=DELAY_TAPS)
    parser.add_argument("--out", default="build/checks/stage_fill")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table_path = os.path.join(args.out, "table.tsv")
    report_path = os.path.join(args.out, "paths.rpt")
    log_path = os.path.join(args.out, "timing.log")
    exempt = [f"{stage}:*" for stage in args.delay_stages] + args.delay_taps
    try:
        for path in [args.layout, args.sdc] + ([args.spef] if args.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        lefs, libs = platform_files()
        environment = dict(os.environ, STAGE_LEFS=" ".join(lefs), STAGE_LIBS=" ".join(libs), STAGE_DEF=args.layout,
                           STAGE_SDC=args.sdc, STAGE_SPEF=args.spef, STAGE_TABLE=table_path, STAGE_REPORT=report_path,
                           STAGE_SET_RC=os.path.join(PLATFORM, "setRC.tcl"), STAGE_EXEMPT=" ".join(exempt))
        for stale in (table_path, report_path):
            if os.path.exists(stale):
                os.remove(stale)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_stage_fill.tcl")
        command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), script]
        with open(log_path, "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout, check=False)
            except subprocess.TimeoutExpired:
                raise CheckError(f"timing timed out after {args.timeout} s")
        if result.returncode != 0 or not os.path.isfile(table_path):
            with open(log_path) as log:
                errors = [line.strip() for line in log if "Error" in line or "ERROR" in line]
            raise CheckError(f"timing exit {result.returncode}: {errors[-1] if errors else 'no table'}")
        table = read_table(table_path)
        table["path"] = read_report(report_path)
    except (OSError, CheckError, ValueError) as error:
        print(f"stage fill: FAIL, cannot run ({error})")
        return 1

    period = table["period"]
    bar = args.bar * period
    registers = collections.defaultdict(list)
    for stage, base, name, is_exempt in table["register"]:
        registers[int(stage)].append((name, is_exempt))
    exempt_names = {name for stage, base, name, is_exempt in table["register"] if is_exempt}

    worst = {}
    for stage, start, start_kind, clock, end, delay, slack in table["path"]:
        cell, _ = split_pin(end)
        if cell in exempt_names or start_kind != "pin" or clock != "clk_core":
            continue
        if int(stage) not in worst or delay > worst[int(stage)][0]:
            worst[int(stage)] = (delay, slack, start, end)

    fanin = FanIn(table["fanin"])
    print(f"layout {args.layout}")
    print(f"parasitics: {table['parasitics']}, slow corner")
    print("fill: arrival at D minus the clock arrival at the launching register (clock-to-Q and logic), "
          f"worst over the stage's endpoints, bar {args.bar:.0%} of {period:.0f} ps = {bar:.0f} ps")
    print(f"{'stage':5} {'kind':9} {'regs':>5} {'path ps':>8} {'fill':>6} {'slack':>7}  result")
    failures = []
    try:
        for stage in range(FIRST_STAGE, LAST_STAGE + 1):
            members = registers.get(stage, [])
            delay_stage = f"{stage:02d}" in args.delay_stages
            kind = "delay" if delay_stage else "computing"
            if not members:
                failures.append(f"p{stage:02d} has no registers")
                print(f"p{stage:02d}   {kind:9} {0:5d}  no registers")
                continue

            impure = []
            for name, is_exempt in members:
                if is_exempt:
                    found = fanin.pure_delay(f"{name}/D")
                    if isinstance(found, tuple):
                        impure.append(f"{name}: {found[1]}")
            taps = sum(1 for _, is_exempt in members if is_exempt)

            if delay_stage:
                result = "pure delay" if not impure else f"LOGIC {impure[0]}"
                print(f"p{stage:02d}   {kind:9} {len(members):5d} {'':>8} {'':>6} {'':>7}  {result}")
            else:
                if stage not in worst:
                    failures.append(f"p{stage:02d} has no timed path")
                    print(f"p{stage:02d}   {kind:9} {len(members):5d}  no timed path")
                    continue
                delay, slack, start, end = worst[stage]
                fill = delay / period
                result = "ok" if delay >= bar else "UNDER BAR"
                if taps:
                    result += f", {taps} tap registers " + ("pure" if not impure else f"LOGIC {impure[0]}")
                print(f"p{stage:02d}   {kind:9} {len(members):5d} {delay:8.1f} {fill:6.1%} {slack:7.1f}  {result}")
                if delay < bar:
                    failures.append(f"p{stage:02d} fills {delay:.0f} ps, under {bar:.0f} ps ({start} to {end})")
            if impure:
                failures.append(f"p{stage:02d} is not a pure delay: {impure[0]}")
    except CheckError as error:
        print(f"stage fill: FAIL, cannot trace ({error})")
        return 1

    if failures:
        print(f"stage fill: FAIL, {len(failures)} stages miss, first: {failures[0]}")
        return 1
    print(f"stage fill: PASS, every computing stage of p{FIRST_STAGE:02d} to p{LAST_STAGE} fills at least "
          f"{bar:.0f} ps and every delay stage is a pure delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())

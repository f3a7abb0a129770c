#!/usr/bin/env python3
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder of one mode")
    parser.add_argument("--summary", help="the cone patch's summary, whose changed registers and gate inputs are taken")
    parser.add_argument("endpoints", nargs="*")
    args = parser.parse_args()

    # ENDPOINTS
    # Each changed register's data pin, and each changed clock-gate input
    endpoints = list(args.endpoints)
    if args.summary:
        try:
            summary = json.load(open(args.summary))
        except (OSError, ValueError) as error:
            sys.exit("cone slacks: FAIL, %s" % error)
        endpoints += ["%s/D" % register for register in summary.get("changed_registers", [])]
        endpoints += summary.get("changed_gate_inputs", [])
    if not endpoints:
        sys.exit("cone slacks: FAIL, no endpoint given")

    # WORST SLACK INTO EACH ENDPOINT
    # Setup at SS and hold at FF, from the slack rows of sign-off's timer.
    status = 0
    for corner, kind in (("SS", "setup"), ("FF", "hold")):
        worst = {}
        try:
            rows = open("%s/%s/sta.tsv" % (args.timing, corner)).read().splitlines()
        except OSError as error:
            sys.exit("cone slacks: FAIL, %s" % error)
        for row in rows:
            fields = row.split("\t")
            if len(fields) < 7 or fields[0] != "slack" or fields[2] != kind or fields[5] not in endpoints:
                continue
            slack = float(fields[4]) * 1000.0
            if fields[5] not in worst or slack < worst[fields[5]][0]:
                worst[fields[5]] = (slack, fields[6])
        for endpoint in endpoints:
            if endpoint not in worst:
                print("cone: %s %s %s missing" % (corner, kind, endpoint))
                status = 1
                continue
            slack, start = worst[endpoint]
            print("cone: %s %s %s %+.1f ps from %s" % (corner, kind, endpoint, slack, start))
    sys.exit(status)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_scan_out.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    header = re.search(r"module\s+cfp\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_scan_out: no module cfp in {sys.argv[1]}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"strip_scan_out: cfp has no scan_out port in {sys.argv[1]}")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The chain ends stay connected to a plain wire of the same name.
    text, count = re.subn(r"\boutput(\s*\[16:0\]\s*scan_out\s*;)", r"wire\1", text)
    if count != 1:
        sys.exit(f"strip_scan_out: expected one scan_out declaration, found {count}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "chain":
                chains.append({"head": words, "flops": []})
            elif words:
                chains[-1]["flops"].append(words[0])
    return chains


def write_chains(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            out.write(" ".join(chain["head"]) + "\n")
            for flop in chain["flops"]:
                out.write(flop + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spoil", choices=["drop", "swap", "retie"])
    parser.add_argument("chains")
    parser.add_argument("--netlist", help="routed netlist, for retie")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    chain = chains[arguments.chain]
    flops = chain["flops"]
    middle = len(flops) // 2
    flop = flops[middle]
    place = f"flop {middle + 1} of {len(flops)} in chain {arguments.chain}"

    # CHAIN LIST
    # The length field follows the list, so the file still reads as whole.
    if arguments.spoil == "drop":
        del flops[middle]
        chain["head"][5] = str(len(flops))
        write_chains(arguments.output, chains)
        print(f"spoilt: {place} left out of the list ({flop})")
    elif arguments.spoil == "swap":
        flops[middle], flops[middle + 1] = flops[middle + 1], flops[middle]
        write_chains(arguments.output, chains)
        print(f"spoilt: {place} swapped with the next one in the list ({flop}, {flops[middle]})")

    # NETLIST
    else:
        if not arguments.netlist:
            parser.error("retie needs --netlist")
        with open(arguments.netlist) as stream:
            text = stream.read()
        pattern = re.compile(r"(^\s*SDFH\w+\s+\\?" + re.escape(flop) + r"\s+\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
        match = pattern.search(text)
        if not match or ".SI(" not in match.group(2):
            print(f"spoil_scan: {flop} with a scan input is not in {arguments.netlist}")
            return 1
        pins = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(2))
        with open(arguments.output, "w") as out:
            out.write(text[:match.start(2)] + pins + text[match.end(2):])
        print(f"spoilt: scan input of {place} tied low ({flop})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

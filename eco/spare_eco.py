#!/usr/bin/env python3
"""Map a metal-only change onto the spare cells of a routed layout.

Reads the change's cone (gates in the spare mix, new flops, pins that move
to new nets, pins of logic left dead that are tied low), the start DEF, the
scan chain list and the committed list of used spares. A gate's pin at
"@tielo" stays on its group's tie-low net, one at "@tiehi" takes a net from
its group's spare TIEHI. Writes the database edits, the new chain list, the
updated list of used spares and a summary with the mapping table and the nets
to reroute.
"""
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

AIM_FANOUT = 8
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "IQN"}


# DEF AND LEF
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    text = opener(path, "rt").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*"
                             r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        name, master, status, x, y, orient = match.groups()
        comps[name.replace("\\", "")] = {"master": master, "status": status,
                                         "x": int(x) / units, "y": int(y) / units, "orient": orient}
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for block in body.split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        connections = block.split("+", 1)[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = pins
    return comps, nets


# LAYOUT ACCESS
class Layout:
    def __init__(self, comps, nets, sizes):
        self.comps = comps
        self.nets = nets
        self.sizes = sizes
        self.pin_net = {}
        self.inst_pins = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                self.inst_pins.setdefault(inst, {})[pin] = net

    def centre(self, inst):
        comp = self.comps[inst]
        width, height = self.sizes.get(comp["master"], (0.0, 0.0))
        return comp["x"] + width / 2, comp["y"] + height / 2

    def distance(self, inst_a, inst_b):
        (xa, ya), (xb, yb) = self.centre(inst_a), self.centre(inst_b)
        return abs(xa - xb) + abs(ya - yb)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst != "PIN" and pin in OUTPUT_PINS:
                return inst, pin
        return None


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"head": line.rstrip("\n"), "words": words, "flops": []})
        else:
            chains[-1]["flops"].append(line.strip())
    return chains


def read_used(path):
    used = {}
    if path and Path(path).exists():
        for line in open(path):
            line = line.split("#", 1)[0].split()
            if line:
                used[line[1]] = line[0]
    return used


def spare_is_free(layout, inst, master):
    """A spare is free when every input sits on its group's tie-low net and no output is connected."""
    group = re.match(r"(spare_g\d+)_", inst).group(1)
    tie_net = layout.pin_net.get((group + "_tielo", "L"))
    for pin, net in layout.inst_pins.get(inst, {}).items():
        if pin in OUTPUT_PINS:
            return False
        if net != tie_net:
            return False
    return tie_net is not None


# MAPPING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used", required=True, help="committed list of used spares")
    parser.add_argument("--eco", required=True, help="name of this change in the used list")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--used-out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cone = json.load(open(args.cone))
    comps, nets = read_def(args.def_path)
    layout = Layout(comps, nets, read_sizes(args.lef))
    chains = read_chains(args.chains)
    used = read_used(args.used)
    problems = []

    # Nets that the cone names must exist with the stated driver
    for net, driver in cone["nets"].items():
        found = layout.driver(net)
        if found is None or "/".join(found) != driver:
            problems.append(f"net {net}: driver {found} in the layout, {driver} in the cone")
    for move in cone["moves"]:
        net = layout.pin_net.get((move["inst"], move["pin"]))
        if net != move["from"]:
            problems.append(f"pin {move['inst']}/{move['pin']} is on {net}, the cone expects {move['from']}")
    if problems:
        sys.exit("spare_eco: the start layout does not match the cone:\n  " + "\n  ".join(problems))

    # Free spares by type, never one of another change's list
    free = {}
    taken_elsewhere = []
    for inst, comp in comps.items():
        if not inst.startswith("spare_g") or inst.endswith("_tielo"):
            continue
        owner = used.get(inst)
        if owner and owner != args.eco:
            taken_elsewhere.append(inst)
            continue
        if not spare_is_free(layout, inst, comp["master"]):
            if owner is None:
                problems.append(f"{inst} is wired but not in the list of used spares")
            continue
        free.setdefault(comp["master"], []).append(inst)
    if problems:
        sys.exit("spare_eco: " + "\n  ".join(problems))

    # Known places: existing pins of each net and the spares picked so far
    picked = {}
    def net_places(net):
        places = [inst for inst, pin in layout.nets.get(net, []) if inst != "PIN" and inst in comps]
        # A wide net such as a reset says little about where the gate belongs
        if len(places) > AIM_FANOUT:
            places = []
        for element in cone["gates"] + cone["flops"]:
            if element["name"] in picked and net in element["pins"].values():
                places.append(picked[element["name"]])
        return places

    def pick(element, extra_places=()):
        places = list(extra_places)
        for net in element["pins"].values():
            places += net_places(net)
        places = [place for place in places if not place.startswith("spare_g") or place in picked.values()]
        if not places:
            sys.exit(f"spare_eco: {element['name']} has no placed pin to aim at; list it after a gate that has one")
        xs = [layout.centre(place)[0] for place in places]
        ys = [layout.centre(place)[1] for place in places]
        target = (sum(xs) / len(xs), sum(ys) / len(ys))
        candidates = [inst for inst in free.get(element["master"], []) if inst not in picked.values()]
        if not candidates:
            sys.exit(f"spare_eco: no free {element['master']} left for {element['name']}")
        best = min(candidates, key=lambda inst: (abs(layout.centre(inst)[0] - target[0])
                                                 + abs(layout.centre(inst)[1] - target[1]), inst))
        picked[element["name"]] = best
        return best

    for element in cone["order"]:
        kind = next(e for e in cone["gates"] + cone["flops"] if e["name"] == element)
        pick(kind, kind.get("aim", []))

    # Scan chain: two consecutive flops on root clock leaves, in a chain
    # shorter than the longest, nearest the new flop
    longest = max(len(chain["flops"]) for chain in chains if chain["words"][2] == "clk_core")
    insertions = []
    for flop in cone["flops"]:
        spare = picked[flop["name"]]
        best = None
        for index, chain in enumerate(chains):
            if chain["words"][2] != "clk_core" or len(chain["flops"]) >= longest:
                continue
            for position in range(len(chain["flops"]) - 1):
                first, second = chain["flops"][position], chain["flops"][position + 1]
                clocks = [layout.pin_net.get((first, "CLK"), ""), layout.pin_net.get((second, "CLK"), "")]
                if not all(re.fullmatch(r"clknet_leaf_\d+_clk_core", clock) for clock in clocks):
                    continue
                if layout.pin_net.get((second, "SI")) != layout.pin_net.get((first, "QN")):
                    continue
                cost = layout.distance(first, spare) + layout.distance(second, spare)
                if best is None or cost < best[0]:
                    best = (cost, index, position, first, second)
        if best is None:
            sys.exit(f"spare_eco: no chain place for {flop['name']}")
        cost, index, position, first, second = best
        insertions.append({"flop": flop["name"], "spare": spare, "chain": index, "after": first, "before": second,
                           "link_net": layout.pin_net[(first, "QN")],
                           "se_net": layout.pin_net[(second, "SE")],
                           "distance_after": round(layout.distance(first, spare), 2),
                           "distance_before": round(layout.distance(second, spare), 2),
                           "chain_length": len(chains[index]["flops"]) + 1})
        chains[index]["flops"].insert(position + 1, spare)

    # Clock: the root leaf with the sink nearest the new flop
    clocks = {}
    for flop in cone["flops"]:
        spare = picked[flop["name"]]
        best = None
        for net, pins in nets.items():
            if not re.fullmatch(r"clknet_leaf_\d+_clk_core", net):
                continue
            for inst, pin in pins:
                if pin == "CLK" and inst in comps and not inst.startswith("spare_g"):
                    distance = layout.distance(inst, spare)
                    if best is None or distance < best[0]:
                        best = (distance, net, inst)
        clocks[flop["name"]] = {"net": best[1], "nearest_sink": best[2], "distance": round(best[0], 2)}

    # EDITS
    new_pins = {}
    cut_pins = {}
    tcl = ["# Generated by eco/spare_eco.py from " + args.cone + "; do not edit.",
           "set block [ord::get_db_block]"]

    def connect(inst, pin, net):
        old = layout.pin_net.get((inst, pin))
        if old == net:
            return
        tcl.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        new_pins.setdefault(net, []).append((inst, pin))
        if old:
            cut_pins.setdefault(old, []).append((inst, pin))

    # Ties: a pin at "@tielo" stays on its group's tie-low net; one at
    # "@tiehi" goes to a net from its group's spare TIEHI, which is then used.
    def group_of(inst):
        return re.match(r"(spare_g\d+)_", inst).group(1)

    def low_net(group):
        net = layout.pin_net.get((group + "_tielo", "L"))
        if net is None:
            sys.exit(f"spare_eco: {group} has no tie-low net")
        return net

    tie_highs = {}

    def high_net(group):
        if group not in tie_highs:
            candidates = [inst for inst in free.get("TIEHIx1_ASAP7_75t_R", []) + free.get("TIEHIx1_ASAP7_75t_L", [])
                          if group_of(inst) == group and inst not in picked.values()]
            if not candidates:
                sys.exit(f"spare_eco: {group} has no free TIEHI")
            picked[f"{group}_tiehi"] = candidates[0]
            tie_highs[group] = f"{group}_high"
            connect(candidates[0], "H", tie_highs[group])
        return tie_highs[group]

    for element in cone["gates"] + cone["flops"]:
        spare = picked[element["name"]]
        pins = dict(element["pins"])
        if element in cone["flops"]:
            insertion = next(entry for entry in insertions if entry["flop"] == element["name"])
            pins["CLK"] = clocks[element["name"]]["net"]
            pins["SI"] = insertion["link_net"]
            pins["SE"] = insertion["se_net"]
        for pin, net in pins.items():
            if net == "@tielo":
                net = low_net(group_of(spare))
            elif net == "@tiehi":
                net = high_net(group_of(spare))
            connect(spare, pin, net)
    for insertion in insertions:
        qn = next(e for e in cone["flops"] if e["name"] == insertion["flop"])["pins"]["QN"]
        connect(insertion["before"], "SI", qn)
    for move in cone["moves"]:
        connect(move["inst"], move["pin"], move["to"])
    # Logic that the change leaves without a load: inputs to the nearest
    # group's tie-low net, output left open
    tied = []
    groups = sorted({inst[:-len("_tielo")] for inst in comps if re.fullmatch(r"spare_g\d+_tielo", inst)})
    for tie in cone.get("ties", []):
        if layout.pin_net.get((tie["inst"], tie["pin"])) != tie["from"]:
            sys.exit(f"spare_eco: pin {tie['inst']}/{tie['pin']} is not on {tie['from']}")
        group = min(groups, key=lambda name: (layout.distance(tie["inst"], name + "_tielo"), name))
        connect(tie["inst"], tie["pin"], low_net(group))
        tied.append({"pin": f"{tie['inst']}/{tie['pin']}", "from": tie["from"], "to": low_net(group),
                     "distance": round(layout.distance(tie["inst"], group + "_tielo"), 2)})

    new_nets = sorted(net for net in new_pins if net not in nets)
    changed = sorted(set(new_pins) | set(cut_pins))
    tcl.append("set ::eco_touched_nets {" + " ".join("{" + net + "}" for net in changed) + "}")

    # MAPPING TABLE
    # For an input, the distance to the net's driver; for an output, to its
    # nearest and farthest load.
    def driver_of(net):
        for inst, pin in layout.nets.get(net, []) + new_pins.get(net, []):
            if pin in OUTPUT_PINS and inst in comps and (inst, pin) not in set(cut_pins.get(net, [])):
                return inst
        return None

    rows = []
    for element in cone["gates"] + cone["flops"]:
        spare = picked[element["name"]]
        pins = dict(element["pins"])
        if element in cone["flops"]:
            insertion = next(entry for entry in insertions if entry["flop"] == element["name"])
            pins.update({"CLK": clocks[element["name"]]["net"], "SI": insertion["link_net"], "SE": insertion["se_net"]})
        reach = {}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                cut = set(cut_pins.get(net, []))
                loads = [inst for inst, other in layout.nets.get(net, []) + new_pins.get(net, [])
                         if inst in comps and inst != spare and (inst, other) not in cut and other not in OUTPUT_PINS]
                if loads:
                    reach[pin] = {"net": net, "nearest_load": round(min(layout.distance(spare, inst) for inst in loads), 2),
                                  "farthest_load": round(max(layout.distance(spare, inst) for inst in loads), 2)}
            elif pin == "CLK":
                reach[pin] = {"net": net, "nearest_sink": clocks[element["name"]]["distance"]}
            else:
                driver = driver_of(net)
                if driver:
                    reach[pin] = {"net": net, "driver": driver, "to_driver": round(layout.distance(spare, driver), 2)}
        rows.append({"element": element["name"], "function": element["function"], "spare": spare,
                     "master": comps[spare]["master"], "place": [round(v, 3) for v in layout.centre(spare)],
                     "pins": reach})

    # OUTPUTS
    Path(args.tcl).write_text("\n".join(tcl) + "\n")
    with open(args.chains_out, "w") as out:
        for chain in chains:
            words = chain["words"][:5] + [str(len(chain["flops"]))]
            out.write(" ".join(words) + "\n")
            out.writelines(flop + "\n" for flop in chain["flops"])
    with open(args.used_out, "w") as out:
        out.write("# change  spare (generated by eco/spare_eco.py)\n")
        for inst, owner in sorted(used.items()):
            if owner != args.eco:
                out.write(f"{owner} {inst}\n")
        for name in sorted(picked):
            out.write(f"{args.eco} {picked[name]}\n")
    committed = sorted(inst for inst, owner in used.items() if owner == args.eco)
    if committed and committed != sorted(picked.values()):
        sys.exit(f"spare_eco: the committed list gives {committed} for {args.eco}, this run picks {sorted(picked.values())}")
    summary = {"eco": args.eco, "mapping": rows, "insertions": insertions, "clocks": clocks,
               "new_nets": new_nets, "changed_nets": changed, "nets_rerouted_predicted": len(changed),
               "cut_pins": {net: [f"{i}/{p}" for i, p in pins] for net, pins in sorted(cut_pins.items())},
               "new_pins": {net: [f"{i}/{p}" for i, p in pins] for net, pins in sorted(new_pins.items())},
               "spares_of_other_changes": len(taken_elsewhere),
               "new_cells": sorted(picked.values()), "removed_cells": [],
               "nets_with_new_pins": sorted(new_pins)}
    if tied:
        summary["tied_pins"] = tied
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    for row in rows:
        worst = max((pin.get("to_driver", pin.get("farthest_load", 0.0)) for pin in row["pins"].values()), default=0.0)
        print(f"spare_eco: {row['element']:12s} -> {row['spare']:20s} {row['master']:20s} "
              f"worst driver or load {worst:5.2f} um")
    for insertion in insertions:
        print(f"spare_eco: chain {insertion['chain']} ({insertion['chain_length']} flops): "
              f"{insertion['after']} -> {insertion['spare']} -> {insertion['before']}")
    for name, clock in clocks.items():
        print(f"spare_eco: clock of {name}: {clock['net']}, nearest sink {clock['distance']} um")
    print(f"spare_eco: {len(changed)} nets to reroute, {len(new_nets)} of them new")


if __name__ == "__main__":
    main()

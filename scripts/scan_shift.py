#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_TAGS = ["R", "L", "SL"]
PERIOD_NS = 10
EXTRA_CYCLES = 200
ORDER_CYCLES = 16
PASS_LINE = "SCAN SHIFT PASS"


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 6:
                    fail(f"{path}:{number}: a chain line has six fields")
                index, clock, scan_in, scan_out, length = words[1:]
                chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                               "length": int(length), "flops": []})
            elif chains and len(words) == 1:
                chains[-1]["flops"].append(words[0])
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"chain {chain['index']} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        fail("chain indices are not 0 to N-1")
    return sorted(chains, key=lambda chain: chain["index"])


def read_ports(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        fail(f"module {top} is not in the netlist")
    body = match.group(1)
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.MULTILINE):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        fail(f"module {top} declares no ports")
    return body, ports


def model_copies(stdcell, work):
    paths = []
    for tag in VT_TAGS:
        path = os.path.join(work, f"cells_{tag}.v")
        with open(path, "w") as out:
            for name in CELL_FILES:
                source = os.path.join(stdcell, name)
                if not os.path.isfile(source):
                    fail(f"cell models {source} not found")
                with open(source) as stream:
                    text = stream.read()
                if tag != "R":
                    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.DOTALL | re.MULTILINE)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
                # Flop outputs change 20 ps after the edge, so that flops behind a deeper
                # branch of the clock tree still sample the old value in a zero-delay run.
                text = re.sub(r"\bbuf \((QN?), int_fwire_(IQN?)\);", r"buf #(0.02) (\1, int_fwire_\2);", text)
                out.write(text)
                out.write("\n")
        paths.append(path)
    return paths


def testbench(path, top, ports, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {bus}{name} = 0;")
        else:
            lines.append(f"  wire {bus}{name};")
        connections.append(f".{name}({name})")
    count = len(chains)
    lines += [
        f"  {top} dut ({', '.join(connections)});",
        f"  always #{PERIOD_NS / 2} clk_core = ~clk_core;",
        f"  always #{PERIOD_NS / 2} ring_clk = ~ring_clk;",
        f"  integer length [0:{count - 1}];",
        f"  reg [{count - 1}:0] pattern [0:{cycles}];",
        "  integer cycle, chain, errors, reported, seed, order_errors;",
        "  reg expected;",
        "",
        "  // FLOPS IN LIST ORDER",
        "  // Flop k of a chain holds the bit that entered k + 1 edges ago, and its QN",
        "  // shows it inverted k + 1 times, since every hop goes from QN to SI.",
        "  task order_error(input integer chain_index, input integer position, input reg got, input reg want);",
        "    begin",
        "      order_errors = order_errors + 1;",
        "      if (order_errors <= 20)",
        '        $display("order: chain %0d flop %0d cycle %0d expected %b got %b", chain_index, position, cycle,'
        " want, got);",
        "    end",
        "  endtask",
        "",
        "  task check_order;",
        "    begin",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            want = f"(pattern[cycle - {position + 1}][{chain['index']}] ^ 1'b{(position + 1) % 2})"
            lines.append(f"      if (dut.\\{flop} .QN !== {want}) "
                         f"order_error({chain['index']}, {position}, dut.\\{flop} .QN, {want});")
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    scan_en = 1;",
        "    test_mode = 1;",
        "    core_rst_n = 1;",
        "    ring_rst_n = 1;",
        "    errors = 0;",
        "    order_errors = 0;",
        "    reported = 0;",
        "    seed = 1;",
    ]
    for chain in chains:
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
    lines += [
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) pattern[cycle] = $random(seed);",
        "    scan_in = pattern[0];",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk_core);",
        f"      for (chain = 0; chain < {count}; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = pattern[cycle - length[chain]][chain] ^ (length[chain] % 2);",
        "          if (scan_out[chain] !== expected) begin",
        "            errors = errors + 1;",
        "            if (reported < 20) begin",
        "              reported = reported + 1;",
        '              $display("mismatch: chain %0d cycle %0d expected %b got %b", chain, cycle, expected,'
        " scan_out[chain]);",
        "            end",
        "          end",
        "        end",
        "      end",
        f"      if (cycle > {cycles - ORDER_CYCLES}) check_order;",
        "      scan_in = pattern[cycle];",
        "    end",
        '    $display("scan shift: %0d mismatches", errors);',
        f'    $display("scan order: %0d mismatches over {ORDER_CYCLES} cycles", order_errors);',
        f'    if (errors == 0 && order_errors == 0) $display("{PASS_LINE}");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--top", default="cfp")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--models", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "../tb/models"),
                        help="folder of the project's own models for cells that the kit's models lack")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    verilog = os.path.join(flow_home, "platforms/asap7/verilog")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"{path} not found")

    chains = read_chains(arguments.chains)
    with open(arguments.netlist) as stream:
        text = stream.read()
    body, ports = read_ports(text, arguments.top)
    names = {name for direction, name, width in ports}
    for needed in ("clk_core", "ring_clk", "scan_en", "test_mode", "core_rst_n", "ring_rst_n", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"port {needed} is missing from {arguments.top}")
    widths = {name: width for direction, name, width in ports}
    if widths["scan_in"] < len(chains) or widths["scan_out"] < len(chains):
        fail(f"{len(chains)} chains but scan_in has {widths['scan_in']} bits")

    # CHAIN MEMBERS
    cells = {}
    for cell, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.MULTILINE):
        cells[instance.lstrip("\\")] = cell
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in cells:
                fail(f"chain {chain['index']}: {flop} is not in the netlist")
            if not cells[flop].startswith("SDFH"):
                fail(f"chain {chain['index']}: {flop} is a {cells[flop]}, not a scan flop")

    # MODELS
    os.makedirs(arguments.work, exist_ok=True)
    models = model_copies(os.path.join(verilog, "stdcell"), arguments.work)
    defined = set()
    for path in models:
        with open(path) as stream:
            defined.update(re.findall(r"^module\s+(\w+)", stream.read(), re.MULTILINE))
    for cell in sorted(set(cells.values()) - defined):
        candidates = [os.path.join(arguments.models, cell + suffix) for suffix in (".sv", ".v")]
        found = [path for path in candidates if os.path.isfile(path)]
        if not found:
            fail(f"no model for cell {cell} (looked for {candidates[0]})")
        models.append(found[0])

    # SIMULATION
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench = os.path.join(arguments.work, "scan_shift_tb.v")
    testbench(bench, arguments.top, ports, chains, cycles)
    image = os.path.join(arguments.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, arguments.netlist, *models]
    print("scan_shift:", " ".join(compile_command))
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("compilation timed out")
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode != 0 or errors:
        print(result.stderr[-4000:])
        fail("compilation failed")
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    output = result.stdout.splitlines()
    for line in output:
        if line.startswith(("mismatch", "order", "scan shift", "scan order")):
            print(line)
    if result.returncode != 0 or PASS_LINE not in output:
        print(result.stderr[-2000:])
        fail(f"{len(chains)} chains did not shift cleanly")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    print(f"scan_shift: PASS: {len(chains)} chains shifted for {cycles} cycles, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

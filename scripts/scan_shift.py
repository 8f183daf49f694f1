#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================
"""Trace every scan chain of a placed or routed netlist, then flush a random
pattern through all chains at once in Icarus and check that each scan output
repeats its input after exactly the traced number of flops.

usage: scan_shift.py --top emp_top --chains 59 --block emp_slice=12 --out build/scan_shift/top NETLIST [NETLIST ...]
"""

import argparse
import os
import random
import re
import subprocess
import sys

CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeregfile_32x46.v"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def fail(message):
    print(f"scan_shift: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(2)
            module = {"instances": [], "assigns": []}
            for statement in body.split(";"):
                statement = " ".join(statement.split())
                if statement.startswith("assign "):
                    left, right = statement[7:].split("=", 1)
                    module["assigns"].append((left.strip(), right.strip()))
                    continue
                found = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
                if not found or found.group(1) in ("input", "output", "wire", "inout"):
                    continue
                pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
                module["instances"].append((found.group(1), found.group(2), pins))
            modules[name] = module
    return modules


def bits_of(value, width):
    value = value.strip()
    if value.startswith("{"):
        return [bit.strip() for bit in value.strip("{}").split(",")]
    return [f"{value}[{index}]" for index in range(width - 1, -1, -1)]


def net_loads(modules, module, chains):
    loads = {}
    for cell, name, pins in module["instances"]:
        if cell in modules:
            width = chains[cell]
            ins = bits_of(pins["scan_in"], width)
            outs = bits_of(pins["scan_out"], width)
            for position, net in enumerate(ins):
                index = width - 1 - position
                loads.setdefault(net, []).append(("block", cell, index, outs[position]))
            continue
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads.setdefault(net, []).append((cell, name, pin, pins))
    for left, right in module["assigns"]:
        loads.setdefault(right, []).append(("assign", left, "", {}))
    return loads


def trace(modules, top, chain, cache, chains):
    """Length and inversion of one chain of module top, from scan_in to scan_out."""
    key = (top, chain)
    if key in cache:
        return cache[key]
    if ("loads", top) not in cache:
        cache[("loads", top)] = net_loads(modules, modules[top], chains)
    loads = cache[("loads", top)]
    port_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    length = 0
    inverted = 0
    while net != port_out:
        frontier = [(net, 0)]
        seen = set()
        step = None
        while frontier:
            current, flips = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port_out:
                step = (current, flips, 0)
                continue
            for load in loads.get(current, []):
                cell = load[0]
                if cell == "assign":
                    frontier.append((load[1], flips))
                elif cell == "block":
                    inner_length, inner_inverted = trace(modules, load[1], load[2], cache, chains)
                    found = (load[3], flips + inner_inverted, inner_length)
                    if step is not None:
                        fail(f"{top}: chain {chain} forks at net {current}")
                    step = found
                elif SCAN_FLOP.match(cell) and load[2] == "SI":
                    pins = load[3]
                    found = (pins.get("QN", pins.get("Q")), flips + (1 if "QN" in pins else 0), 1)
                    if step is not None:
                        fail(f"{top}: chain {chain} forks at net {current}")
                    step = found
                elif PASS_THROUGH.match(cell):
                    frontier.append((load[3]["Y"], flips))
                elif INVERTING.match(cell):
                    frontier.append((load[3]["Y"], flips + 1))
        if step is None:
            fail(f"{top}: chain {chain} ends at net {net} after {length} flops")
        net, flips, flops = step
        length += flops
        inverted += flips
        if length > 100000:
            fail(f"{top}: chain {chain} does not end")
    cache[key] = (length, inverted % 2)
    return cache[key]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(path, top, ports, chains, lengths, inversions, pattern_cycles, seed):
    rng = random.Random(seed)
    stimulus = [rng.getrandbits(chains) for _ in range(pattern_cycles)]
    expected_lengths = " ".join(f"lengths[{i}] = {lengths[i]};" for i in range(chains))
    expected_inversions = " ".join(f"inversions[{i}] = {inversions[i]};" for i in range(chains))
    connections = []
    for name, width in ports:
        if name in ("clk", "mgmt_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("rst_n", "mgmt_rst_n"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif width[0] == "output":
            continue
        else:
            connections.append(f".{name}('0)")
    with open(path, "w") as bench:
        bench.write(f"""`timescale 1ns/1ps
// Written by scripts/scan_shift.py
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {pattern_cycles};
  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  int lengths [0:CHAINS-1];
  int inversions [0:CHAINS-1];
  int errors = 0;
  int checked = 0;
  {top} dut ({", ".join(connections)});
  initial begin
    {expected_lengths}
    {expected_inversions}
    $readmemh("{os.path.basename(path)}.hex", stimulus);
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= lengths[c]) begin
          checked++;
          if (scan_out[c] !== (stimulus[t - lengths[c]][c] ^ inversions[c][0])) begin
            errors++;
            if (errors < 20)
              $display("SCAN chain %0d cycle %0d: got %b", c, t, scan_out[c]);
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    if (errors == 0 && checked > 0)
      $display("SCAN PASS: %0d chains, %0d bits checked", CHAINS, checked);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end
endmodule
""")
    with open(path + ".hex", "w") as hexfile:
        for word in stimulus:
            hexfile.write(f"{word:x}\n")


def top_ports(netlist_paths, top):
    for path in netlist_paths:
        text = open(path).read()
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?;(.*?)\bendmodule", text, re.S)
        if match:
            ports = []
            for direction, width, names in re.findall(r"\b(input|output)\b\s*(\[[^\]]*\])?\s*([^;]+);", match.group(1)):
                for name in names.split(","):
                    ports.append((name.strip(), (direction, width)))
            return ports
    fail(f"module {top} not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-length", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--block", action="append", default=[], help="hardened block and its chain count, NAME=N")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.netlists + MACRO_MODELS:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    for name in CELL_FILES:
        if not os.path.isfile(os.path.join(CELL_DIR, name)):
            fail(f"cell model {name} not found under $FLOW_HOME")
    os.makedirs(args.out, exist_ok=True)

    # Chains by tracing the netlist
    modules = parse_netlist(args.netlists)
    if args.top not in modules:
        fail(f"module {args.top} not in the netlists")
    cache = {}
    chains = {args.top: args.chains}
    for block in args.block:
        name, count = block.split("=")
        chains[name] = int(count)
    lengths = []
    inversions = []
    for chain in range(args.chains):
        length, inverted = trace(modules, args.top, chain, cache, chains)
        print(f"chain {chain:2d}: {length:4d} flops{' inverted' if inverted else ''}")
        if length == 0 or length > args.max_length:
            fail(f"chain {chain} holds {length} flops, outside 1 to {args.max_length}")
        lengths.append(length)
        inversions.append(inverted)
    print(f"{args.top}: {sum(lengths)} flops on chains")

    # Cell models, renamed for each threshold voltage flavour
    models = []
    for flavour in ("R", "L", "SL"):
        for name in CELL_FILES:
            text = open(os.path.join(CELL_DIR, name)).read()
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            copy = os.path.join(args.out, f"{flavour}_{name}")
            open(copy, "w").write(text)
            models.append(copy)

    # Simulation
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, args.top, top_ports(args.netlists, args.top), args.chains, lengths, inversions,
                max(lengths) + 200, args.seed)
    command = ["iverilog", "-g2012", "-o", os.path.join(args.out, "sim"), "-s", "scan_shift_tb", bench]
    command += args.netlists + MACRO_MODELS
    for model in models:
        command += ["-l", model]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail("compile failed")
    run = subprocess.run(["vvp", "-n", "sim"], cwd=args.out, capture_output=True, text=True, timeout=1800)
    lines = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines[-20:]))
    if not lines or not lines[-1].startswith("SCAN PASS"):
        fail("no pass line")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py   shift test of every scan chain on a netlist
# ------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains", help="chain report written by flow/scan_stitch.tcl")
parser.add_argument("work")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--cut-link", type=int, metavar="N",
                    help="tie the SI pin of the Nth scan flop (modulo their count) low first, a bad input that must fail")
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
top = "invar_emb"

# ------------------------------------------------------------------
# Chains and flops
# ------------------------------------------------------------------

lengths = {}
with open(args.chains) as report:
    for line in report:
        match = re.match(r"^(\d+)\s+(\d+)\s+\S+\s+(yes|no)\s+[\d.]+\s*$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
if sorted(lengths) != list(range(8)):
    sys.exit(f"scan_shift_sim: chain table in {args.chains} lists chains {sorted(lengths)}")

with open(args.netlist) as source:
    netlist = source.read()
if args.cut_link is not None:
    links = list(re.finditer(r"\.SI\(([^()]*)\)", netlist))
    index = args.cut_link % len(links)
    link = links[index]
    netlist = netlist[:link.start()] + ".SI(1'b0)" + netlist[link.end():]
    args.netlist = os.path.join(args.work, "cut_netlist.v")
    with open(args.netlist, "w") as cut:
        cut.write(netlist)
    print(f"scan_shift_sim: SI of scan flop {index} tied low, was {link.group(1).strip()}")
scan_flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", netlist, re.M))
cells_used = set(re.findall(r"^\s*(\w+_ASAP7_75t_[RL])\s+\S+\s*\(", netlist, re.M))

failures = []
if sum(lengths.values()) != scan_flops:
    failures.append(f"{scan_flops} scan flops in the netlist, {sum(lengths.values())} on the chains")
if max(lengths.values()) - min(lengths.values()) > 1:
    failures.append(f"chain lengths {sorted(lengths.values())} differ by more than one flop")

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# Yosys builds the cell models from the Liberty functions. It leaves out
# the clock gates, whose Liberty gives a state table, so their model is
# written here.
libraries = [name for name in sorted(glob.glob("build/lib/liberty/asap7sc7p5t_*_TT_*.lib"))]
if not libraries:
    sys.exit("scan_shift_sim: no TT Liberty under build/lib/liberty")
cell_models = os.path.join(args.work, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {name}; " for name in libraries)
subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cell_models}"], check=True)

gate_models = os.path.join(args.work, "clock_gates.v")
with open(gate_models, "w") as models:
    for cell in sorted(name for name in cells_used if name.startswith("ICG")):
        models.write(f"""module {cell} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

""")

# ------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------

# Ports may be buses or single bits with escaped names, as the netlist
# writer left them.
header = re.search(rf"module\s+{top}\s*\((.*?)\);", netlist, re.S)
if header is None:
    sys.exit(f"scan_shift_sim: no module {top} in {args.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]


def port_bit(bus, index):
    if f"\\{bus}[{index}]" in ports:
        return f"\\{bus}[{index}] "
    if bus in ports:
        return None
    sys.exit(f"scan_shift_sim: no port {bus}[{index}] in {args.netlist}")


connections = [".clk_core (clock)", ".clk_fabric (clock)", ".scan_mode (1'b1)", ".scan_en (1'b1)",
               ".rst_core_n (1'b0)", ".ahb_hresetn (1'b0)"]
if port_bit("scan_in", 0) is None:
    connections += [".scan_in (scan_in)", ".scan_out (scan_out)"]
else:
    for i in range(8):
        connections.append(f".{port_bit('scan_in', i)}(scan_in[{i}])")
        connections.append(f".{port_bit('scan_out', i)}(scan_out[{i}])")

random.seed(args.seed)
cycles = max(lengths.values()) + 200
patterns = [[random.randint(0, 1) for _ in range(cycles)] for _ in range(8)]
words = ["8'b" + "".join(str(patterns[i][k]) for i in reversed(range(8))) for k in range(cycles)]

# The tester drives both clocks in phase. scan_in changes and scan_out
# is sampled at the falling edge, half a period from either launch.
testbench = os.path.join(args.work, "scan_shift_tb.sv")
with open(testbench, "w") as bench:
    bench.write(f"""module scan_shift_tb;
  logic       clock = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [{cycles}];
  logic [7:0] observed [{cycles}];
  int lengths [8] = '{{{", ".join(str(lengths[i]) for i in range(8))}}};

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #5 clock = ~clock;

  initial begin
{"".join(f"    pattern[{k}] = {word};{chr(10)}" for k, word in enumerate(words))}
    for (int k = 0; k < {cycles}; k++) begin
      @(negedge clock);
      observed[k] = scan_out;
      scan_in = pattern[k];
    end
    for (int i = 0; i < 8; i++) begin
      int mismatches;
      int checked;
      mismatches = 0;
      checked = 0;
      for (int k = 0; k + lengths[i] < {cycles}; k++) begin
        logic expected;
        expected = pattern[k][i] ^ lengths[i][0];
        checked++;
        if (observed[k + lengths[i]][i] !== expected) mismatches++;
      end
      $display("chain %0d length %0d checked %0d mismatches %0d", i, lengths[i], checked, mismatches);
    end
    $finish;
  end
endmodule
""")

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

macro_models = sorted(glob.glob("tb/macros/*.sv"))
build = os.path.join(args.work, "obj")
command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", build,
           "-o", "scan_shift_tb", cell_models, gate_models, *macro_models, args.netlist, testbench]
result = subprocess.run(command, capture_output=True, text=True)
if result.returncode:
    print(result.stdout[-4000:], result.stderr[-4000:])
    sys.exit("scan_shift_sim: Verilator build failed")

result = subprocess.run([os.path.join(build, "scan_shift_tb")], capture_output=True, text=True, timeout=1800)
print(result.stdout)
seen = {}
for line in result.stdout.splitlines():
    match = re.match(r"chain (\d+) length (\d+) checked (\d+) mismatches (\d+)", line)
    if match:
        seen[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
for i in range(8):
    if i not in seen:
        failures.append(f"chain {i}: no result from the simulation")
    elif seen[i][0] < 100 or seen[i][1]:
        failures.append(f"chain {i}: {seen[i][1]} of {seen[i][0]} shifted bits wrong at scan_out[{i}]")

for failure in failures:
    print(f"FAIL {failure}")
if failures or result.returncode:
    sys.exit(1)
print(f"PASS {scan_flops} scan flops on 8 chains, every chain shifts its pattern to scan_out")

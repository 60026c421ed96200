# ============================================================================
# scan_flush.py : shift a pattern through every scan chain
# ============================================================================

import os
import re
import subprocess
import sys

import cell_models
from netlist import Netlist

CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")

netlist_path = sys.argv[1]
work = os.path.join(os.environ.get("BUILD", "build/base"), "checks", "scan_flush")
os.makedirs(work, exist_ok=True)
netlist = Netlist(netlist_path)


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Chains traced from each scan output back to its scan input
# ============================================================================
chains = {}
for chain in range(CHAINS):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    for _ in range(100000):
        if net == f"scan_in[{chain}]":
            break
        if net not in netlist.driver:
            fail(f"chain {chain} is broken at net {net}")
        name, pin = netlist.driver[net]
        cell, connections = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append((name, cell))
            net = connections.get("SI", "")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = connections.get("A", "")
        else:
            fail(f"chain {chain} reaches {cell} {name} at net {net}")
    flops.reverse()
    chains[chain] = (flops, inversions)

chained = [name for flops, _ in chains.values() for name, _ in flops]
scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
if len(chained) != len(set(chained)):
    fail("a flop is on two chains")
if set(chained) != set(scan_flops):
    fail(f"{len(set(scan_flops) - set(chained))} scan flops are on no chain")

# Shift latency in half cycles: the input changes after rising edge 0, a
# rising-edge flop takes it at the next even edge and a falling-edge one at
# the next odd edge. The output is sampled before each rising edge.
latency = {}
for chain, (flops, inversions) in chains.items():
    time = 0
    for _, cell in flops:
        falling = cell.startswith("SDFL")
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    latency[chain] = time // 2 + 1
    falling_count = sum(cell.startswith("SDFL") for _, cell in flops)
    print(f"chain {chain}: {len(flops)} flops, {falling_count} falling-edge, "
          f"{inversions} inverters, latency {latency[chain]} cycles")

# ============================================================================
# Shift simulation
# ============================================================================
cycles = max(latency.values()) + 200
expected = ", ".join(f"{(len(chains[k][0]) + chains[k][1]) % 2}" for k in range(CHAINS))
delays = ", ".join(str(latency[k]) for k in range(CHAINS))
ports = "\n  ".join(netlist.port_declarations({"rst_core_n": 1, "rst_cfg_n": 1, "scan_en": 1}))
bench = f"""`timescale 1ns/10ps
module scan_flush_tb;
  {ports}
  int parity [8] = '{{{expected}}};
  int delay [8] = '{{{delays}}};
  logic sent [8][{cycles + 1}];
  int errors = 0, checked = 0;

  {netlist.top} dut ({", ".join(netlist.port_connections())});

  always #5 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

  initial begin
    logic [31:0] state = 32'h1d872b41;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clk_core);
      #1;
      for (int k = 0; k < 8; k++) begin
        state = {{state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]}};
        sent[k][cycle] = state[0];
        scan_in[k] = state[0];
      end
      #8.5;
      for (int k = 0; k < 8; k++) begin
        if (cycle + 1 - delay[k] >= 0) begin
          checked++;
          if (scan_out[k] !== (sent[k][cycle + 1 - delay[k]] ^ parity[k][0])) begin
            errors++;
            if (errors < 10) $display("chain %0d cycle %0d: got %b", k, cycle, scan_out[k]);
          end
        end
      end
    end
    $display("checked %0d bits, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) $display("FLUSH PASS");
    else $display("FLUSH FAIL");
    $finish;
  end
endmodule
"""
open(os.path.join(work, "scan_flush_tb.sv"), "w").write(bench)
models = cell_models.write(os.path.join(work, "cells.v"))
macros = sorted(os.path.join("macros", f) for f in os.listdir("macros") if f.endswith(".sv"))
simulation = os.path.join(work, "scan_flush.vvp")
subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb",
                os.path.join(work, "scan_flush_tb.sv"), netlist_path, models] + macros, check=True)
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=3600)
print(result.stdout[-3000:])
if result.returncode != 0 or "FLUSH PASS" not in result.stdout:
    fail("the shifted pattern did not arrive")
print("SCAN FLUSH PASS")

# ============================================================================
# x_check.py : control outputs known after reset, four-state netlist run
# ============================================================================

import os
import subprocess
import sys

import cell_models
from netlist import Netlist

netlist_path = sys.argv[1]
work = os.path.join(os.environ.get("BUILD", "build/base"), "checks", "x_check")
os.makedirs(work, exist_ok=True)
netlist = Netlist(netlist_path)

# Every flop and memory word starts unknown. Both resets are asserted
# together, and from the fifth edge of each clock on, no control output may
# be unknown, through reset release, traffic and one register read.
ports = "\n  ".join(netlist.port_declarations({"rst_core_n": 0, "rst_cfg_n": 0, "scan_en": 0}))
bench = f"""`timescale 1ns/10ps
module x_check_tb;
  {ports}
  int core_edges = 0, cfg_edges = 0, unknown = 0, checked = 0, acks = 0;

  {netlist.top} dut ({", ".join(netlist.port_connections())});

  always #0.44444 clk_core = ~clk_core;
  always #2.5 clk_cfg = ~clk_cfg;

  always @(negedge clk_core) begin
    core_edges++;
    if (core_edges > 5) begin
      checked++;
      if ($isunknown(in_ready) || $isunknown(odu_data_valid)) begin
        unknown++;
        if (unknown < 10) $display("core cycle %0d: in_ready %b odu_data_valid %b", core_edges, in_ready, odu_data_valid);
      end
    end
  end

  always @(negedge clk_cfg) begin
    cfg_edges++;
    if (cfg_edges > 5) begin
      checked++;
      if ($isunknown(cfg_ack)) begin
        unknown++;
        if (unknown < 10) $display("cfg cycle %0d: cfg_ack %b", cfg_edges, cfg_ack);
      end
    end
  end

  // Framer requests and packets of one to three words
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      odu_slot_req <= #0.1 ($urandom % 4) != 0;
      odu_frame_start <= #0.1 ($urandom % 64) == 0;
      if (!in_valid || in_ready) begin
        in_valid <= #0.1 ($urandom % 2);
        in_data <= #0.1 {{$urandom, $urandom, $urandom, $urandom}};
        in_sop <= #0.1 ($urandom % 3) == 0;
        in_eop <= #0.1 ($urandom % 3) == 0;
        in_empty <= #0.1 $urandom;
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk_cfg);
    rst_core_n = 1;
    rst_cfg_n = 1;
    repeat (4) @(posedge clk_cfg);
    cfg_addr <= 8'h00;
    cfg_req <= 1;
    for (int cycle = 0; cycle < 40 && cfg_ack !== 1'b1; cycle++) @(posedge clk_cfg);
    if (cfg_ack === 1'b1) acks++;
    cfg_req <= 0;
    repeat (40) @(posedge clk_cfg);
    $display("checked %0d samples, %0d unknown, %0d register reads acknowledged", checked, unknown, acks);
    if (unknown == 0 && checked > 0) $display("X CHECK PASS");
    else $display("X CHECK FAIL");
    $finish;
  end
endmodule
"""
open(os.path.join(work, "x_check_tb.sv"), "w").write(bench)
models = cell_models.write(os.path.join(work, "cells.v"))
macros = sorted(os.path.join("macros", f) for f in os.listdir("macros") if f.endswith(".sv"))
simulation = os.path.join(work, "x_check.vvp")
subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "x_check_tb",
                os.path.join(work, "x_check_tb.sv"), netlist_path, models] + macros, check=True)
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=3600)
print(result.stdout[-3000:])
if result.returncode != 0 or "X CHECK PASS" not in result.stdout:
    print("X CHECK FAIL")
    sys.exit(1)

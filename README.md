# Songyuan-MAP: hdlc_mapper

`hdlc_mapper` is the HDLC-over-ODU4 transmit mapper of one 100G client port
of a packet-optical transport chip. It takes packets on a 128-bit stream at
its west edge, frames them in HDLC with an FCS-32, escapes flag and
control-escape octets, and maps the stuffed stream into the OPU4 payload
under GMP for the ODU framer at its east edge, scrambled with x^43 + 1. It is
built flat in ASAP7 at 1.125 GHz, with nine SRAM macros, in an outline of
175.4 x 118.3 um.

![Routed base revision, M3, M4 and M7](doc/layout.png)

The picture shows the routed base revision (run r06), drawn from its GDS by
`scripts/layout_picture.py`: the ingress macros in two facing columns and the
sideband macro at the west, the elastic-store register files in two facing
columns at the centre east, and the M7 strap pairs between the six reserved
M7 bands.

## Status

The base revision is **not signed off**. Its RTL is frozen (plan, section
8.3), with the outline fixed at 175.392 x 118.800 um. The base has been taken
to GDS and through every check of `signoff` in one run (r06): 23 checks pass,
among them bench, coverage, mutants, gate simulation, equivalence, crossings,
slack in both modes at SS, TT and FF, routing, DRC and LVS. The misses stand
in `signoff/pending` with their figures. The final revision, with the
control-frame inserter, is not built yet.

Open items of r06:

- `rtl`: 308 stuffer registers that the check does not pair with the RTL.
  Equivalence with the synthesized netlist and gate simulation pass.
- `ir`: static drop of 3.48% (VSS) and 3.50% (VDD) against 3%, over the
  elastic-store register files.
- `clocks`: the odu_data port flops arrive 50.1 ps before the mean of the
  port registers, against 44.4 ps.
- `electrical`: four reset-synchronizer pins at 582 ps of slew against 320 ps.
- `sdc`: the scan ports had no budget in `func`. The configuration now gives
  them the whole cycle, which the early check passes. Run again on r06, the
  check reads the SDC's 0 ps against the mean arrival after the tree as just
  below that budget.
- The plan's clock-tree budget: insertion 309.9 ps and skew 122.1 ps against
  300 ps and 40 ps.

## Targets and results

The table gives each target of the specification against the latest
measured figure. The r06 figures come from the RTL of commit 7b50880 and the
flow of commit e005081, and the bench figures from the same RTL.

| Target | Specification | Result | Run |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 888.88 ps | +25.7 ps worst slack | r06 |
| Hold at SS and FF, 8 ps | >= 0 | +2.9 ps worst, both modes | r06 |
| `clk_cfg` | 200 MHz, asynchronous | met, crossings bounded and checked | r06 |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | r06 |
| Port budgets | `in_` 400 ps, `odu_` 320 ps, `cfg_` 2.5 ns | in the SDC; port skew 50.1 ps against 44.4 ps, open | r06 |
| Utilisation, base | 44% | 43.88% at global placement, 46.93% after tree and repair | r06 |
| Utilisation, final | <= 48% | not built | - |
| Vt mix | SLVT <= 32% of cells | 7.4% | r06 |
| Static IR drop | <= 3% per rail | VSS 3.48%, VDD 3.50%, open | r06 |
| Ingress throughput | 1,000 words per kcycle | 1,000 | r06 |
| Mapped latency | <= 7 cycles | 6 | r06 |
| Clock tree (plan) | insertion <= 300 ps, skew <= 40 ps | 309.9 ps, 122.1 ps, open | r06 |
| Size | about 50,000 placed instances (estimate) | 32,011 cells and 3,848 taps, estimate corrected | r01, r06 |
| Scan | full scan, 8 chains | 8 chains, flush passes | r06 |
| DRC, LVS | kit deck, no class beyond a stock block | both pass | r06 |
| Power | - | 90.4 mW on the workload | r06 |

## Use

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check, in 12 to 17 minutes. `make` builds the
base through placement into `build/base/`, `make finish` continues to the
GDS, and `make signoff` runs every check of `signoff` and the project's own
checks on the result. The unit testbenches run with
`make -f tests/unit/stuffer.mk stuffer-unit` and the fragments beside it.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `macros/` | Simulation models of the three macros |
| `tb/`, `tests/` | Top-level testbench, unit testbenches, model tests, cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Plan, interface, design review |
| `runs/` | Run table and run records |

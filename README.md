# Songyuan-MAP: hdlc_mapper

`hdlc_mapper` is the HDLC-over-ODU4 transmit mapper of one 100G client port
of a packet-optical transport chip. It takes packets on a 128-bit stream at
its west edge, frames them in HDLC with an FCS-32, escapes flag and
control-escape octets, and maps the stuffed stream into the OPU4 payload
under GMP for the ODU framer at its east edge, scrambled with x^43 + 1. It is
built flat in ASAP7 at 1.125 GHz, with nine SRAM macros, in an outline of
175.4 x 118.3 um.

![Routed base revision, M3, M4 and M7](doc/layout.png)

The picture shows the routed base revision (run r04): the ingress macros in
two facing columns and the sideband macro at the west, the elastic-store
register files in two facing columns at the centre east, and the M7 strap
pairs between the six reserved M7 bands.

## Status

The base revision is **not signed off**. Its RTL, testbench, constraints and
flow are complete, and the base has been taken to GDS and through every
check of `signoff` once (run r04). The misses of that pass stand in
`signoff/pending` with their figures and causes. The final revision, with the
control-frame inserter, is not built yet, and RTL freeze is not declared.

What is closed:

- The full-size RTL at `ESCAPE_SLOTS` = 16 passes all twelve runs of the
  top-level bench, coverage (97.9% of lines, 97.0% of branches), mutants
  (28 of 30, 17 of 20 in control logic) and gate simulation on both netlists.
- Equivalence, structure, crossings, placement, macros, grid, power, clocks,
  electrical rules and the constraint checks pass on the routed base.
- Setup at SS is met after extraction, +28.4 ps.

What is open, each with its cause in the run record:

- Hold on three scan inputs (-65.5 ps), repaired in the flow since.
- Static IR drop of 3.49% against 3%, over the elastic-store register files.
- Three short M2 wires missing from the streamed GDS (lvs).
- Router markers from patches dropped by the ECO stage, fixed in the flow
  since. DRC has not finished on this pass.
- The clock tree's insertion delay (317.6 ps) and skew (149.1 ps) against the
  plan's 300 ps and 40 ps.
- The `rtl` check, because the netlist of the pass predates the reset of the
  FCS unit's CRC register, which the four-state check asked for.

## Targets and results

The table gives each target of the specification against the latest
measured figure. Figures of r04 come from the RTL of commit 666c05a with
the layout stages of commit 591431d, and the bench figures from commit
db76add.

| Target | Specification | Result | Run |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 888.88 ps | +28.4 ps worst slack | r04 |
| Hold at SS and FF, 8 ps | >= 0 | -65.5 ps (3 scan inputs), open | r04 |
| `clk_cfg` | 200 MHz, asynchronous | met, crossings bounded and checked | r04 |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | r04 |
| Port budgets | `in_` 400 ps, `odu_` 320 ps, `cfg_` 2.5 ns | in the SDC, sdc and clocks checks pass | r04 |
| Utilisation, base | 44% | 44.0% at global placement, 47.6% after tree and repair | r03, r04 |
| Utilisation, final | <= 48% | not built | - |
| Vt mix | SLVT <= 32% of cells | 6.9% | r04 |
| Static IR drop | <= 3% per rail | VSS 3.49%, VDD 3.47%, open | r04 |
| Ingress throughput | 1,000 words per kcycle | 1,000 | bench |
| Mapped latency | <= 7 cycles | 6 | bench |
| Clock tree (plan) | insertion <= 300 ps, skew <= 40 ps | 317.6 ps, 149.1 ps, open | r04 |
| Size | about 50,000 placed instances | 33,156 cells and 3,837 taps, estimate corrected | r01, r04 |
| Scan | full scan, 8 chains | 8 chains, flush passes | r04 |
| DRC, LVS | kit deck, no class beyond a stock block | lvs: 3 wires, drc not finished, open | r04 |

## Use

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check, in about 15 minutes. `make` builds the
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

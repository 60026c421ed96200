# Songyuan-MAP: hdlc_mapper

`hdlc_mapper` is the HDLC-over-ODU4 transmit mapper of one 100G client port
of a packet-optical transport chip. It takes packets on a 128-bit stream at
its west edge, frames them in HDLC with an FCS-32, escapes flag and
control-escape octets, and maps the stuffed stream into the OPU4 payload
under GMP for the ODU framer at its east edge, scrambled with x^43 + 1. It is
built flat in ASAP7 at 1.125 GHz with nine SRAM macros, in an outline of
175.392 x 118.800 um that both revisions share. The final revision adds a
control-frame inserter, built from the base's floorplan database.

![Routed base revision](doc/layout.png)

The picture shows the routed base revision (run r12), drawn
from its database by `scripts/layout_picture.py`: cell density, the nine
macros by name, the six reserved M7 bands and the pin edges.

## Status

The **base revision is signed off**: one `signoff run` of the routed base
(run r12) gives SIGNOFF PASS for `hdlc_mapper`, 28 checks passing, and the
project's own checks pass on it (clock-tree budget, Vt mix, scan flush,
four-state run, floorplan with utilisation, abstract). Its figures are in
`runs/signoff.csv`.

The **final revision is built** from the base's floorplan database and routed
at 47.98% against 48%, and `scripts/identity.py` shows its outline, pins,
macros, M7 bands and supply grid identical to the base's. It is **not signed
off**: its sign-off run (r12) passes 28 checks and fails `electrical` on 73
pins over the slew limit, and its clock tree misses the plan's skew budget
(50.2 ps against 40 ps). The slew stage added to the ECO after that run
clears the slew misses on the final (commit 2b80f3b), and its reroute leaves
one hold endpoint 0.35 ps short at FF (`signoff run --only electrical,slack,
routing`). These stand in `signoff/pending` with their causes. Release 1.0 is
not tagged.

Open items and listed misses:

- Final revision, `electrical` of r12: 73 pins at up to 365.5 ps against
  320 ps, after the ECO's area recovery sized a repair buffer with 62 loads
  down to BUFx2. Repaired by the new slew stage; the stage's reroute then left
  hold at FF -0.35 ps on one endpoint, which it does not repair yet.
- Final revision, clock tree: skew 50.2 ps against 40 ps, insertion 286.1 ps;
  the inserter's 16 gated word branches arrive latest, and the tree's
  balancing of late leaves covers ungated leaves only. One attempt so far.
- The mutant draw of seed 2 catches 25 of 30 (bar 26); its survivors 1, 6, 11
  and 98 are argued equivalent at the ports (run r08). The default draw,
  which sign-off and CI run, passes (28 of 30, 17 of 20).
- The inserter's known limit (interface, section 9.9): a frame whose last word
  is split with fewer than 8 escape bytes before its second half underruns
  once on an empty store. A bench fault with the control credit at 26 words
  instead of 32 was not caught.
- `make signoff` was not run as one command from a clean checkout: the
  base's sign-off and own checks were run by their make targets on the build
  of run r12.

## Targets and results

The table gives each target of the specification against the measured
figure of each revision. The base figures are of run r12, the sign-off of the routed base built by
the flow of commit f7d715f; the final revision's are of its routed database
in the same run.

| Target | Specification | Base (r12) | Final (r12) |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 888.88 ps | +9.8 ps, all modes and corners | +9.1 ps |
| Hold at SS and FF, 8 ps | >= 0 | +3.2 ps worst | +1.3 ps |
| `clk_cfg` | 200 MHz, asynchronous | met, crossings pass | met, crossings pass |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF |
| Port budgets, port skew | `in_` 400 ps, `odu_` 320 ps, `cfg_` 2.5 ns; 44.4 ps | in the SDC; port skew 13.2 ps | port skew 21.7 ps |
| Utilisation | 44% at RTL freeze; final <= 48% | 43.57% placed, 45.58% routed | 47.98% routed |
| Identity with the base | outline, pins, macros, grid | - | identical (`scripts/identity.py`), frozen check passes |
| Vt mix | SLVT <= 32% of cells | 5.8% | 8.1% |
| Static IR drop | <= 3% per rail | VDD 2.11%, VSS 1.91% at the chip's feed points | VDD 2.11%, VSS 1.91% |
| Ingress throughput | 1,000 words per kcycle | 1,000 | 1,000, also with the inserter on (design and bench checks of the final sources) |
| Mapped latency | <= 7 cycles | 6 | 6 |
| Clock tree (plan) | insertion <= 300 ps, skew <= 40 ps | 267.1 ps, 37.1 ps | 286.1 ps, 50.2 ps, open |
| Size | about 50,000 placed instances (estimate) | 29,976 cells and 2,134 taps, estimate corrected | 31,776 cells at synthesis |
| Scan | full scan, 8 chains | 8 chains, flush passes | 8 chains, flush passes |
| Coverage, mutants | 90%, 85% and 70% | 97.95% lines, 97.03% branches; 28 of 30, 17 of 20 | 98.14%, 97.44%; 28 of 30, 19 of 20 |
| DRC, LVS, routing | kit deck, no class beyond a stock block | 0 markers, pass, 0 router markers | 0 markers, pass, 0 router markers |
| Power | - | 89.4 mW on the workload (TT) | 90.6 mW |

The final revision's figures are of its sign-off run in r12, which failed
only `electrical`, before the slew stage of the ECO was added.

## Use

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `signoff`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check. `make` builds the base through placement
into `build/base/`, `make finish` continues to the GDS, `make final` builds
the final revision into `build/final/` from the base's floorplan database,
and `make signoff` builds both, runs every check of `signoff` on each, the
project's own checks on each, and the identity script. `make views` writes
the hand-off views of a revision (`BUILD=build/final` for the final). Stages
redo when the content of their inputs changes; `make adopt` records an
existing build as made from the present sources. The unit testbenches run
with `make -f tests/unit/stuffer.mk stuffer-unit` and the fragments beside
it, and the model tests with `python3 -m pytest tests/model`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file (frozen) |
| `eco/` | RTL and bench patches of the final revision, and the script that applies them |
| `macros/` | Simulation models of the three macros |
| `tb/`, `tests/` | Top-level testbench, unit testbenches, model tests, cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, view writers |
| `scripts/` | The project's own checks and report tools |
| `signoff/` | Sign-off configuration of both revisions, locked limits, open items |
| `doc/` | Plan, interface, integration notes, design review |
| `runs/` | Run table and run records |

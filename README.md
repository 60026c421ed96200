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
macros by name, the six reserved M7 bands and the pin edges. The final
revision's picture, in the same outline, is `doc/layout_final.png` (run r13).

## Status

**Both revisions are signed off.** Run r14 built both from an empty build
folder with `make signoff` on commit 8490ded, which gave SIGNOFF PASS for
`hdlc_mapper` (28 checks) and for `hdlc_mapper_final` (29 checks, with the
bench case for the inserter's credit), and the project's own checks and the
identity script passed on both. Every figure it recorded equals that of run
r13, so `runs/signoff.csv` is unchanged. `signoff run --release` then passed
on the same databases for `hdlc_mapper` (29 checks) and `hdlc_mapper_final`
(30 checks), on commit 77c94fe, whose sources equal those of 8490ded.
The record of run r14 gives the figures and the seed-2 mutant draw of the
final.

Release 1.0 is tagged v1.0 on commit 2e6584e, which records run r13: `make
signoff` in a clean checkout (started on commit cb176bc and resumed on
ed918a7 after the slew stage was corrected, see the record of r13), and
`signoff run --release` on each revision. The commits after it add the
bench case for the credit (`+test=jc,control_credit`) and notes; the RTL,
constraints, flow and layouts are those of 1.0. Release 1.0.1 is tagged
v1.0.1 on the commit that records run r14.

Listed misses and weaknesses:

- The mutant draw of seed 2 catches 25 of 30 (bar 26) on each revision. The
  survivors are argued, not proved, equivalent at the ports or to move only
  timing that the specification leaves free (runs r08 and r14), and no test
  answers them. The default draw, which sign-off and CI run, passes.
- The inserter's known limit (interface, section 9.9): a frame whose last word
  is split with fewer than 8 escape bytes before its second half underruns
  once on an empty store.
- The bench case for the inserter's credit judges the start rule (a frame
  held at 31 free words, started at 32) with nothing draining; it catches a
  credit of 26 and of 33. The overrun that a credit of 26 causes needs a
  client burst, a packet end and a request in one cycle, and was reproduced
  only by a trial case outside the bench (run r14).
- Throughput with the inserter on is measured at a 6,000-cycle interval
  (interface, section 9.7).
- The final's clock tree meets the plan's skew budget by 1.4 ps (38.6 ps
  against 40 ps), and its utilisation lies 0.005 points under 48%.

## Targets and results

The table gives each target of the specification against the measured
figure of each revision, from run r14 (`make signoff` on commit 8490ded from
an empty build), whose figures all equal those of run r13 (release 1.0).
Own-check figures are from the same databases.

| Target | Specification | Base (r14) | Final (r14) |
|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 888.88 ps | +9.8 ps, all modes and corners | +8.8 ps, all modes and corners |
| Hold at SS and FF, 8 ps | >= 0 | +3.2 ps worst | +1.6 ps worst |
| `clk_cfg` | 200 MHz, asynchronous | met, crossings pass | met, crossings pass |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF |
| Port budgets, port skew | `in_` 400 ps, `odu_` 320 ps, `cfg_` 2.5 ns; 44.4 ps | in the SDC; port skew 13.2 ps | port skew 18.9 ps |
| Utilisation | 44% at RTL freeze; final <= 48% | 43.57% placed, 45.58% routed | 47.99% routed (47.995%) |
| Identity with the base | outline, pins, macros, grid | - | identical (`scripts/identity.py`), frozen check passes |
| Vt mix | SLVT <= 32% of cells | 5.8% | 8.1% |
| Static IR drop | <= 3% per rail | VDD 2.11%, VSS 1.91% at the chip's feed points | VDD 2.11%, VSS 1.91% |
| Ingress throughput | 1,000 words per kcycle | 1,000 | 1,000, also with the inserter on |
| Mapped latency | <= 7 cycles | 6 | 6 |
| Clock tree (plan) | insertion <= 300 ps, skew <= 40 ps | 267.1 ps, 37.1 ps | 275.0 ps, 38.6 ps |
| Size | about 50,000 placed instances (estimate) | 29,976 placed cells and 2,134 taps, estimate corrected | 32,804 placed cells and 2,134 taps |
| Scan | full scan, 8 chains | 8 chains, flush passes | 8 chains, flush passes |
| Coverage, mutants | 90%, 85% and 70% | 97.95% lines, 97.03% branches; 28 of 30, 17 of 20 | 98.14%, 97.44%; 28 of 30, 19 of 20 |
| DRC, LVS, routing | kit deck, no class beyond a stock block | 0 markers, pass, 0 router markers | 0 markers, pass, 0 router markers |
| Power | - | 89.4 mW on the workload (TT) | 90.5 mW |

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
and `make signoff` builds the base's floorplan, then both flows side by side,
runs every check of `signoff` on each, the project's own checks on each, and
the identity script. From an empty build it took 2 h 27 min on 15
cores (run r14). `make views` writes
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

# Songyuan-MAP: hdlc_mapper

`hdlc_mapper` is the HDLC-over-ODU4 transmit mapper of one 100G client port
of a packet-optical transport chip. It takes packets on a 128-bit stream at
its west edge, frames them in HDLC with an FCS-32, escapes flag and
control-escape octets, and maps the stuffed stream into the OPU4 payload
under GMP for the ODU framer at its east edge, scrambled with x^43 + 1. It is
built flat in ASAP7 at 1.125 GHz with nine SRAM macros, in an outline of
175.392 x 118.800 um that both revisions share. The final revision adds a
control-frame inserter, built from the base's floorplan database. The speed
grade `hdlc_mapper_1200` is the base at 1.2 GHz in the same outline, pins,
macros and grid. Release 1.3 gives release 1.1 of the base 103 clusters of
spare cells in its base layers (`hdlc_mapper_spare`), and makes the five
counters stop at all ones and `ID` read 0x484D0101 in metal alone on them
(`hdlc_mapper_metal`).

![Routed base revision](doc/layout.png)

The picture shows the routed base revision (run r12), drawn
from its database by `scripts/layout_picture.py`: cell density, the nine
macros by name, the six reserved M7 bands and the pin edges. The final
revision's picture, in the same outline, is `doc/layout_final.png` (run r13).
Release 1.1 adds 143 and 146 cells beside the elastic store and moves none, so
its layouts are not drawn again. The speed grade's picture is
`doc/layout_1200.png` (run r22), and the spare level's, with its clusters
marked, is `doc/layout_spare.png` (run r20).

## Status

**Release 1.4.1** releases the speed grade `hdlc_mapper_1200` with the
mended start rule of release 1.4, the same patch as every other level. Run
r22 built the grade again from an empty build folder with `make grade` and
its sign-off targets, on commit e10d132 (record of r22). Its tree came out
of routing with 48.7 ps of skew, as in r21; a new grade-only stage
(`5_7_skew`, `flow/grade_skew.tcl`) returns 11 clock cells on the early
paths to their LVT twins on the routed tree, with no cell moved or resized
and no wire changed, and brings the skew to 38.3 ps:

| Level | Sign-off (r22) | `signoff run --release` (r22) | Own checks, identity (r22) |
|---|---|---|---|
| `hdlc_mapper_1200` (speed grade, release 1.4.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass (tree 271.4 ps, 38.3 ps), identical to base 1.0 |

The bench case `start_rule_flag` runs in the grade's bench at 833.33 ps and
passes (the short frame on the line 51 cycles after its transfer); on
release 1.2's RTL with the same bench it fails (not on the line after 101
cycles). The grade's views were built again (`make grade_views`, abstract
check PASS). Release 1.2 (commit d9e0a39) is superseded. Release 1.4.1 is
commit b9b6651, which records run r22. `.ci/run` passed on a clean clone of
commit 727bb41 with an empty HOME in 1,846 s, and on one of commit cef1e59
with an empty environment (PATH only) and an empty HOME in 1,643 s.

**Release 1.4** mends the start rule of release 1.1 on every level that has
it: a word that starts a frame is held alone in the elastic store only when
none of its bytes is a flag, so a complete frame no longer waits behind a
starved packet (interface, sections 10.1 and 10.3). The change is part of the
release 1.1 ECO (`eco/fix_rtl.patch`, `flow/eco_fix.py`), so both release 1.1
databases were made again from release 1.0, the spare and metal levels were
built again on the new base database, and the speed grade again from its RTL.
No ECO script or patch became unneeded. Run r21 built every level in one
build folder with the targets that `make signoff` runs, from commits 597db97
to dee843e (record of r21):

| Level | Sign-off (r21) | `signoff run --release` (r21) | Own checks, identity (r21) |
|---|---|---|---|
| `hdlc_mapper` (base, release 1.0) | SIGNOFF PASS, 28 checks, figures of r14 | - (r14) | - (r20) |
| `hdlc_mapper_final` (release 1.0) | SIGNOFF PASS, 29 checks, figures of r14 | - (r14) | - (r20) |
| `hdlc_mapper_eco` (base, release 1.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to base 1.0 |
| `hdlc_mapper_final_eco` (release 1.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to final 1.0 |
| `hdlc_mapper_1200` (speed grade) | SIGNOFF PASS, 29 checks | not run | clock skew 48.7 ps against 40 ps failed; released as release 1.4.1 (r22) |
| `hdlc_mapper_spare` (release 1.3) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to base 1.0 |
| `hdlc_mapper_metal` (release 1.3) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to base 1.0 |

In r21 the speed grade passed sign-off but missed the plan's skew budget,
and release 1.4.1 releases it. Its Vt stage left a 0.35 ps FF hold miss,
which a grade-only stage (`5_6_hold`) removes by returning one register to
LVT. The new unit case `flag_inside`, bench case
`start_rule_flag` and model test fail on the unmended rule and pass on the
mended one, and `make ci` now runs the model tests and the start rule's unit
cases. `.ci/run` passed on a clean clone of commit bb3dd35 with an empty HOME
in 967 s. Release 1.4 is commit 7d85e36, which records run r21. The interface
document also gives the starved packets that wait and abort on
release 1.1 (section 10.4), the register port around resets (sections 3.3,
5.1, 6.2, 7 and 9.6), and the integration notes give the duty cycle of
`clk_core` that the chip must hold (section 4.1).

**Release 1.3** adds two levels built from release 1.1 of the base (plan,
section 12; interface, section 11). `hdlc_mapper_spare` holds 103 spare
clusters (1,648 cells, 0.87 points, 46.47%) added in free sites with no
cell of release 1.1 moved. `hdlc_mapper_metal` maps the counter stop and the
new `ID` onto 57 of those spares with no cell added, moved or resized and
the base layers unchanged. Run r20 is `make signoff THREADS=8` in a clean
checkout of commit 7997604, whose release 1.3 chain was resumed by hand in
the same build, with the metal stage of commit ffe9de7 (record of r20):

| Level | `make signoff` (r20) | `signoff run --release` (r20) | Own checks, identity (r20) |
|---|---|---|---|
| `hdlc_mapper` (base, release 1.0) | SIGNOFF PASS, 27 checks | - (r14) | pass |
| `hdlc_mapper_final` (release 1.0) | SIGNOFF PASS, 28 checks | - (r14) | pass, identical to the base |
| `hdlc_mapper_eco` (base, release 1.1) | SIGNOFF PASS, 28 checks | - (r15) | pass, identical to base 1.0 |
| `hdlc_mapper_final_eco` (release 1.1) | SIGNOFF PASS, 28 checks | - (r15) | pass, identical to final 1.0 |
| `hdlc_mapper_1200` (speed grade) | SIGNOFF PASS, 28 checks | - (r19) | pass, identical to base 1.0 |
| `hdlc_mapper_spare` (release 1.3) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | pass, identical to base 1.0 |
| `hdlc_mapper_metal` (release 1.3) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | pass, identical to base 1.0 |

The clean checkout has no locked limits beside it, so `lock` is not
applicable there; it passes in the working tree. Every figure of the earlier
levels in `runs/signoff.csv` came out unchanged. Release 1.3 is commit
87527fc, which records the release runs in r20. The run ended at 04:27 (4 h
12 min) with every sign-off, own check and identity run passed, and exited 2
only for the stopped dry run, which had passed when run again by hand. That
time includes the stop, so the five-hour budget of an uninterrupted rebuild
is not yet shown.

The metal change routes every signal net again, the clocks aside, and so
costs the masks M1 to M7 and V1 to V6: routing only the changed nets left 89
violations at pins shared with unchanged nets, which rip-up rounds did not
clear (record of r20).

**Release 1.2** adds the speed grade `hdlc_mapper_1200`: release 1.1 of
the base with `clk_core` at 833.33 ps, built again from the base's floorplan
database (plan, section 11; `make grade`), with no RTL change and the trunk
and branch nets of its clock tree at twice the minimum spacing. Run r19 built
every level with `make signoff` in a clean checkout of commit 9813806
(3 h 13 min), and `signoff run --release` then passed on the grade:

| Level | Sign-off (`make signoff`, r19) | `signoff run --release` | Own checks, identity |
|---|---|---|---|
| `hdlc_mapper` (base, release 1.0) | SIGNOFF PASS, 28 checks | - (run r14) | pass |
| `hdlc_mapper_final` (release 1.0) | SIGNOFF PASS, 29 checks | - (run r14) | pass, identical to the base |
| `hdlc_mapper_eco` (base, release 1.1) | SIGNOFF PASS, 29 checks | - (run r15) | pass, identical to base 1.0 |
| `hdlc_mapper_final_eco` (release 1.1) | SIGNOFF PASS, 29 checks | - (run r15) | pass, identical to final 1.0 |
| `hdlc_mapper_1200` (speed grade, release 1.2) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (r19) | pass, identical to base 1.0 |

Release 1.2 is commit d9e0a39, which records run r19: setup +6.6 ps, hold
+3.1 ps and a tree of 257.4 ps and 39.4 ps, with the start rule of release
1.1. The figures of releases 1.0 and 1.1 in r19 equal those of r15. The
grade's views are built by `make grade_views`.

**Release 1.1** of both revisions removes the underrun of a frame that
starts on an empty elastic store with a split last word, by the start rule of
the interface (section 10), made as an ECO on the routed database of release
1.0 of each revision (`flow/eco_fix.py`; plan, section 10). Run r15 built
everything with `make signoff` in a clean checkout of commit 7c749e9, resumed
on f644b97, whose changes to the release 1.1 bench were taken before any stage
that reads them (record of r15). It gave:

| Revision | Sign-off (`make signoff`) | `signoff run --release` | Own checks, identity |
|---|---|---|---|
| `hdlc_mapper` (base, release 1.0) | SIGNOFF PASS, 28 checks | - (release 1.0: run r14) | pass |
| `hdlc_mapper_final` (release 1.0) | SIGNOFF PASS, 29 checks | - (release 1.0: run r14) | pass, identical to the base |
| `hdlc_mapper_eco` (base, release 1.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to base 1.0 |
| `hdlc_mapper_final_eco` (release 1.1) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | pass, identical to final 1.0 |

Release 1.1 is commit 3efd173, which records run r15, with the final's
release run and the seed-2 draws of release 1.1 recorded in the commits after
it; its figures are those of the table below. Release 1.0 is commit 2e6584e (run r13), and
release 1.0.1, with the bench case for the inserter's credit, is commit
501fdc6 (run r14). The repository holds no tags. The start-rule case fails on
release 1.0 of each revision and passes on release 1.1 (record of r15). The
ECO moves and removes no cell of release 1.0, and `scripts/identity.py` finds
the outline, pins, macros and grid of each release 1.1 database identical to
its release 1.0 database.

Listed misses and weaknesses:

- Release 1.4.1: the grade meets the plan's skew budget by 1.7 ps (38.3 ps
  against 40 ps) and FF hold by 1.4 ps. The skew stage stopped when the
  clock path of the earliest sink, `u_front.u_ingress_port.port_data[13]`
  at 233.1 ps, had no SLVT cell left; the latest sink is a falling-edge
  write register of the ingress store at 271.4 ps, which no Vt swap brings
  earlier. One of its swaps cost 1.8 ps of FF hold. Its guards fail on a
  resized cell (seen with a scratch copy of the stage); the floors on setup
  and hold were not seen to fail.
- Release 1.4: `make signoff` was not
  run as one command: the same targets ran by hand in one build, so the
  five-hour budget of a clean rebuild is still not shown.
- Release 1.4: the bench case `start_rule_flag` does not assert that the
  short frame's end and the starved packet's first bytes share a word; it
  passes only while they do, since the starved packet then aborts.
- Release 1.3: the top-level bench cannot preload a counter near all ones,
  because sign-off fails a bench that reaches inside the design (seen with
  a preload of `dut.u_registers`). The counter stop is tested by the unit
  testbench and proved on the RTL, and on the netlists it rests on the
  equivalence checks; a mutant of the stop would survive the top-level
  bench.
- Release 1.3: the metal change was to route only the changed nets; it
  routes every signal net again, the clocks aside, and so changes every
  metal and via mask up to M7. `flow/metal.py` repeats the Liberty reader of
  `flow/eco_fix.py`, a stage input of the signed-off release 1.1.
- Release 1.3: the clean build's release 1.3 chain was stopped by hand in
  its dry run and resumed by hand in the same build; its metal level was
  built from commit ffe9de7 (record of r20).
- On release 1.1 the seed-2 mutant draw catches 25 of 30 (bar 26) on both
  revisions. Survivors 2 and 12 split a client packet's last word that needs no
  split; on release 1.0 the extended `+test=underrun` kills them, but the start
  rule removes the underrun by which it did, and what is left is one issue
  cycle that the specification does not fix at the ports. Survivors 1, 6 and
  11 were proved equivalent on release 1.0 only, and 6 and 11 rest on one
  argued link (a read of the ingress store's sideband memory returns what was
  written). The default draw, which sign-off runs, passes on all four.
- The model keeps a fixed low-watermark flag, so the floor of 4 on
  `ES_LOW_WATERMARK` is checked by the testbenches only. The unit case
  `escape_slots` at 12 escape slots fails on both releases, a build that is
  not made (design review, E5).
- The final of release 1.1 has +10.9 ps (release 1.0: +8.8 ps) of setup slack, its
  utilisation leaves 6.03 um2 (0.031 points) under 48% for the next change,
  and its clock tree meets the plan's skew budget by 1.3 ps (38.7 ps against 40 ps).
- The bench case for the inserter's credit judges the start of a control frame
  with nothing draining; the overrun that a credit of 26 causes was reproduced
  only by a trial case outside the bench (run r14). Throughput with the
  inserter on is measured at a 6,000-cycle interval (interface, section 9.7).
- The released speed grade (release 1.4.1) has +5.3 ps of setup slack. Its ECO stage recovers area and routes every net again,
  which costs about 31 ps that the Vt stage regains; the Vt stage swaps by
  slack with no hold guard of its own: it left a 0.35 ps FF hold miss (run
  r21), which the hold stage removes, and the grade has +1.4 ps of FF hold
  (run r22).
- Signal integrity and electromigration were not checked (integration notes,
  section 11). `flow/eco_fix_repair.tcl` repeats the Vt swap loop of
  `flow/eco_vt.tcl`, `flow/grade_hold.tcl` repeats its set-up and its check
  that no cell moved or changed size, `flow/grade_skew.tcl` repeats that
  set-up and the sink latency of `flow/cts.tcl` (duplicates D1 to D3), and `flow/eco.tcl` and `flow/eco_slew.tcl` share code;
  all are stage inputs of databases that were signed off.

## Targets and results

The table gives each target of the specification against the measured figure
of each level. Release 1.0 is from run r14 (`make signoff` on commit
8490ded), whose figures equal those of runs r13, r15 and r21. Release 1.1 of
both revisions and the levels of release 1.3 are from run
r21, with the start rule mended, and the speed grade (release 1.4.1) from
run r22. Own-check figures are from the same databases.

| Target | Specification | Base 1.0 (r14) | Final 1.0 (r14) | Base 1.1 (r21) | Final 1.1 (r21) | Grade 1.4.1 (r22) | Spare 1.3 (r21) | Metal 1.3 (r21) |
|---|---|---|---|---|---|---|---|---|
| `clk_core` setup, SS 0.63 V 100 C, 5% OCV, 27 ps | 888.88 ps | +9.8 ps | +8.8 ps | +8.9 ps | +10.9 ps | 833.33 ps: +5.3 ps | +8.3 ps | +16.6 ps |
| Hold at SS and FF, 8 ps | >= 0 | +3.2 ps | +1.6 ps | +3.2 ps | +1.7 ps | +1.4 ps | +3.2 ps | +3.3 ps |
| `clk_cfg` | 200 MHz, asynchronous | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass | met, crossings pass |
| Modes | `func`, `shift` at 100 MHz | both timed at SS, TT, FF | both timed | both timed | both timed | both timed | both timed | both timed |
| Port budgets, port skew | `in_` 400 ps, `odu_` 320 ps, `cfg_` 2.5 ns; 44.4 ps | port skew 13.2 ps | 18.9 ps | 13.3 ps | 19.1 ps | 18.6 ps (limit 41.7 ps) | 13.4 ps | 13.4 ps |
| Utilisation | 44% at RTL freeze; final <= 48% | 45.58% routed | 47.995% | 45.65% | 47.969%, 6.03 um2 left | 45.66% (target 47%) | 46.52% (target 47%) | 46.52% |
| Identity | outline, pins, macros, grid | - | identical to the base | identical to base 1.0 | identical to final 1.0 | identical to base 1.0 | identical to base 1.0 | identical to base 1.0 |
| ECO against 1.0 | no cell moved or removed | - | - | 143 cells added, 445 nets rerouted | 146 added, 315 resized, 894 nets rerouted | - (built again) | against 1.1: 1,648 spares added, 0 moved, 307 nets rerouted | against the spare level: 0 cells added or moved, base layers unchanged, 21,834 nets rerouted |
| Vt mix | SLVT <= 32% of cells | 5.8% | 8.1% | 5.8% | 8.2% | 6.1% | 5.5% | 5.5% |
| Static IR drop | <= 3% per rail | VDD 2.11%, VSS 1.91% | 2.11%, 1.91% | 2.11% worst rail | 2.11% worst rail | 2.29% worst rail (scaled macro power) | 2.11% worst rail | 2.11% worst rail |
| Ingress throughput | 1,000 words per kcycle | 1,000 | 1,000, also with the inserter on | 1,000 | 1,000, also with the inserter on | 1,000 at 1.2 GHz | 1,000 | 1,000 |
| Mapped latency | <= 7 cycles | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| Underrun of a split last word | none at a fixed Cm (section 9.9) | known limit | known limit | none, start-rule cases pass | none, start-rule and control start-rule cases pass | as base 1.1 (same RTL) | as base 1.1 | as base 1.1 |
| Complete frame ahead of a starved packet | sent (interface, section 10.3) | - | - | `start_rule_flag` passes (51 cycles) | `start_rule_flag` passes (51 cycles) | `start_rule_flag` passes (51 cycles) | as base 1.1 | `start_rule_flag` passes |
| Clock tree (plan) | insertion <= 300 ps, skew <= 40 ps | 267.1 ps, 37.1 ps | 275.0 ps, 38.6 ps | 267.9 ps, 38.0 ps | 275.2 ps, 38.7 ps | 271.4 ps, 38.3 ps; trunk at twice the spacing; 11 clock cells LVT | 268.0 ps, 38.1 ps | 267.8 ps, 38.1 ps |
| Size | about 50,000 placed instances (estimate) | 29,976 cells, 2,134 taps | 32,804 cells | 30,119 cells | 32,950 cells | 30,337 cells | 31,767 cells with the spares | 31,767 cells |
| Scan | full scan, 8 chains | flush passes | flush passes | flush passes, new flops on chain 4 | flush passes, new flops on chain 5 | flush passes | flush passes | flush passes |
| Coverage, mutants | 90%, 85% and 70% | 97.95%, 97.03%; 28/30, 17/20 | 98.14%, 97.44%; 28/30, 19/20 | 98.01%, 97.10%; 28/30, 18/20 | 98.19%, 97.50%; 28/30, 19/20 | 98.01%, 97.10%; 28/30, 18/20 | 98.01%, 97.10%; 28/30, 18/20 | 98.01%, 97.10%; 28/30, 18/20 |
| DRC, LVS, routing | kit deck, no class beyond a stock block | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Power | - | 89.4 mW on the workload (TT) | 90.5 mW | 89.5 mW | 90.6 mW | 95.0 mW at 1.2 GHz | 89.5 mW | 89.5 mW |
| `clk_core` duty cycle at the pin (r21) | - (integration notes, section 4.1) | high phase 34.2% to 52.6% | 34.2% to 52.6% | 34.2% to 52.6% | 34.2% to 52.6% | 33.3% to 51.9% (r22) | 34.2% to 52.6% | 34.2% to 52.6% |

## Use

The project needs the installed EDA tools (Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests and the start rule's unit cases, the
lock, design, bench, coverage and mutant checks of `signoff`,
the flow through global placement, `signoff run --early` on the placed
database, and the floorplan check. `make` builds the base through placement
into `build/base/`, `make finish` continues to the GDS, `make final` builds
the final revision into `build/final/` from the base's floorplan database,
and `make base_eco` and `make final_eco` build release 1.1 of each revision
into `build/base_eco/` and `build/final_eco/` as an ECO on its release 1.0
database. `make grade` builds the speed grade into `build/base_1200/` from
the base's floorplan database, and `make grade_views` writes its views.
`make signoff` builds the base's floorplan, then the base, the final and the
grade side by side, each revision followed by its sign-off, its release 1.1
ECO and that ECO's sign-off and the grade by its sign-off, then runs the
project's own checks on all five databases and the identity script between
the base and the final, between each release 1.1 database and its release
1.0 database, and between the base and the grade. `make ci` also places the
grade and runs its early check. `make views` writes the hand-off views
of a revision (`BUILD=build/final` for the final; for release 1.1,
`BUILD=build/base_eco ECO_START_BUILD=build/base`, and the same for the
final). Stages
redo when the content of their inputs changes; `make adopt` records an
existing build as made from the present sources. The unit testbenches run
with `make -f tests/unit/stuffer.mk stuffer-unit` and the fragments beside
it, the start rule's with `make -f tests/unit/start_rule.mk start_rule-unit`,
the model tests with `python3 -m pytest tests/model` (both also in `make
ci`, without the start rule's listed miss `escape_slots` at 12 slots),
`make half_cycle` gives the half-cycle setup slack of a routed database
(`HALF_DB`, `HALF_SDC`), and the proofs of the
mutant survivors with `make -f tests/proofs/proofs.mk proofs`.

Release 1.3: `make spare` adds the spare clusters to release 1.1 of the base
in `build/base_spare/`, and `make metal` writes the metal level's sources
(`eco/apply_metal.sh`), synthesises them and maps the change onto the spare
level in `build/base_metal/`. `make spare_views` and `make metal_views` write
their views. `make signoff` starts both levels as a chain of their own as
soon as release 1.1 of the base is routed: the spare level, a dry run of the
change on it, its sign-off, the metal level and its sign-off. The counter
stop's unit testbench runs with `make -f tests/unit/metal.mk metal-unit
metal-unit-bad` and its proof with `make -f tests/proofs/metal.mk
counter_stop counter_stop-bad`; both are own checks of the metal level and
part of `make ci`. `scripts/spares.py DATABASE` measures the spares by kind
and their density near each unit, and `scripts/mask_layers.py` lists the
layers in which two GDS files differ.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file (frozen) |
| `eco/` | RTL and bench patches of the final revision, of release 1.1 and of the metal level, and the scripts that apply them |
| `macros/` | Simulation models of the three macros |
| `tb/`, `tests/` | Top-level testbench, unit testbenches, model tests, cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC of the modes `func` and `shift`, and the speed grade's period |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts, view writers |
| `scripts/` | The project's own checks and report tools |
| `signoff/` | Sign-off configuration of both revisions, their release 1.1, the speed grade and both levels of release 1.3, locked limits, open items |
| `doc/` | Plan, interface, integration notes, design review |
| `runs/` | Run table and run records |

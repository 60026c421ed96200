.. ============================================================================
.. r20_release_1_3.rst : release 1.3, spare level and metal-only change
.. ============================================================================

r20: Release 1.3
================

Release 1.3 adds spare clusters to release 1.1's routed database of the base
(``hdlc_mapper_spare``) and maps the counter stop and the new ``ID`` onto
them in metal (``hdlc_mapper_metal``), as plan section 12 gives. The levels
were first built in a development build, started from release 1.1 of the
base rebuilt from commit 35840e9 (base 50 min, release 1.1 11 min, 4
threads). Then ``make signoff THREADS=8`` ran in a clean checkout of commit
7997604 with an empty build folder from 00:15. Its release 1.3 chain stopped
in the dry run, because the run was killed by hand by a command meant for
the development build. The chain was resumed in the same build by hand from
the dry run, and the metal level was built there from commit ffe9de7, whose
change to the metal stage is described below. The other levels of that run
went on untouched.

Spare level
-----------

The spare stage took 979 s in the clean build. It placed 103 clusters at 105
sites (2 sites had no free run within 8 um), 1,648 cells and 169.7 um2 (0.87
points), and the level stands at 46.47% against 47%. No cell of release 1.1
moved, and the tie nets routed with no violation.

.. code-block:: text

   clusters: 103 of 105 sites, 2 sites without room
   cluster: 16 cells, 6.102 um wide, 1.648 um2
   spare cells: 1648, 169.697 um2
   worst setup slack at ss: 8.75 ps        worst hold slack at ff: 3.19 ps

``scripts/spares.py`` on the level passes, and on release 1.1's database,
which holds no spare, it fails with ``no spare cell`` and every unit at 0.

.. table:: Free two-input functions within 20 um of each unit's registers

   ======================  =====  =========  ===
   Unit                    Cells  Functions  Bar
   ======================  =====  =========  ===
   Ingress port            292    429        50
   Pair buffer             436    477        50
   Ingress store           335    571        50
   Head scheduler          1,061  653        50
   FCS unit                520    706        50
   Segmenter               184    141        50
   Stuffer, escape         599    556        50
   Stuffer, accumulator    443    1,087      50
   Elastic store           989    1,117      50
   Mapper                  322    690        50
   Rate controller         94     585        50
   Register block          422    771        120
   Register port           85     539        50
   ======================  =====  =========  ===

The first sign-off of the level failed ``grid`` and ``ir``: 3,296 supply pins
of the spares were on no net, because ``global_connect`` skips a
``dont_touch`` cell and the stage had marked the spares before connecting
them. The mark now comes after the supplies, and the stage fails on any
spare with an open supply pin. The level then gave SIGNOFF PASS with 29
checks in the development build and 28 in the clean build, whose ``lock``
is not applicable without the locked limits beside it. ``[frozen]`` found 0
cells moved, removed or resized, 1,648 added and 301 nets routed again (206
tie nets and 95 that the router moved), with ports, pins, pin order, outline,
placement and clock tree unchanged.

Dry run
-------

Before the level's sign-off, the change was mapped onto it with no wiring.
All 57 gates found a spare of their kind, the farthest 21.0 um from its
wanted place, and the next states of the 166 changed registers agreed with
the stop and the ``ID`` in 3,000 random states. On placement estimates the
worst setup slack through a changed gate was +222.7 ps and the worst hold
+37.3 ps. An early version of the self-check took a read of address 0xFF
for one of address 0, and was corrected before it ran (design review, R4).

Metal level
-----------

The metal stage's netlist edit and choice of spares were right from the
first run, but its routing needed four attempts.

.. table:: Routing of the metal change

   =========================================  ==========  =============================================
   Attempt                                    Violations  Result
   =========================================  ==========  =============================================
   Changed nets only, fill in place           -           DRT-1231 on an untouched pin, then 89
   Changed nets only, fill out and back       89          unchanged in four rip-up rounds
   Changed nets and their 507 neighbours      178         unchanged in four rip-up rounds
   Every signal net but the clocks            0           setup +15.1 ps, hold +3.2 ps (flow's timing)
   =========================================  ==========  =============================================

The 89 violations were shorts and end-of-line spacing on M2 to M4 at pins of
the register block's cells, each between a changed net and an unchanged one
on the same cell. The router gave the changed nets new access points that
collided with the old wires on the neighbouring pins, and it does not move a
net that has wires. A check of the spare level's database in the same region
found no such violation, so they came from the change. The DRT-1231 stop on
``u_stuffer.u_accumulator.residue[4][7]`` is the one that the sign-off help
describes for an ECO on a routed block; that net's wires are taken out and
the router runs again. The fill is taken out for routing, as in every other
routing stage, and came back equal to the spare level's in all 56,613 cells.

.. code-block:: text

   gates of the change: 57 (1 aoi21, 7 inv, 13 nand3, 5 nor2, 26 nor3, 5 oai21)
   spares used: 57, repeaters: 0
   self-check: 166 registers agree with the stop and the ID in 3000 random states
   nets routed again: 183 changed, and 30074 other signal nets on their guides
   loads moved: 27
   fill: 56613 cells, the spare level's in master and place (0 renamed)
   slack ss      setup     15.1 ps  tns        0.0 ps  hold     13.8 ps
   slack ff      setup    195.4 ps  tns        0.0 ps  hold      3.2 ps

The 57 spares came from 15 clusters, all over or beside the register block.
The worst setup slack through a changed gate is +230.0 ps and the worst hold
+38.4 ps (``build/base_metal/reports/9_1_metal.txt`` gives every gate). After
the change, 676 free two-input functions remain within 20 um of the register
block's registers.

The GDS of the metal level differs from the spare level's in 13 layers (M1
to M7 and V1 to V6), and in no layer below M1 (``scripts/mask_layers.py``).
The same script fails on release 1.1 against the spare level, where the
spares changed the base layers. ``[frozen]`` with ``base_layers`` found every
cell, fill cell and tap of the spare level in its place, and the clock tree,
ports, pins and outline unchanged.

Clean build
-----------

In the clean build the spare level and the metal level gave the same
figures as in the development build, and every earlier level that had been
signed off gave the figures that ``runs/signoff.csv`` already held.

.. table:: Sign-off of the clean build of run r20

   ==========================  ========================  ==========================
   Level                       ``make signoff``          ``--release``
   ==========================  ========================  ==========================
   ``hdlc_mapper``             SIGNOFF PASS, 27 checks   -
   ``hdlc_mapper_eco``         SIGNOFF PASS, 28 checks   -
   ``hdlc_mapper_final``       SIGNOFF PASS, 28 checks   -
   ``hdlc_mapper_final_eco``   SIGNOFF PASS, 28 checks   -
   ``hdlc_mapper_1200``        SIGNOFF PASS, 28 checks   -
   ``hdlc_mapper_spare``       SIGNOFF PASS, 28 checks   SIGNOFF PASS, 29 checks
   ``hdlc_mapper_metal``       SIGNOFF PASS, 28 checks   SIGNOFF PASS, 29 checks
   ==========================  ========================  ==========================

``lock`` is not applicable in a checkout without the locked limits beside
it, and the base has no ``[frozen]`` table. The release runs
(``signoff run signoff/hdlc_mapper_spare.toml -j 4 --release``, and the same
for the metal level) ran from 03:04 to 03:20 on the databases of this build,
and their ``record`` check found all 17 items equal to the rows that the
sign-off runs had written. The sign-off of the final's release 1.1 then passed as well (28 checks),
and the own checks of all seven databases and the six identity runs passed.
``make signoff`` exited 2 at 04:27, 4 h 12 min after it started, for the one
failure of the stopped dry run, which had been run again by hand and
passed. That time includes the 36 minutes during which the release 1.3
chain stood stopped and the hour until the metal stage's fix, so it is no
measure of the five-hour budget.

Because commit ffe9de7 changed ``flow/routed_edit.py``, a stage input of the
spare stage too, the own checks rebuilt the spare level and then the metal
level from their new inputs, after both had been signed off. The rebuilt
DEF and netlist of each level are byte for byte those of the databases that
were signed off and released.

.. code-block:: text

   figures (metal): synth_cells=29795 cell_area_um2=4755.3 wire_length_um=2.2049e+05
                    power_mw=89.44 setup_slack_ns=0.015109 hold_slack_ns=0.00318
   frozen (metal):  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                    nets_rerouted 21685; base_layers, clock_tree, ports, pins, pin_order,
                    outline: 0 changes
   coverage: lines 97.988 % (828 of 845), branches 97.101 % (268 of 276)
   mutants:  28 of 30 caught, control 17 of 20

Own checks
----------

On both levels, in the development build and in the clean build, the own
checks pass: clock tree
267.4 and 267.0 ps of insertion with 37.4 and 37.2 ps of skew (300, 40),
SLVT 5.5% of cells, scan flush of 5,510 flops on 8 chains, four-state run,
floorplan 13 of 13, and ``check_spares`` on the spare level. On the metal
level ``check_metal_unit`` (15 stops, 0 misses; 15 misses on release 1.1)
and ``check_counter_stop`` (proof by k-induction; a counterexample on
release 1.1) pass. ``scripts/identity.py`` finds the outline, pins, macros
and grid of both levels identical to release 1.0 of the base.

Views
-----

``make spare_views`` and ``make metal_views`` wrote both levels' views from
the development build's databases (abstract check pass on both;
``clk_core`` mean register arrival SS 221.3 and 221.2 ps, FF 148.5 and 148.4
ps; ``clk_cfg`` SS 76.4 and 76.6 ps, FF 47.8 and 47.9 ps).

Not checked or open
-------------------

* The metal change was to route only the changed nets. It routes every
  signal net again, so it costs every metal and via mask up to M7.
* The top-level bench cannot preload a counter, since sign-off fails a bench
  that reaches inside the design, so the stop is tested by the unit
  testbench and the proof on the RTL, and on the netlists only through the
  equivalence checks. A mutant of the stop would survive the top-level bench.
* ``flow/metal.py`` repeats the Liberty reader of ``flow/eco_fix.py``, which
  is a stage input of the signed-off release 1.1 and was left as it is.
* The clean rebuild was stopped and resumed by hand, so its time (4 h 12
  min) does not show that an uninterrupted ``make signoff`` stays within
  five hours.
* Crosstalk and electromigration were not analysed.

.. ============================================================================
.. r22_grade_skew.rst : speed grade with the mended start rule, skew closed
.. ============================================================================

r22: Speed Grade Released with the Mended Start Rule
====================================================

Run r21 built the speed grade ``hdlc_mapper_1200`` with the mended start
rule of release 1.4. It passed sign-off, but its own clock check failed:
48.7 ps of skew against the plan's 40 ps (sections 4.4 and 11.4), so the
released grade stayed release 1.2 with the unmended rule. This run builds
the grade again from an empty build folder, closes the skew on the routed
tree, and releases it.

Cause
-----

The grade's database is deterministic: the build of this run reproduced
r21's tree, with spine 4 again 29.2 ps from the mean at the tree stage and
48.7 ps of skew after the hold stage. The sink latencies were read by clock
leaf from the extracted routes (SS, a falling-edge flop counted from the
falling edge, as the own check counts them).

.. code-block:: text

   5_6_hold, extracted       sinks  earliest   mean   latest   skew
   all                        5441     222.8  243.8    271.5   48.7
   sinks per 5 ps from 220 ps:  8 419 651 552 1439 1269 394 453 243 21 1

The early tail is whole gated branches: the head scheduler's two pair gates
(about 60 leaves of 10 registers between 222.8 and 231.5 ps), the
segmenter, the FCS unit's first stage, the pair buffer's second slot and the
ingress port's hold register, with a few free leaves at the west edge and
two macro clock buffers. The latest sinks are the falling-edge write
registers of the ingress store (``write_data_q``, 271.5 ps) and mixed leaves
of rising and falling registers of the stuffer and elastic store (264 to
269 ps). Every clock buffer and gate of the tree is SLVT. On placement
estimates at the tree stage the same tree read 51.2 ps, with other sinks at
the ends (the segmenter's gate early, west-edge falling-edge leaves late),
so a balance before routing would not aim at the routed tails.

Attempts
--------

Three repairs were tried, each on the routed tree. The first two ran on a
scratch copy of the grade's ``5_route`` database and were dropped; the
third is the stage ``5_7_skew`` (commit e10d132).

.. table:: Skew repairs on the routed tree

   ========================================  ================  ==============================================
   Attempt                                   Skew              Result
   ========================================  ================  ==============================================
   Re-hang each branch outside a 36 ps       47.4 -> 45.4 ps   Changed nets routed again, 0 violations;
   window on the tree net that brings it     (5_route)         setup 12.7 -> 2.3 ps, FF hold -6.0 -> -12.9
   nearest the window's centre                                 ps (before the ECO stages). Tree levels are
                                                               10 to 25 ps apart, so branches jumped 20 to
                                                               35 ps
   Same, smallest shift, three rounds        -                 Did not converge: 19, 26 and 41 branches
                                                               outside the window, since moved branches
                                                               loaded shared nets; stopped before routing
   Return clock cells on the earliest        48.7 -> 38.3 ps   11 cells to LVT, no wire changed; setup
   sink's path to LVT                        (5_6_hold)        +5.3 ps, FF hold +2.6 -> +1.4 ps
   (``flow/grade_skew.tcl``)
   ========================================  ================  ==============================================

The stage reads ``5_6_hold.odb`` with the extraction of the last route,
which the Vt and hold stages keep since Vt twins share their layout, and
times every swap exactly on those wires. While the skew exceeds 38 ps it
takes the earliest sink's clock path from the root down and returns to LVT
the first SLVT cell whose sinks all lie at least 12 ps before the latest
sink; a swap stays only if the latest sink is not later, the early tail
shrinks and setup and hold keep 1 ps at both corners. It stopped when the
path of ``u_front.u_ingress_port.port_data[13]`` had no SLVT cell left.

.. code-block:: text

   Swapped clkbuf_1_0__f_net44 to BUFx12f_ASAP7_75t_L: earliest 223.6 ps, 455 sinks early, hold 3.0 ps
   Swapped clock_spine_1 to BUFx12f_ASAP7_75t_L: earliest 226.2 ps, 438 sinks early, hold 3.0 ps
   Swapped clkbuf_leaf_2_net44 to BUFx4_ASAP7_75t_L: earliest 227.7 ps, 67 sinks early, hold 1.2 ps
   Swapped macro_clock_buffer_12 to BUFx4_ASAP7_75t_L: earliest 229.0 ps, 66 sinks early, hold 1.2 ps
   Swapped clkbuf_leaf_267_net44_regs to BUFx4_ASAP7_75t_L: earliest 229.3 ps, 66 sinks early
   Swapped clock_spine_3 to BUFx12f_ASAP7_75t_L: earliest 229.7 ps, 61 sinks early
   Swapped clkbuf_3_1_0_net44_regs to BUFx12f_ASAP7_75t_L: earliest 230.1 ps, 56 sinks early
   Swapped clkbuf_leaf_3_net44 to BUFx4_ASAP7_75t_L: earliest 232.5 ps, 10 sinks early
   Swapped u_front.u_head_scheduler.g_pair[2].u_gate.u_icg to ICGx4_ASAP7_75t_L: earliest 232.7 ps
   Swapped macro_clock_buffer_10 to BUFx4_ASAP7_75t_L: earliest 232.9 ps, 7 sinks early
   Swapped u_front.u_head_scheduler.g_pair[0].u_gate.u_icg to ICGx4_ASAP7_75t_L: earliest 233.1 ps, 5 sinks early
   After: earliest 233.1 ps, mean 248.0 ps, latest 271.4 ps, skew 38.3 ps
   slack ss setup 5.3 ps, hold 19.5 ps; ff hold 1.4 ps

The swap of ``clkbuf_leaf_2_net44`` cost 1.8 ps of FF hold; the floor of
1 ps let it stand.

Results
-------

The build folder started empty (commit 29ab844 for the flow up to the hold
stage, e10d132 for the skew stage): the base through its GDS at 4 threads
(needed by the grade's frozen check and the identity script), and the grade
at 8 threads. ``make grade`` then ran ``5_7_skew``, ``6_1_finish`` and
``6_2_gds``; the stage's text was tidied once more before the commit and the
stage ran again with the same result.

.. table:: Sign-off of run r22

   ==========================  ==============  ============  ===========  ==================================
   Level                       Sign-off        Setup (ps)    Hold (ps)    Own checks, identity
   ==========================  ==============  ============  ===========  ==================================
   ``hdlc_mapper_1200``        PASS, 29        +5.34         +1.40        pass, tree 271.4 ps and 38.3 ps,
                                                                          identical to base 1.0
   ``--release``               PASS, 30        +5.34         +1.40        ``record`` equal
   ==========================  ==============  ============  ===========  ==================================

``make signoff_1200`` wrote the grade's rows of ``runs/signoff.csv``: hold
0.002979 -> 0.001397 ns, setup 0.005289 -> 0.005339 ns, power 95.064 ->
95.049 mW; the other rows are unchanged. Coverage 98.01% and 97.10%,
mutants 28 of 30 and 18 of 20, utilisation 45.66%, 30,337 cells, IR drop
2.29%, port skew 18.6 ps, DRC 0. The own checks (``make checks`` of the
grade): clock skew PASS (271.4 ps, 38.3 ps), Vt mix PASS (6.1% SLVT), scan
flush, four-state run, floorplan and clock rule PASS; ``scripts/identity.py``
against release 1.0 of the base PASS.

The skew stage's guard was seen to fail once: a scratch copy of the stage
that resizes ``clkbuf_leaf_2_net44`` after its swaps stops with FLW-0011
and writes no database.

Start rule on the grade's bench
-------------------------------

The grade's bench (eco/apply_grade.sh) runs ``+test=underrun,start_rule_flag``
at 833.33 ps, and sign-off's bench check passed it. The same bench was built
in a scratch folder with Verilator, once on the grade's sources and once on
release 1.2's RTL (the start-rule patch of commit d9e0a39):

.. code-block:: text

   grade, release 1.4.1   cycle 1128: short packet on the line 51 cycles after its transfer
                          packets 3: 2 good, 0 errored, 1 aborted; BENCH PASS
   release 1.2 RTL        BENCH FAIL cycle 1178: short packet not on the line 101 cycles after
                          its transfer, held with the starved one's start

Views and duty cycle
--------------------

``make grade_views`` built the grade's views again; the abstract check
passed, and the mean register arrivals from the pin are SS 218.9 ps and FF
145.1 ps for ``clk_core``, SS 71.6 ps and FF 45.6 ps for ``clk_cfg``. The
worst port slacks at SS on the extracted database are +128.4 ps (``in_``
inputs), +200.6 ps (``in_ready``), +41.4 ps (``odu_`` inputs) and +223.0 ps
(``odu_`` outputs), from a scratch timing session. ``make half_cycle`` gives
rise_to_fall 139.40 ps and fall_to_rise 15.90 ps at 833.33 ps, so the high
phase of ``clk_core`` at the pin must lie between 33.3% and 51.9%.

Not run: the other levels (their databases are those of r21, built from
the same sources), ``make signoff`` as one command, and crosstalk and
electromigration, as before.

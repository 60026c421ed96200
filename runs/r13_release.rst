.. ============================================================================
.. r13_release.rst : both revisions from an empty build, release run
.. ============================================================================

r13: Both Revisions from an Empty Build
=======================================

Run r12 left the final revision with a clock tree 10 ps over its skew budget
and one hold endpoint 0.35 ps short after the slew stage's reroute. Both were
mended at their cause in the flow, and both revisions were then built from
an empty build folder in a clean checkout by ``make signoff``.

Clock tree of the final
-----------------------

The latest sinks of r12 were the registers behind the inserter's word gates
5, 6 and 14, 17 to 20 ps after the mean register arrival at placement. The
tree builder had put its own delay buffers ahead of those gates, and the
spine step of the tree stage balances ungated leaves only. A gate whose
registers arrive more than 10 ps after the mean now tries each net above its
clock input, past the delay buffers, and the eight nearest register-tree
nets, and keeps the one that brings its registers nearest the mean. Delay
buffers left without loads are removed.

.. code-block:: text

   Late gate u_front.u_control_inserter.g_word[14].u_gate.u_icg: 32 registers 17.5 ps after the mean
   Late gate u_front.u_control_inserter.g_word[5].u_gate.u_icg: 32 registers 20.4 ps after the mean
   Late gate u_front.u_control_inserter.g_word[6].u_gate.u_icg: 32 registers 17.5 ps after the mean
   Gate u_front.u_control_inserter.g_word[14].u_gate.u_icg on delaynet_3_clk_core    5.7 ps from the mean
   Gate u_front.u_control_inserter.g_word[5].u_gate.u_icg on delaynet_2_clk_core    -9.8 ps from the mean
   Gate u_front.u_control_inserter.g_word[6].u_gate.u_icg on delaynet_3_clk_core     5.8 ps from the mean

On the base no gate is that late, and the tree stage of the new script gives
a database identical to the signed-off one (md5). The final's tree,
extracted (``scripts/clock_groups.tcl``):

.. code-block:: text

   group                               sinks      min    mean     max  spread
   gated                                3169    242.1   259.6   274.2    32.1
   macro pins                             13    239.1   251.8   258.3    19.2
   port odu_data (gated)                 128    266.5   268.8   271.3     4.8
   ungated                              2605    239.7   252.8   275.0    35.4
   all                                  6091    236.5   256.6   275.0    38.6

Slew stage
----------

The slew stage now repairs hold misses as well, and runs up to three rounds
of repair, reroute and extraction. Its first version wrote the database after
extracting, and extraction drops the router's patches, so the routing check
of a preview run read 15,230 M2 min-area markers where the router had ended
with none. Each round now writes the database right after its route.

The final's ECO ends 0.03 um2 under its limit of 48%, and the slew repair
added 1.15 um2 (48.0057%). Each repair round now sizes repair buffers that
serve slew alone (BUFx16f with output slew under 100 ps and setup slack over
50 ps) down to BUFx12f, lowest slew first, until cells, taps and macros fit
the limit with 1 um2 to spare. On the final, round 0 repaired 63 slew misses
and sized 37 buffers down (47.995%); round 1 found no slew miss and hold at
FF +1.65 ps. The base's slew stage finds nothing and copies its input.

.. table:: Final revision, r12 against r13 (flow's extraction and own checks)

   ====================  =====================================  =====================================
   Item                  r12                                    r13
   ====================  =====================================  =====================================
   Clock tree            insertion 286.1 ps, skew 50.2 ps       insertion 275.0 ps, skew 38.6 ps
   Utilisation, routed   47.98%                                 47.99%
   Slew misses           73 after the ECO                       0
   Setup at SS           +9.1 ps                                +8.8 ps
   Hold at FF            -0.35 ps after the slew stage          +1.6 ps
   ====================  =====================================  =====================================

Build from an empty folder
--------------------------

``make signoff`` was started in a clean checkout of commit cb176bc with no
build folder. Every stage of both revisions up to the ECO gave databases
identical (md5) to those of the build folder that the runs of r12 and the
preview above used, and the base's routed database and netlist equal the
ones signed off in r12. The run was stopped once the final's ECO stage had
ended, because the preview had found the slew stage's dropped patches. After
the checkout was brought to commit 06ea259, ``make signoff`` was started
again in it and redid the stages whose inputs had changed (the slew stage
onward, on both revisions), then every sign-off check, the own checks and
the identity script. The pending list was emptied (commit ed918a7) before
the final's sign-off began.

Sign-off
--------

In the clean checkout ``lock`` had no reference to compare against and was
not applicable; the release runs in the working copy passed it.

.. code-block:: text

   SIGNOFF PASS hdlc_mapper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdlc_mapper_final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   IDENTITY PASS   (outline 2, pins 390, macros 9, obstructions 6, grid VDD 24903, grid VSS 25535)

   final  setup_slack_ns=0.008792 hold_slack_ns=0.001648 port_skew_ns=0.01888
          utilisation_pct=47.995 cell_area_um2=5053.5 power_mw=90.49 ir drop/VDD 2.1054 %, drop/VSS 1.9133 %
          lines 98.14 %, branches 97.44 %, mutants 28 of 30 and 19 of 20, drc 0, router_violations 0

``signoff run --release`` was run on each revision in the working copy, on
databases identical (md5) to the checkout's: the base on the sources of
commit e0d86c4 (its own sources equal the release's; the later commits
change flow scripts and the final's pending rows), the final on commit
ed918a7.

.. code-block:: text

   SIGNOFF PASS hdlc_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hdlc_mapper_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Own checks of r13

   ==================  =========================================  =========================================
   Check               Base                                       Final
   ==================  =========================================  =========================================
   Clock tree          PASS, insertion 267.1 ps, skew 37.1 ps     PASS, insertion 275.0 ps, skew 38.6 ps
   Vt mix              PASS, 5.8% SLVT                            PASS, 8.1% SLVT
   Scan flush          PASS, 8 chains                             PASS, 8 chains
   Four-state run      PASS                                       PASS
   Floorplan, final    PASS, 13 of 13, 45.58%                     PASS, 13 of 13, 47.99%
   Identity            PASS, both databases                       -
   ==================  =========================================  =========================================

Views of both revisions were built by ``make views`` in the working copy
(abstract check passes for each). The final's mean register arrival from
the clock pin is SS 227.3 ps and FF 152.1 ps for ``clk_core``, SS 71.3 ps and
FF 44.8 ps for ``clk_cfg``.

Not done in this run: the bench case for the inserter's credit (a trial
outside the bench catches a credit of 26 on four seeds of eight, see the
README), and a second draw of mutants on the final.

.. ============================================================================
.. r12_closure.rst : closure pass of both revisions in one floorplan
.. ============================================================================

r12: Closure of the Base and Final Revisions
============================================

The base was taken from synthesis to GDS with every fix of r10 and r11 and
those that followed them: register names kept through synthesis, taps without
end caps, no BUFx24 in repair, a 5 ps hold margin, area recovery after the
tree and in the ECO, flops moved off branch nets, and a last stage of Vt swaps
on the routed database. The final revision was built from the base's
floorplan database with the same scripts (``make final``).

Base revision
-------------

.. table:: Figures by stage, base

   ==================  ==================================================================
   Stage               Result
   ==================  ==================================================================
   Synthesis           29,248 cells, 5,511 flops
   Placement           43.57% at global placement, 44.31% placed
   Tree                spread 38.0 ps, latest 279.3 ps (placement parasitics)
   Repair after tree   45.52%, setup SS +10.8 ps, hold FF +4.4 ps, 384 hold cells
   Global route        setup SS +15.1 ps, hold FF +5.1 ps
   Routed, extracted   setup SS +14.2 ps, hold FF -2.2 ps, 36 slew misses
   ECO                 slew and hold repaired, rerouted: setup SS -6.2 ps, hold FF +3.2 ps
   Vt swaps            65 cells to SLVT, no reroute: setup SS +9.8 ps, hold FF +3.2 ps
   Routed              45.58% (cells, taps and macros over the core)
   ==================  ==================================================================

The ECO stage's own rerouting moved the setup of 15 endpoints below zero. A
new scripted stage swaps the LVT cells on every path short of 5 ps to their
SLVT twins on the routed database. The twins keep size and pins, so no wire
moves and the extracted parasitics stand. The resizer's own Vt move crashed on
the extracted parasitics, so the swap is a short loop of its own.

The clock tree, extracted, by group (``scripts/clock_groups.tcl``):

.. code-block:: text

   group                               sinks      min    mean     max  spread
   gated                                2654    239.1   252.7   266.6    27.5
   macro pins                             13    238.6   244.1   250.7    12.0
   port odu_data (gated)                 128    250.6   254.1   258.7     8.1
   ungated                              2466    229.9   247.2   267.1    37.1
   all                                  5437    229.9   250.1   267.1    37.1

.. table:: Own checks of the base

   ==================  =======  ================================================
   Check               Result   Figure
   ==================  =======  ================================================
   Clock tree          PASS     insertion 267.1 ps (300), skew 37.1 ps (40)
   Vt mix              PASS     5.8% SLVT (32)
   Scan flush          PASS     8 chains
   Four-state run      PASS     no unknown control output after reset
   Floorplan, final    PASS     13 of 13, 45.58% after repair (48)
   Abstract            PASS     M7 bands open, area between obstructed
   ==================  =======  ================================================

Before and after
----------------

.. table:: Base, r06 against r12

   ====================  =====================================  =====================================
   Item                  r06                                    r12
   ====================  =====================================  =====================================
   Clock tree            insertion 309.9 ps, skew 122.1 ps      insertion 267.1 ps, skew 37.1 ps
   Utilisation, routed   46.93%                                 45.58%
   Hold cells            2,074 BUFx2                            416 delay cells and 51 ECO buffers
   Taps                  3,848, 112 um2                         2,134, 62 um2
   rtl                   308 registers unpaired                 5,663 of 5,663 registers proved
   Sign-off              23 passed, 5 failed                    SIGNOFF PASS, 28 passed
   ====================  =====================================  =====================================

Sign-off of the base
--------------------

``signoff run signoff/hdlc_mapper.toml --record`` on the routed base, with the
pending list emptied:

.. code-block:: text

   figures: synth_cells=29248 die_area_um2=20837 core_area_um2=19584 cell_area_um2=4581.6
            power_mw=89.428 setup_slack_ns=0.009768 hold_slack_ns=0.003188
   SIGNOFF PASS hdlc_mapper: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

   ir      drop/VDD 2.1129 % (at most 3), drop/VSS 1.9139 %
   clocks  port_skew/func/SS/clk_core 0.01319 ns (at most 0.044444)
   rtl     5663 of 5663 registers' next states proved equal to the RTL
   placement utilisation_pct 45.58, taps 24.948 um (at most 30)

Five worst setup paths at SS and hold paths at FF, ``func``
(``scripts/worst_paths.py`` on sign-off's reports):

.. code-block:: text

   setup  9.8 ps  u_stuffer.u_accumulator.g_group[0].fill_select[5] -> u_stuffer.u_accumulator.es_word1[10]
   setup 15.2 ps  u_elastic_store.write_pointer[0] -> u_elastic_store.write_pointer[7]
   setup 15.4 ps  u_stuffer.u_accumulator.g_group[0].fill_select[5] -> u_stuffer.u_accumulator.es_word1[11]
   setup 16.3 ps  u_stuffer.u_accumulator.g_group[0].fill_select[5] -> u_stuffer.u_accumulator.es_word1[24]
   setup 16.3 ps  u_stuffer.u_accumulator.g_group[0].fill_select[5] -> u_stuffer.u_accumulator.es_word1[31]
   hold   3.2 ps  u_front.u_ingress_store.g_data[3].u_ram.write_data_q[4] -> u_front.u_ingress_store.u_side_ram.address_q[3]
   hold   3.9 ps  u_elastic_store.g_bank[1].g_half[0].u_regfile.write_data_fall[7] -> ...write_data_fall[3]
   hold   4.3 ps  u_elastic_store.g_bank[0].g_half[0].u_regfile.write_data_fall[35] -> ...write_data_fall[32]
   hold   4.3 ps  u_front.u_head_scheduler.g_pair[2].data[58] -> u_front.u_head_scheduler.g_pair[2].data[186]
   hold   4.3 ps  u_rate_controller.cm_current[2] -> u_rate_controller.cm_current[0]

A first attempt of this run failed only on the pending rows of r06, which
sign-off flags once their items pass; the list was emptied and the run
repeated.

Final revision
--------------

The final revision took its floorplan, taps and grid from the base's
floorplan database. Its synthesis gives 31,776 cells and 6,165 flops (8.6%
more cells than the base). After the tree it stood at 48.01%, which led to
the area recovery after the tree and in the ECO (47.91%); routed, it ends at
47.98%. After its ECO it read -51.5 ps of setup on the flow's extraction
(71 paths), and the Vt stage swapped 199 cells to bring it to +9.1 ps, with
hold at FF +1.3 ps.

The base's build folder was renamed after the final's floorplan stage had
read it, and a synthesis of the final was started again by that rename. It
gave the same netlist (31,776 cells, 6,165 flops, 4,274.0 um2), and
``make adopt`` then recorded the final's build as made from the present
sources, so that its later stages were not redone.

The identity script compared the two routed databases:

.. code-block:: text

   outline            2 compared  (die and core area)
   pins             390 compared  (420 shapes, order)
   macros             9 compared  (master, location, orientation)
   obstructions       6 compared  (layer and rectangle)
   grid VDD       24903 compared  (6274 wires, 18629 vias)
   grid VSS       25535 compared  (6433 wires, 19102 vias)
   IDENTITY PASS

Its sign-off run passed lock, design, placement, grid, size, structure,
macros, parasitics, crossings, corners, slack, frozen, equiv, lvs,
exceptions, clocks, constrained and sdc, and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 73 pins over; worst _35340_/B 0.3655 ns (at most 0.32)

The 73 pins hang on one net of 62 loads in the ingress port (``net3447``)
and a few others, driven by a repair buffer that the ECO's area recovery had
sized down to BUFx2 after the ECO's own slew repair. A stage after the ECO now
repairs slew on the extracted parasitics and routes again when anything is
left; on the base it finds nothing and changes nothing (the netlist is the
one signed off).

.. table:: Own checks of the final revision

   ==================  =======  ================================================
   Check               Result   Figure
   ==================  =======  ================================================
   Clock tree          FAIL     insertion 286.1 ps (300), skew 50.2 ps (40)
   Vt mix              PASS     8.1% SLVT (32)
   Scan flush          PASS     8 chains
   Four-state run      PASS     no unknown control output after reset
   Floorplan, final    PASS     13 of 13, 47.98% after repair (48)
   Identity            PASS     outline, pins, macros, bands and grid
   ==================  =======  ================================================

The latest sinks of the final's tree are the inserter's buffer words, behind
its 16 clock gates. The spine step balances late ungated leaves only; late
gated branches need their clock gates hung earlier in the same way, a change
to the tree of both revisions that was not made in this run.

Slew stage on the final
-----------------------

The new stage found the 73 slew misses on the final's extraction, repaired
them and routed the final again (0 router markers, 0 slew misses after it).
The reroute moved setup to -15.3 ps, which the Vt stage brought to +15.3 ps
with 176 swaps. ``signoff run --only electrical,slack,routing`` on the
result:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   electrical         slew and capacitance pass at every corner
   FAIL  slack        hold/func/FF: -0.000347 ns, u_front.u_fcs_unit.fcs_data[69]$_DFF_P_/QN
                      to u_front.u_segmenter.seg_data[5]$_SDFF_PN0_/D; 1 of 13013 endpoints miss
   figures: setup_slack_ns=0.015265 hold_slack_ns=-0.000347

The slew miss is gone, and one hold endpoint misses at FF by 0.35 ps, which
the slew stage does not look at after its own route. Hold repair on the slew
stage's extraction is the next step. No whole sign-off run was made on this
layout.

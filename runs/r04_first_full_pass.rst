.. ============================================================================
.. r04_first_full_pass.rst : first pass of the base to GDS and sign-off
.. ============================================================================

r04: First Full Pass of the Base Revision
=========================================

The base netlist of r03 (RTL of commit 666c05a) was taken through scan
stitching, clock tree, repair, global and detailed routing, final views and
GDS with the stages of commit 591431d, and ``signoff`` ran every group on the
result, one group a run. The GDS was streamed again with the stream of
commit 125dbf9.

Stages
------

.. table:: Figures by stage

   ==================  ==================================================================
   Stage               Result
   ==================  ==================================================================
   Scan stitch         8 chains: 7 on clk_core of 731 or 732 flops, chain 7 of 85 flops
   Clock tree          register-leaf mean 239 ps at SS, 13 macro clock pins 213 to 230 ps
   Repair after tree   setup SS -57.9 to +19.0 ps, hold FF -70.0 to +9.7 ps, 2,232 hold
                       buffers
   Global route        overflow 0, 16.5% of the resources
   Detailed route      0 violations after 5 iterations, 30.6 minutes on 8 threads
   Extracted, routed   setup SS +28.4 ps, hold SS -54.8 ps, FF -42.1 ps
   ==================  ==================================================================

Sign-off
--------

.. table:: Sign-off of the first full pass

   ===========  =======  ==============================================================
   Check        Result   Figure or first item
   ===========  =======  ==============================================================
   design       PASS     14 of 14
   bench        PASS     ingress_words_per_kcycle 1000, mapped_latency_cycles 6
   coverage     PASS     97.9% of lines, 97.0% of branches
   mutants      PASS     28 of 30, 17 of 20 in control logic
   gatesim      PASS     24 of 24
   size         PASS     29,219 synthesized cells
   equiv        PASS     6 of 6
   rtl          FAIL     483 registers differ, from ``u_front.u_fcs_unit.stage1_crc``
   structure    PASS     7 of 7
   crossings    PASS     8 of 8
   placement    PASS     4 of 4
   macros       PASS     15 of 15
   grid         PASS     7 of 7
   routing      FAIL     about 3,000 markers, 2,066 of them M3 corner spacing
   power        PASS     90.8 mW
   ir           FAIL     VSS 3.49%, VDD 3.47% at the elastic-store register files
   drc          -        not finished in this pass
   lvs          FAIL     3 short M2 wires missing from the GDS
   slack        FAIL     hold -65.5 ps at SS, scan_in[4] to a scan input, 3 endpoints
   clocks       PASS
   electrical   PASS     13 of 13
   sdc          PASS
   constrained  PASS
   exceptions   PASS
   ===========  =======  ==============================================================

.. code-block:: text

   FAIL  slack   fail hold/func/SS: -0.065518 ns (at least 0), scan_in[4] to
                 u_registers.g_counter[4].count_high[13]$_SDFFE_PP0P_/SI;
                 3 of 11667 endpoints miss
   FAIL  ir      fail drop/VSS: 3.4929 % (at most 3), 24.4 mV at
                 u_elastic_store.g_bank[0].g_half[0].u_regfile.u_macro (127.732, 41.136)
   FAIL  routing note: no wire has a patch: extract_parasitics drops them, so
                 write the database and the DEF before it

Diagnosis and fixes
-------------------

* ``rtl``: the RTL moved on after this netlist. The reset of the FCS unit's
  stage-1 CRC register (commit 7b50880) is not in it. The next pass is
  synthesized from the new RTL.
* ``slack``: the scan inputs had no input delay in ``func`` when the tree was
  repaired, so they got no hold buffers. ``func.sdc`` now times them
  (commit e3373ca), and the repair of the next pass sees them.
* ``routing``: the ECO stage found nothing to repair and wrote its database
  after extraction, which drops the router's patches. Commit e005081 copies
  the routed database instead.
* ``lvs``: the first stream read only the technology LEF, so flipped cells
  were misplaced (93,652 cells). With the cell and macro LEFs every cell is
  in place, and three short M2 wires are still missing.
* ``ir``: the drop peaks over the elastic-store register files, which are fed
  only from the 16 M9 pin shapes. Not fixed in this pass.

Own checks
----------

.. table:: Own checks on the first pass

   ==================  =======  ================================================
   Check               Result   Figure
   ==================  =======  ================================================
   Clock tree          FAIL     insertion 317.6 ps (300), skew 149.1 ps (40)
   Vt mix              PASS     SLVT 6.9% of 33,156 cells (32)
   Scan flush          PASS     8 chains, 2,301 bits, 0 errors
   Four-state run      FAIL     in_ready unknown from core cycle 94 (old RTL)
   Floorplan, final    FAIL     47.60% after repair (48), chains not traced
   ==================  =======  ================================================

The floorplan check traces chains from the scan inputs through buffers and
scan flops only, and the hold buffers of the final layout stop it. The scan
flush, which simulates the chains, passes.

Review findings R10 and R11
---------------------------

The nine macros fit the outline as planned and pass the macros check (R10).
Every one of the 914 signal inputs of the macros is driven, in the final
netlist, by an inverter after its falling-edge flop (590), a fan-out buffer
of a shared address or enable (68) or a tie cell (256): none has a hold
buffer, and hold at FF passes on all of them (R11). The 13 macro clock pins
arrive at 213 to 230 ps, inside the register-leaf spread, and the own clock
script counts them in its skew.

.. ============================================================================
.. r06_second_full_pass.rst : second pass of the base, RTL freeze candidate
.. ============================================================================

r06: Second Full Pass of the Base Revision
==========================================

The RTL of commit 7b50880, with the reset of the FCS unit's CRC register, was
taken from synthesis to GDS with the constraints of commit e3373ca, which time
the idle scan ports in ``func``. The ECO stage found nothing to repair and
was left out. ``signoff run signoff/hdlc_mapper.toml --record`` then ran every
check in one run.

Stages
------

.. table:: Figures by stage

   ==================  ==================================================================
   Stage               Result
   ==================  ==================================================================
   Synthesis           29,380 cells, 5,500 flops
   Floorplan           core 171.072 x 114.480 um, 43.88% at global placement
   Placement           44.65%, setup SS +13.9 ps with ideal clocks
   Scan stitch         7 chains of 773 flops on clk_core, chain 7 of 85 flops on clk_cfg
   Repair after tree   setup SS +17.1 ps, hold FF +10.0 ps at global route
   Detailed route      0 violations
   Extracted, routed   setup SS +25.7 ps, hold SS +16.5 ps, FF +5.3 ps
   ==================  ==================================================================

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL hdlc_mapper (not signed off): 23 passed; failed: rtl, ir, clocks,
   electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.025696 hold_slack_ns=0.002949 power_mw=90.412
            cell_area_um2=4795.8 core_area_um2=19584 synth_cells=29380

.. table:: Before and after

   ===========  ==================================  ==================================
   Check        r04                                 r06
   ===========  ==================================  ==================================
   slack        hold -65.5 ps on 3 scan inputs      PASS, hold +2.9 ps, setup +25.7 ps
   routing      about 3,000 markers                 PASS
   drc          5 rules broken                      PASS
   lvs          3 M2 wires missing                  PASS
   rtl          483 registers, FCS and stuffer      308 registers, stuffer only
   ir           VSS 3.49%, VDD 3.47%                VSS 3.48%, VDD 3.50%
   clocks       PASS                                port skew 50.1 ps (44.4)
   electrical   PASS                                4 reset pins at 582 ps (320)
   sdc          PASS                                scan ports in func without a budget
   ===========  ==================================  ==================================

The new misses follow from the new pass. ``sdc`` asks for a budget of every
port that has a delay, and the scan ports now have one in ``func``. The
configuration now states it (the whole cycle, as the SDC gives). The port skew
and the reset slews come from this pass's tree and repair, which differ from
r04's. The ``rtl`` check no longer finds the FCS unit, and what remains are
stuffer registers that it cannot pair with the RTL. The equivalence of the
final netlist with the synthesized one passes, and so does gate simulation
of both netlists in all twelve runs.

Own checks
----------

.. table:: Own checks on the second pass

   ==================  =======  ================================================
   Check               Result   Figure
   ==================  =======  ================================================
   Clock tree          FAIL     insertion 309.9 ps (300), skew 122.1 ps (40)
   Vt mix              PASS     SLVT 7.4% of 32,011 cells (32)
   Scan flush          PASS     8 chains, 0 errors
   Four-state run      PASS     no unknown control output after reset
   Floorplan, final    PASS     13 of 13, 46.93% after repair
   ==================  =======  ================================================

The floorplan check first traced chains only from a scan input straight into
a scan flop, and found none on the final layout, where port and hold buffers
stand between. It now follows buffers, and it fails on a copy of the final
database with one scan input cut (7 chains, not 8).

Each own check was seen to fail once on a bad input, prepared outside the
repository: the clock script on a small test layout with 6 of its macro
clock pins left off the tree, the Vt-mix check on a netlist with every cell
made SLVT (100%), the scan flush on a netlist with one flop's scan enable tied
low (202 errors) and with one scan input opened (chain 4 broken), the
four-state run on a netlist with an X planted on the in_ready flop and on the
first pass's own netlist, and the floorplan check item by item on database
copies with a moved pin, a turned macro, a zeroed halo, a removed M7 band and
a flop swapped back.

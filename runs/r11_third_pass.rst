.. ============================================================================
.. r11_third_pass.rst : strengthened grid, first rebuilt tree, tie cells
.. ============================================================================

r11: Third Full Pass
====================

The frozen RTL was taken to GDS with the grid of three M7 pairs a gap, the
chip's feed points as IR sources, a tie cell beside each constant pin, the
scan ports 5 ps inside the cycle in ``func``, delay cells for hold, and the
first rebuilt tree of r10 (trial j, with ICGx2 gates and no spines).
Synthesis still read the arrays as plain wires, a variant that the ``rtl``
check rejects, so ``rtl`` was not run here. ``signoff run --only`` judged the
layout checks.

.. code-block:: text

   PASS  ir           drop/VSS 1.9191 % (at most 3), drop/VDD 2.127 % (at most 3)
                      static, with ideal supplies: VDD at the 96 points of power.sources
   PASS  clocks       port_skew/func/SS/clk_core 0.027774 ns (at most 0.044444)
   PASS  sdc          input_delay/func, output_delay/func hold at 3 corners
   FAIL  electrical   slew/func/SS: 73 pins over; worst _49375_/B 0.3393 ns (at most 0.32)
   PASS  slack        setup +16.8 ps, hold +4.8 ps
   figures: cell_area_um2=4656.3 power_mw=89.801

.. table:: Before and after

   ============  =====================================  =====================================
   Item          r06                                    r11
   ============  =====================================  =====================================
   ir            VDD 3.50%, VSS 3.48%, whole straps     VDD 2.13%, VSS 1.92%, 96 feed points
   clocks        port skew 50.1 ps (44.4)               port skew 27.8 ps
   sdc           scan ports just outside the window     PASS
   electrical    4 reset pins at 582 ps (tie net)       73 pins at up to 339 ps (320)
   Utilisation   46.93% after repair                    46.22% routed
   Tree spread   122.1 ps, latest 309.9 ps (extracted)  58.9 ps, latest 314.8 ps (extracted)
   ============  =====================================  =====================================

The drop maps of VDD, worst drop of each 2 um bin from blue (none) to red (the
3% limit), show the hot spot beside the elastic-store register files gone.

.. image:: img/r06_ir_vdd.png
   :alt: VDD drop of r06

.. image:: img/r11_ir_vdd.png
   :alt: VDD drop of r11

Electrical
----------

The reset-synchronizer pins are now driven by tie cells of their own. The 73
new slew misses are data pins behind SDFHx1 flops of the head scheduler's
issue register (``issue_data``), each driving eight loads. Repair had sized
them to the 320 ps limit on global-route parasitics, and the routed wires put
them 7 to 19 ps over it. The ECO stage now also counts slew misses on the
extracted parasitics and repairs them, while those parasitics are loaded,
with a margin of 10%.

Not run
-------

Function, equivalence, rtl, crossings, DRC and LVS were not run on this
pass, which was built to judge the grid, the constraints and the tree.

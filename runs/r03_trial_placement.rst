.. ============================================================================
.. r03_trial_placement.rst : floorplan and placement of the base netlist
.. ============================================================================

r03: Floorplan and Placement of the Base Netlist
================================================

``make place`` took the base RTL of commit 666c05a (flow of commit 38ab4ee)
through synthesis, floorplan, power grid, scan swap, global placement,
repair and detailed placement in about 9 minutes on 8 threads.

Floorplan
---------

The core was sized from the netlist for 44% utilisation at 1.5:1.

.. table:: Outline

   ===========  ===================================
   Item         Value
   ===========  ===================================
   Die          175.392 x 118.260 um
   Core         171.072 x 113.940 um, 19,492 um2
   Aspect       1.501
   M7 bands     6 bands, 918 of 2,741 tracks (33.5%)
   ===========  ===================================

The zones came out as the table gives, in core coordinates along x. The east
zone is held at its 14 um minimum, because the mapper's output pipeline is
small.

.. table:: Zones

   ============  ==================  =====
   Zone          Span (um)           Share
   ============  ==================  =====
   West          0 to 69.55          41%
   Centre west   69.55 to 119.39     29%
   Centre east   119.39 to 157.24    22%
   East          157.24 to 171.07    8%
   ============  ==================  =====

The ingress macros stand in two columns flush with the south edge, the upper
macro of each column flipped so that the address pins of both meet in the
middle of the shared channel. The sideband macro faces east, and the two
elastic-store columns face each other across a 12.96 um channel.

Placement
---------

.. code-block:: text

   cells        28290 (flops 5500, buffers 1156) and 3837 taps
   vt           LVT 26209, SLVT 2081 (7.4 %)
   utilisation  44.80 % of 19491.9 um2
   setup ss     worst 16.1 ps, total 0.0 ps
   path             16.1 ps  depth 12  u_stuffer.u_accumulator.g_group[3].fill_select[6] -> u_stuffer.u_accumulator.es_word1[119]
   path             17.6 ps  depth 28  u_elastic_store.write_pointer[0] -> u_elastic_store.write_pointer[7]

Global placement ends at -5.19 ns before repair, because the elastic-store
write pointer drives about 5,000 loads unbuffered. Repair buffers it, and
the worst paths are then the accumulator's fill selects into the second
elastic-store word and the write pointer's own increment. Both are inside
the 5% goal with ideal clocks.

Not run here: clock tree, hold repair, routing and the ``shift`` mode, which
only the early sign-off judged.

.. ============================================================================
.. r01_escape_slots.rst : synthesis size at ESCAPE_SLOTS 16 and 12
.. ============================================================================

r01: Size at ESCAPE_SLOTS 16 and 12
===================================

The full RTL of commit 666c05a was synthesized twice with the flow's own
script (``make synth``), once at each end of the range that the stuffer
serves in this build, to set ``ESCAPE_SLOTS``.

.. code-block:: text

   make synth BUILD=build/size_e16 SYNTH_TOP_PARAMS="ESCAPE_SLOTS 16"
   make synth BUILD=build/size_e12 SYNTH_TOP_PARAMS="ESCAPE_SLOTS 12"

The table gives the synthesized counts, macros excluded.

.. table:: Synthesis at both sizes

   =============  ========  =======  ==================
   ESCAPE_SLOTS   Cells     Flops    Chip area (um2)
   =============  ========  =======  ==================
   16             29,219    5,500    8,100 (3,816 std)
   12             28,307    5,467    8,010 (3,726 std)
   =============  ========  =======  ==================

At 16 slots the base placed to 28,294 cells and 3,837 taps, 32,131
instances in all (r03). The planned 50,000 instances were an estimate, and
12 slots moves the count by 3%, away from it. ``ESCAPE_SLOTS`` therefore stays
at 16, and the planned size is corrected in the plan to about 32,000 placed
instances. The design is neither padded nor cut to reach the estimate.

The cell-count report of the flow misread Yosys's exponent notation in its
first version and printed 583 flops for the 12-slot run. The figures above
were read from the Yosys statistics directly.

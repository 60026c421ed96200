.. ============================================================================
.. r09_views.rst : hand-off views of the base and the identity script
.. ============================================================================

r09: Hand-off Views of the Base Revision
========================================

The hand-off views of the base revision were written by ``make views`` from the
routed database of run r06, into a development folder
(``VIEWS=build/views_dev/views``), at 4 threads with one OpenROAD session at a
time. The whole run took 5 min 16 s. The database and the GDS are the ones
that the r06 sign-off run read (equal SHA-256). The constraints were read with
the scan ports of ``func`` at a window of 5 ps on each side
(``constraints/func.sdc`` of SHA-256 7121ebaf). A second run, after that change
to the constraints, rewrote only the two models, which came out identical.

Views
-----

The table gives the views and their sizes.

.. table:: Views of the base revision

   ============================  ============  ==============================================
   View                          Size (bytes)  Made by
   ============================  ============  ==============================================
   ``hdlc_mapper.gds``           48,526,796    copy of the flow's GDS
   ``hdlc_mapper.lef``           901,918       ``write_abstract_lef``, M7 rewritten, checked
   ``hdlc_mapper.v``             4,261,710     copy of the flow's netlist
   ``hdlc_mapper_SS.lib``        323,334       ``write_timing_model``, SS Liberty alone
   ``hdlc_mapper_FF.lib``        322,301       ``write_timing_model``, FF Liberty alone
   ``hdlc_mapper_SS.spef``       52,278,326    ``extract_parasitics``, kit rules
   ``hdlc_mapper_TT.spef``       52,278,326    the same extraction
   ``hdlc_mapper_FF.spef``       52,278,326    the same extraction
   ``hdlc_mapper_func.sdc``      188,291       ``write_sdc`` after the tree, three corners
   ``hdlc_mapper_shift.sdc``     183,694       ``write_sdc`` after the tree, three corners
   ============================  ============  ==============================================

The SPEF equals the flow's own extraction of the routed database
(``5_route.spef``) apart from its date line. Both written constraint files
were read back on the netlist view with the SS Liberty and parasitics, with
every STA warning made an error, and read without one. That session gave
setup +25.7 ps and hold +9.5 ps in ``func``, and setup +2,839.2 ps and hold
+23.1 ps in ``shift``, at SS.

The model sessions report the mean register arrival below, with an ideal edge
at each clock pin.

.. code-block:: text

   clock clk_core  SS  mean register arrival  236.5 ps
   clock clk_cfg   SS  mean register arrival   87.1 ps
   clock clk_core  FF  mean register arrival  145.6 ps
   clock clk_cfg   FF  mean register arrival   51.4 ps

Every input of the models has a single setup and hold value for each edge,
for example ``in_valid`` at SS with setup -126.3 ps and hold +163.5 ps (rise),
since the clock reaches the port flops about 240 ps after the pin. Five scan
inputs are checked against the falling edge, because their chains begin with
the falling-edge flops in front of the memories. ``scan_en`` has no arc, and
``odu_jc[9:8]`` have none, being constant. A model written from the
constraints without their derates was identical to the one with them, so the
models are at nominal delay.

Abstract
--------

The tool's abstract writes the database's M7 band obstructions as OBS, so in it
every band is obstructed. It also merges into band 3 a signal wire that runs
1.04 um west of it (one OBS shape from x = 67.136 to 78.000). Every M7 shape of
the OBS statement is therefore replaced by the M7 area between the bands, and
the result is read back by the check before it takes its name. The table gives
M7 before and after.

.. table:: M7 in the abstract

   ========================  ===============================  ========================
   Item                      As written by the tool           After the rewrite
   ========================  ===============================  ========================
   M7 OBS shapes             50                               7
   Bands obstructed          6 of 6                           0 of 6
   M7 between the bands      12,772.071 um2 left open         none left open
   ========================  ===============================  ========================

.. code-block:: text

   read         hdlc_mapper.unchecked.lef: 20615 of 20615 obstruction shapes
   pins         390 of 390 with the database's shapes
   supply       VDD POWER, 16 shapes on M9
   supply       VSS GROUND, 16 shapes on M9
   m7           6 bands, 7 obstruction shapes
   uncovered    0.000 um2 of M7 outside the bands
   block m7     43 shapes, 0 in a band
   ABSTRACT CHECK PASS

The check was seen to fail on four bad inputs, made from the views in the
development folder.

.. table:: Abstract check on bad inputs

   =============================================  ==========================================  ======
   Input                                          Findings                                    Result
   =============================================  ==========================================  ======
   The tool's abstract, as written                8 OBS shapes in the 6 bands, 12,772.071     FAIL
                                                  um2 outside the bands not obstructed
   One OBS shape (x = 78.000 to 97.392) removed   2,303.770 um2 not obstructed                FAIL
   A 10 um M7 wire added in band 4 of the         the block's M7 lies in band 4               FAIL
   block's metal
   VDD pin moved from M9 to M8                    VDD shapes differ from the database, and    FAIL
                                                  VDD is not on M9 alone
   =============================================  ==========================================  ======

Identity script
---------------

``scripts/identity.py`` compares two databases on OpenDB. On the base against
itself it compared the counts below and passed.

.. code-block:: text

   outline            2 compared  (die and core area)
   pins             390 compared  (420 shapes, order)
   macros             9 compared  (master, location, orientation)
   obstructions       6 compared  (layer and rectangle)
   grid VDD       24495 compared  (6262 wires, 18233 vias)
   grid VSS       25127 compared  (6421 wires, 18706 vias)
   IDENTITY PASS

The base's floorplan database against its routed database also passed, with
the same counts, so placement and routing leave the grid's wires and vias as
built. The final revision can therefore be compared at its floorplan, before
it is routed, as well as at the end. The script was seen to fail on two copies
of the routed base, made by OpenDB in the development folder: one with the
register file ``u_elastic_store.g_bank[0].g_half[0]`` moved 0.432 um east (its
status set to PLACED for the move, then back to FIRM), and one with a VDD M8
strap deleted and created again 0.054 um higher.

.. table:: Identity script on good and bad inputs

   =====================================  ===========================================  ======  ====
   Comparison                             Findings                                     Result  Exit
   =====================================  ===========================================  ======  ====
   Base routed against itself             none                                         PASS    0
   Base floorplan against base routed     none                                         PASS    0
   Base against the moved macro           macro at 123.552 24.864, then 123.984        FAIL    1
                                          24.864
   Base against the shifted strap         VDD M8 wire 82.160 to 83.760 only in base,   FAIL    1
                                          82.214 to 83.814 only in the copy
   Base against a missing database        cannot read                                  FAIL    2
   =====================================  ===========================================  ======  ====

Not checked
-----------

The models were not correlated with flat timing. The abstract was not used in
a chip-level placement or route, so it is not known whether a router that keeps
M7 spacing to an obstruction uses the outer track of each band (151 of 153
would leave 33.1% of the tracks). The M9 obstruction that the tool writes over
each pair of supply straps was left as written. The IR feed model of the
integration notes is open. The final revision is not built, so the identity
script has compared the base only with itself, its floorplan and the two bad
copies.

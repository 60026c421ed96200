.. ============================================================================
.. r07_stamps.rst : flow stages redone on content, not on file dates
.. ============================================================================

r07: Stages Redone on Content
=============================

The make stages of the flow were redone on file dates. A new clone gives
every source a new date, so ``make -n finish`` on a clone with the complete
base build linked in listed all sixteen stages from synthesis. Several
stages also lacked sources that they read: the backend stages had neither
``libs.tcl``, ``constraints.tcl``, ``report_figures.tcl`` nor the settings,
clock tree synthesis lacked ``constraints.tcl``, and synthesis lacked
``cell_counts.py``. The ECO stage, with nothing to repair, copies the routed
database, and the copy keeps its date cut to the whole second. In the base
build it was 0.17 s older than the routed database, so the ECO was redone
on every call.

Fix
---

Each source is now replaced as a prerequisite by a hash file under
``$(BUILD)/hash/``. Its rule is always run, and the file is rewritten only
when the SHA-256 of the source differs from the one it holds. A settings
file beside it holds the value of every variable that the stage's scripts
read from the environment. Those values come from the configuration, the
backend settings, the command line or the shell, and all are covered. The
thread count and the build folder are left out.

The stage itself depends on one inputs file, which joins its source hashes
and its settings and is rewritten only when they change. When a stage ends,
its inputs are copied to ``<stage>.built`` and dated as its output. Inputs
that return to the built ones take that date back, so a change that is
undone before the stage runs again redoes nothing. This holds for a dry run
and for another tree that shares the build folder. The stage outputs chain
on each other as before, and the ECO output is touched after its stage.
The hash rules run in dry runs as well (``-n``, ``-q``), so that a dry run
shows what a real run would redo.

The sources of each stage are listed in the table below, with the scripts
that each stage sources.

.. table:: Sources by stage

   ===================  ===========================================================================
   Stage                Sources
   ===================  ===========================================================================
   1_synth              synth.tcl, cell_counts.py, design.json, every RTL file of design.json
   2_1_netlist          floorplan.tcl, libs.tcl
   2_2_macros           floorplan.py
   2_3_pins             pins.py
   2_4_pdn              pdn.tcl
   3_1_scan             scan_swap.py
   3_2_gpl              place.tcl, supply.tcl, libs.tcl, constraints.tcl, report.tcl, func.sdc
   3_3_resized          resize.tcl, supply.tcl, libs.tcl, constraints.tcl, report.tcl, func.sdc
   3_4_detail           detail_place.tcl, libs.tcl, constraints.tcl, report.tcl, func.sdc
   3_5_stitch           scan_stitch.py
   4_1_cts              cts.tcl, constraints.tcl, func.sdc
   4_2_cts_repair       cts_repair.tcl, libs.tcl, constraints.tcl, report_figures.tcl, func.sdc
   5_route              route.tcl, libs.tcl, constraints.tcl, report_figures.tcl, func.sdc
   5_3_eco              eco.tcl, libs.tcl, constraints.tcl, report_figures.tcl, func.sdc
   6_1_finish           finish.tcl
   6_2_gds              stream_gds.py
   ===================  ===========================================================================

The shift-mode SDC is read only by the sign-off, so no stage depends on it.

Adoption of a build
-------------------

A build made before the hash files has none, and every stage would be
redone. ``make adopt`` writes the hash, settings and inputs files for the
present sources, records them as built, dates them one second before
``1_synth.v``, and touches any output that is older than the one before it.
No stage is run and no file is removed. It must be used only on a build
known to match the sources. The base build was adopted from a new clone of
commit cb0e56e with the new rules:

.. code-block:: text

   $ make adopt
   adopt: build/base/5_3_eco.odb dated as build/base/5_route.odb
   adopt: 16 stages recorded in build/base/hash, dated before build/base/1_synth.v

Dry runs
--------

A second new clone, with ``build/`` linked to the same build folder, was
checked with dry runs only:

.. code-block:: text

   $ make -n finish
   make: Nothing to be done for 'finish'.
   $ make -n route
   make: Nothing to be done for 'route'.
   $ make -q finish; echo $?
   0

A changed setup uncertainty in ``func.sdc`` (27 to 30 ps) redoes the flow
from global placement, the first stage that reads the SDC. Once the change
is undone, nothing is redone:

.. code-block:: text

   $ sed -i 's/setup 27/setup 30/' constraints/func.sdc
   $ make -n finish | grep '^echo'
   echo "3_2_gpl"
   echo "3_3_resized"
   echo "3_4_detail"
   echo "3_5_stitch"
   echo "4_1_cts"
   echo "4_2_cts_repair"
   echo "5_route"
   echo "5_3_eco"
   echo "6_1_finish"
   echo "6_2_gds"
   $ make -q finish; echo $?
   1
   $ git checkout constraints/func.sdc
   $ make -n finish
   make: Nothing to be done for 'finish'.

Other changes were dry-run in the same way, each with the source restored
afterwards. The results are given in the table below.

.. table:: Stages listed by ``make -n finish`` against the base build

   ==========================================  =====================================================
   Change                                      Stages listed
   ==========================================  =====================================================
   None, new clone                             none
   Every source touched, content unchanged     none
   ``func.sdc``, setup uncertainty             3_2_gpl to 6_2_gds (10 stages)
   ``shift.sdc``, comment added                none
   ``config.mk``, PLACE_DENSITY 0.62 to 0.60   3_2_gpl to 6_2_gds (10 stages)
   ``config.mk``, comment only                 none
   ``HOLD_MARGIN=12`` on the command line      4_2_cts_repair to 6_2_gds (5 stages)
   ``THREADS=4`` on the command line           none
   ``report_figures.tcl``                      4_2_cts_repair to 6_2_gds (5 stages)
   ``libs.tcl``                                2_1_netlist to 6_2_gds (15 stages)
   ``stream_gds.py``                           6_2_gds
   ``rtl/stuffer.sv``                          1_synth to 6_2_gds (16 stages)
   RTL file added                              1_synth to 6_2_gds (16 stages)
   Every change above undone                   none
   ==========================================  =====================================================

A missing source stops make. ``make -n finish SDC_FILE=constraints/missing.sdc``
ends with ``sha256sum: constraints/missing.sdc: No such file or directory``
and exit status 2.

Before and after
----------------

The old and new rules compare as follows on the base build.

.. table:: Rules before and after

   ==================================  ==============================  ==============================
   Case                                Date rules                      Hash rules
   ==================================  ==============================  ==============================
   New clone, ``make -n finish``       16 stages                       none
   ECO output after a copy             redone on every call            touched, not redone
   ``report_figures.tcl`` changed      not redone                      redone from 4_2_cts_repair
   HOLD_MARGIN changed                 not redone                      redone from 4_2_cts_repair
   Setting given on command line       not redone                      redone from its first reader
   ==================================  ==============================  ==============================

Open points
-----------

No stage was run with the new rules on the base. Real runs were made only
on a folder of empty files dated as the base outputs, with a stand-in tool
that touches each stage's output. There, a changed SDC redid the ten stages
from global placement, and undoing it after that run redid them again, as
it must. The adoption takes the base build as made from the committed
sources, which was not proven. The commit of the second pass, made after
the base build, changed ``stream_gds.py`` and the frozen outline in
``config.mk``. The base figures (core 171.072 x 114.480 um) agree with the
outline, and the GDS was not compared with one streamed by the committed
script.

Files of the PDK and the tools are not hashed: Liberty, LEF, the RC
settings, the ABC script, and the sign-off's SDC helpers that ``func.sdc``
sources. Nor are the recipes in the Makefile. The variables of a stage are
found by their patterns in its scripts (``::env(NAME)``,
``os.environ["NAME"]``, ``os.environ.get("NAME")``), and a read of another
form is missed. ``design.json`` is hashed whole, so a change to its bench
section redoes synthesis. Outputs are still chained by date, so a stage
whose output comes out the same still redoes the stages after it. A stage
interrupted after its output was written but before its inputs were
recorded is redone.

.. ============================================================================
.. r19_release_1_2.rst : release 1.2, whole sign-off and the grade's release run
.. ============================================================================

r19: Release 1.2
================

``make signoff THREADS=8`` ran in a clean checkout of commit 9813806 with an
empty build folder, from 11:24 to 14:36 (3 h 13 min on 15 cores). It built
the base's floorplan, then the base, the final and the speed grade side by
side, each revision followed by its sign-off, its release 1.1 ECO and that
ECO's sign-off, and the grade by its sign-off. Once the grade's sign-off had
passed, ``signoff run signoff/hdlc_mapper_1200.toml -j 6 --release`` ran on
the grade's database of the same build (14:13 to 14:23).

Result
------

.. table:: Sign-off of run r19

   ==========================  ========================  ==========================  ==============================
   Level                       ``make signoff``          ``--release``               Own checks, identity
   ==========================  ========================  ==========================  ==============================
   ``hdlc_mapper``             SIGNOFF PASS, 28 checks   - (release 1.0: r14)        pass
   ``hdlc_mapper_eco``         SIGNOFF PASS, 29 checks   - (release 1.1: r15)        pass, identical to base 1.0
   ``hdlc_mapper_final``       SIGNOFF PASS, 29 checks   - (release 1.0: r14)        pass, identical to the base
   ``hdlc_mapper_final_eco``   SIGNOFF PASS, 29 checks   - (release 1.1: r15)        pass, identical to final 1.0
   ``hdlc_mapper_1200``        SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks     pass, identical to base 1.0
   ==========================  ========================  ==========================  ==============================

The release run's ``record`` check found every figure of the grade equal to
the row that ``runs/signoff.csv`` holds (written by run r18), and nothing was
open. Its DRC ran the deck on 44 of the die's 216 windows, as sign-off draws
them, with 0 violations.

Figures of the grade
--------------------

.. code-block:: text

   figures: bench_ingress_words_per_kcycle=1000 bench_mapped_latency_cycles=6 synth_cells=29432
            cell_area_um2=4596.2 wire_length_um=2.2479e+05 power_mw=95.431 period_ns=0.83333
            setup_slack_ns=0.006557 hold_slack_ns=0.003054 timed_endpoints=23786
   coverage: lines 97.988 % (828 of 845), branches 97.101 % (268 of 276)
   mutants:  28 of 30 caught (2 others proved equivalent), control 17 of 20
   lvs: 0 shorts, 0 of 30843 nets open; drc: 0; routing: 0

Own checks of the grade: clock tree 257.4 ps of insertion and 39.4 ps of skew
(300, 40), SLVT 1,795 of 30,104 cells (6.0%, limit 32%), scan flush of 5,510
flops on 8 chains, four-state run, floorplan 13 of 13, clock rule on 151 of
151 trunk and branch nets with 5,914 shapes clear at twice the spacing. The
figures of the base, the final and both release 1.1 databases equal those of
r15, and the grade's equal those of r17 and r18.

Views
-----

``make grade_views`` wrote the grade's views from this run's database
(abstract check pass; ``clk_core`` mean register arrival SS 206.8 ps, FF
139.0 ps; ``clk_cfg`` 72.3 ps, 46.0 ps, each corner's Liberty in a session of
its own). A dry run showed that the grade's sub-make took ``VIEWS`` from the
environment of the base's make and so wrote the grade's views under
``build/base/views``, over the base's. ``flow/views.mk`` now sets ``VIEWS``
from ``BUILD`` in the makefile, and the views of this run were written under
``build/base_1200/views``. The views are no input of any sign-off stage.

Not checked or open
-------------------

* The grade's skew of 39.4 ps is 0.6 ps under its budget, and its setup slack
  is +6.6 ps.
* The Vt stage swaps cells by slack with no hold guard of its own; FF hold of
  the grade stayed at +3.1 ps.
* Crosstalk and electromigration were not analysed.

.. ============================================================================
.. r18_signoff.rst : first whole sign-off of every level with the speed grade
.. ============================================================================

r18: Whole Sign-off with the Speed Grade
========================================

``make signoff THREADS=8`` ran in a clean checkout of commit 2433eef with an
empty build folder. Before its own checks began, the checkout was brought to
commit 9813806, whose changes (``flow/grade.mk``, ``scripts/clock_rule.py``
and documents) are no input of any stage that had run, so no stage was made
again. It built the base's floorplan, then the base, the final and the grade
side by side, each followed by its sign-off and, for the revisions, their
release 1.1 ECO and its sign-off.

Result
------

.. table:: Sign-off of run r18

   ==========================  ========================  ==============================
   Level                       ``make signoff``          Own checks, identity
   ==========================  ========================  ==============================
   ``hdlc_mapper``             SIGNOFF PASS, 28 checks   pass
   ``hdlc_mapper_eco``         SIGNOFF PASS, 29 checks   pass, identical to base 1.0
   ``hdlc_mapper_final``       SIGNOFF PASS, 29 checks   pass, identical to the base
   ``hdlc_mapper_final_eco``   SIGNOFF PASS, 29 checks   pass, identical to final 1.0
   ``hdlc_mapper_1200``        SIGNOFF PASS, 29 checks   pass, identical to base 1.0
   ==========================  ========================  ==============================

The grade's figures (``runs/signoff.csv``, written by this run) equal those of
r17: setup +6.557 ps at 833.33 ps, hold +3.054 ps, 95.43 mW on the workload
at 1.2 GHz, 4,596.2 um2 of cells, 224,795 um of wire. Its bench, run at the
grade's period, gave 1,000 ingress words per kcycle and a mapped latency of
6 cycles; the mutant draw caught 93.3%, the control 85%; DRC gave 0 and the
router 0. ``check_clock_rule`` passed on the grade. The figures of the base,
the final and both release 1.1 databases equal those of r15.

What was lost
-------------

The machine was shut down after the run, while ``signoff run --release`` on
``hdlc_mapper_1200`` was running. Its build folder, its log and the release
run were lost with it; only ``runs/signoff.csv`` remained. The coverage
figures of the grade were not read before the loss. Run r19 repeats the
whole sign-off and runs the release.

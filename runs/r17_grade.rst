.. ============================================================================
.. r17_grade.rst : first build of the 1.2 GHz speed grade
.. ============================================================================

r17: Speed Grade at 833.33 ps
=============================

The grade was built with ``make grade`` (``eco/apply_grade.sh`` and the flow
from the base's floorplan database, ``flow/grade.mk``) on the flow of commit
10e8bf4, eight threads. Nothing in the flow was changed for the new period
but the SDC's period and the clock rule. Plan section 11 gave the levers;
the flow's own repair at 833.33 ps, which swaps Vt and sizes from synthesis
on, reached them without an RTL change.

Stages
------

The table gives the flow's own figures after each stage (SS setup, the worse
of SS and FF hold, cell and macro area). Before the tree the clocks are
ideal, and global routing's parasitics read 60 to 80 ps pessimistic against
the extraction on both the base and the grade.

.. table:: Stages of the grade against the base (run r17)

   ===========================  =====================  =====================  ==========
   Stage                        Grade, 833.33 ps       Base 1.0, 888.88 ps    Grade area
   ===========================  =====================  =====================  ==========
   Synthesis                    29,432 cells           29,432 (1.1)           3,929 um2
   Placement and repair         +16.1 ps, ideal clock  +16.8 ps               44.41%
   Tree, before repair          -22.0 ps, 137 ends     -14.2 ps               -
   Tree, after repair           +7.9, +4.7 ps          +10.8, +4.4 ps         8,933 um2
   Global route, before repair  -74.3 ps, 380 ends     -47.8 ps               -
   Global route, after repair   +15.1, +5.0 ps         +15.1, +5.1 ps         8,946 um2
   Route, extracted             +13.3, +2.7 ps         -                      8,946 um2
   ECO, extracted               -17.7, +3.1 ps         -                      8,942 um2
   Vt stage, 117 cells swapped  +6.6, +3.1 ps          +9.8, +3.2 ps          8,942 um2
   ===========================  =====================  =====================  ==========

Synthesis at 833.33 ps gave the same netlist, byte for byte, as release
1.1's synthesis at 888.88 ps, since the flow's ABC script maps by its own
delay estimate. Repair after the tree
needed 11 buffers and 37 resizes (31 of them Vt swaps). The ECO stage routes
every signal net again from fresh guides after it sizes cells down for area,
and that cost 31 ps. The Vt stage then swapped 117 cells on 25 paths and
left FF hold where it was (+3.1 ps), so no flop swap broke hold (finding G1).

Paths
-----

The paths that failed at 833.33 ps in run r16 pass in the grade. The chains of
repair buffers of finding G2 are shorter because repair ran at the new period.

.. code-block:: text

   path (sign-off extraction, SS)                   r16 (1.1 at 833.33)       r17 (grade)
   write_pointer[0] -> write_pointer[7]             -40.9 ps, 14 buffers in   +269.0 ps, 8
   u_core_reset_sync.reset -> scrambler_state[13]   -38.9 ps, 18              +67.0 ps, 11
   fill_select[5] -> es_word1[10]                   -46.1 ps                  +130.9 ps
   es_fill[2] -> es_fill[6] (start rule)            +35.5 ps                  +306.4 ps
   odu_slot_req -> u_rate_controller                +21.1 ps (after tree)     +32.3 ps

The grade's worst paths run from ``u_front.u_segmenter.second_half`` to
``seg_data`` (+6.6 ps, 14 cells) and from ``fill_select`` to ``es_word1``
(+7.1 ps, 17 cells), both forward paths with 24 to 29 ps of clock skew
against them.

Clock tree and its rule
-----------------------

The tree took the rule on 151 trunk and branch nets, and 590 leaf nets kept
the default rule. The builder's result before routing is the same with and
without the rule, because the rule acts only on the routes.

.. table:: Cost of the clock rule, same build with and without it (run r17)

   ======================================  ================  ================
   Figure                                  With the rule     Without
   ======================================  ================  ================
   Global route, usage of M2 to M7         17.48%            16.98%
   Global route, wirelength                285,191 um        284,034 um
   Global route, overflow                  0                 0
   Global route, setup before repair       -74.3 ps          -71.5 ps
   Global route, setup after repair        +15.1 ps          +15.9 ps
   Detailed route, wirelength              224,115 um        223,204 um
   Detailed route, violations, iterations  0, 4              0, 4
   Insertion, after routing, extracted     253.6 ps          260.6 ps
   Skew, after routing, extracted          36.6 ps           37.6 ps
   ======================================  ================  ================

The build without the rule shares the grade's database up to the tree
(``CLOCK_NDR_SPACING`` empty) and was routed by the same stage. The rule
costs half a point of global-route usage and 0.4% of wirelength, and gives
the routed tree 7 ps less insertion delay and 1 ps less skew, since the
trunk nets see less coupling capacitance. Neither build overflows or ends
with a router violation. The ECO stage routes every net again, after which
the grade's tree reads 257.4 ps and 39.4 ps.

The rule's own check (``scripts/clock_rule.py``, ``make check_clock_rule``
for the grade) finds all 151 trunk and branch nets on the rule, the 590 leaf
nets off it, and 5,914 shapes of the rule nets (5,299 um, of which 0.3 um on
M7) clear of every other net's shapes by the rule's spacing. Sign-off's
routing check holds such nets only to the LEF's spacing, so this check
stands in for it. It fails on the build without the rule (no rule, 0 of 151
nets on it, and 2,488 places closer than twice the spacing), and on the
grade when three times the spacing is demanded (401 places).

Sign-off
--------

``signoff run --only timing,layout,logic`` on the grade's database passed 20
checks (bench, coverage, mutants, gate-level simulation, DRC and LVS were
left to the whole run of r18):

.. code-block:: text

   figures: cell_area_um2=4596.2 power_mw=95.431 period_ns=0.83333 setup_slack_ns=0.006557
            hold_slack_ns=0.003054 ir_drop_pct=2.263 port_skew_ns=0.0119 utilisation_pct=45.66
   SIGNOFF PARTIAL hdlc_mapper_1200 (not signed off): 20 passed; not applicable: antenna

The own checks passed: clock tree 257.4 ps of insertion and 39.4 ps of skew
(300, 40), 6.0% SLVT (32%), scan flush of all eight chains, four-state run,
floorplan 13 of 13 at 45.66% (48%). ``scripts/identity.py`` passed between
the grade and release 1.0 of the base (outline, 390 pins, 9 macros, 6 bands,
every supply shape and via).

Not checked or open
-------------------

* The skew of 39.4 ps is 0.6 ps under its budget.
* The ECO stage's area recovery costs setup that the grade does not need
  (45.66% against a target of 47%). It was kept, so that the grade is built by
  the same stages as the base.
* Crosstalk and electromigration were not analysed.

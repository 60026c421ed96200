.. ============================================================================
.. runs.rst : table of the runs of hdlc_mapper
.. ============================================================================

Runs
====

Each run that decided something has a record beside this table. Setup is the
worst slack at SS and hold the worst at SS or FF, both with 5% OCV and the
specification's uncertainty. Area is the standard-cell area without fill.

.. table:: Runs of the base revision

   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================
   Run    RTL       Stage reached   Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)
   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================
   r01    666c05a   synthesis       -               -         -          -         -           3,816 (E = 16), 3,726 (12)
   r03    666c05a   placement       +16.1           0         -          -         -           4,181 at scan-twin size
   r04    666c05a   GDS, sign-off   +28.4           0         -65.5      0         3,000 (a)   4,883
   r06    7b50880   GDS, sign-off   +25.7           0         +2.9       0         0           4,796
   r11    7b50880   GDS, sign-off   +16.8           0         +4.8       0         0           4,656
   r12    7b50880   GDS, sign-off   +9.8            0         +3.2       0         0           4,582
   r13    7b50880   GDS, release    +9.8            0         +3.2       0         0           4,582
   r14    7b50880   GDS, release    +9.8            0         +3.2       0         0           4,582
   r15    7b50880   GDS, sign-off   +9.8            0         +3.2       0         0           4,582
   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================

The final revision's RTL is the base's with the patch of commit 2a15481.

.. table:: Runs of the final revision

   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================
   Run    RTL       Stage reached   Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)
   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================
   r12    2a15481   GDS, sign-off   +9.1            0         +1.3       0         0           5,051
   r13    2a15481   GDS, release    +8.8            0         +1.6       0         0           5,054
   r14    2a15481   GDS, release    +8.8            0         +1.6       0         0           5,054
   r15    2a15481   GDS, sign-off   +8.8            0         +1.6       0         0           5,054
   =====  ========  ==============  ==============  ========  =========  ========  ==========  ==========================

Release 1.1 of each revision is an ECO on its release 1.0 database of the
same run, with the RTL change of commit 7c749e9 (``eco/fix_rtl.patch``).

.. table:: Runs of release 1.1

   =====  ========  ========  ==============  ==============  ========  =========  ========  ==========  ==========
   Run    Revision  RTL       Stage reached   Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC         Area (um2)
   =====  ========  ========  ==============  ==============  ========  =========  ========  ==========  ==========
   r15    base      7c749e9   GDS, release    +9.4            0         +3.2       0         0           4,586
   r15    final     7c749e9   GDS, release    +6.3            0         +1.7       0         0           5,049
   =====  ========  ========  ==============  ==============  ========  =========  ========  ==========  ==========

.. table:: Runs of the speed grade at 833.33 ps

   =====  ==================  ==================  ==============  ========  =========  ========  ===  ==========
   Run    Build               Stage reached       Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
   =====  ==================  ==================  ==============  ========  =========  ========  ===  ==========
   r16    base 1.1, routed    timing only         -46.1           -3,481    +13.8 (b)  -         -    4,586
   r17    grade               GDS, partial (c)    +6.6            0         +3.1       0         0    4,596
   r17    grade, no rule      detailed route      +15.9 (d)       0         -          0         0    -
   r18    grade               GDS, sign-off       +6.6            0         +3.1       0         0    4,596
   r19    grade               GDS, release        +6.6            0         +3.1       0         0    4,596
   =====  ==================  ==================  ==============  ========  =========  ========  ===  ==========

Release 1.3 is built from release 1.1 of the base of the same build, with
the RTL change of commit 7997604 (``eco/metal_rtl.patch``) on the metal
level. Development is the build started from commit 35840e9, and clean the
``make signoff`` of commit 7997604.

.. table:: Runs of release 1.3

   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========
   Run    Level, build              Stage reached       Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========
   r20    spare, development        GDS, sign-off       +8.7            0         +3.2       0         0    4,755
   r20    metal, development (e)    detailed route      -               -         -          0         89   -
   r20    metal, development        GDS, sign-off       +15.1           0         +3.2       0         0    4,755
   r20    spare, clean              GDS, release        +8.7            0         +3.2       0         0    4,755
   r20    metal, clean              GDS, release        +15.1           0         +3.2       0         0    4,755
   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========

(e) The changed nets alone routed again; 89 violations in every rip-up
round (record of r20).

Run r21 built every level with the start rule mended (commits 597db97 to
dee843e) in one build folder, by the targets that ``make signoff`` runs.

.. table:: Runs of the mended start rule

   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========
   Run    Level                     Stage reached       Setup WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========
   r21    base, release 1.1         GDS, release        +8.9            0         +3.2       0         0    4,594
   r21    final, release 1.1        GDS, sign-off       +10.9           0         +1.7       0         0    5,049
   r21    grade                     GDS, sign-off (f)   +5.3            0         +3.0       0         0    4,596
   r22    grade                     GDS, release        +5.3            0         +1.4       0         0    4,596
   r21    spare                     GDS, release        +8.3            0         +3.2       0         0    4,764
   r21    metal                     GDS, release        +16.6           0         +3.3       0         0    4,764
   =====  ========================  ==================  ==============  ========  =========  ========  ===  ==========

(f) Own check ``check_clock_skew`` fails: 48.7 ps against 40 ps.

(b) SS only. (c) ``signoff run --only timing,layout,logic``. (d) At global
route after repair, against +15.1 ps with the rule.

r18 and r19 are whole ``make signoff`` runs from an empty build folder, which
also built every revision of releases 1.0 and 1.1 again with the figures of
r15. r18's build was lost before its release run; r19 repeated it and ran
``signoff run --release`` on the grade (release 1.2).

Sign-off of the final in r12 failed ``electrical`` (73 slew misses); r13
passes every check. r14 built both revisions again from an empty build
folder, with the final's bench case for the inserter's credit, and gave the
figures of r13.

r15 built both revisions of release 1.0 again from an empty build folder, with
the extended ``+test=underrun``, and their figures equal those of r13 and r14.

(a) Router markers of the routing check, caused by patches dropped in the ECO
stage (r04). The detailed router itself ended with none.

The bench runs of r02 and r08, the mutant draw of r05, the make stamps of r07,
the views of r09 and the clock-tree trials of r10 have no layout figures of
their own. r11 was judged by the layout checks only (``signoff run --only``).

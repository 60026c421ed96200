.. ============================================================================
.. r21_start_rule_flag.rst : start rule mended on every level that has it
.. ============================================================================

r21: Start Rule Mended
======================

The start rule of release 1.1 held the only word in the elastic store after
a word ending in 0x7E whenever that word's byte 15 was not 0x7E. A word that
holds the closing flag of a short frame in an earlier byte, followed by the
first bytes of a packet whose source then stops, was held for as long as
that source stayed quiet, although the frame in it was complete. With
``START_THRESHOLD`` 1, the watermark at 0 and Cm = P = 64, a 3-byte packet
behind a 30-word frame that ends on a word boundary was still not on the
line 5,977 cycles after its transfer.

Cause and fix
-------------

Byte 0 of a word taken after a word ending in 0x7E starts a frame, so a 0x7E
in any byte of it closes that frame. The hold looked at byte 15 only. The
mended rule (commit 597db97) holds the lone word only when none of its 16
bytes is 0x7E. ``u_elastic_store`` gains one register, ``newest_flag``, that
follows the fill with ``newest_ends``, and the hold reads it. The bytes after
the flag start the next frame, which is taken without depth. The store can
come down to that word only while that packet's source leaves a gap, and the
packet then aborts once, as interface section 4.3 allows.

The fix is part of the ECO of ``flow/eco_fix.py`` on release 1.0 of each
revision, so both release 1.1 databases were made again from release 1.0,
and the spare and metal levels were built again on the new base database.
The speed grade, built from the same sources, was run again from its RTL.

Tests
-----

.. table:: Tests of the mended rule (unmended release 1.1 against mended)

   ============================  ===================================  ===================================
   Test                          Unmended                             Mended
   ============================  ===================================  ===================================
   Unit case ``flag_inside``     FAIL: frame end sent 3,006 cycles    PASS: sent 34 cycles after it was
                                 after it was written, bound 35       written, bound 35
   Bench ``start_rule_flag``     FAIL: not on the line 101 cycles     PASS: on the line 51 cycles after
   (base, final, metal)          after its transfer (6,022 with the   its transfer, starved packet aborts
                                 bound raised, base)                  once, seeds 1 to 25
   Model test                    FAIL: 202 cycles against 32          PASS
   ============================  ===================================  ===================================

Every other unit case at 16 escape slots passes on both. The model tests
give 61 passed and 1 expected failure, the listed known limit. ``make ci`` now
runs the model tests and the unit cases, except ``escape_slots`` at 12
slots, which fails as before (design review, E5). The bench case does not
check that the short frame's end and the starved packet's start share a
word; it passes only while they do, since the starved packet then aborts,
but that is not asserted.

ECO on release 1.0
------------------

The ECO adds the four registers of the rule and 30 byte comparators for
bytes 0 to 14 of both stuffer words, and checks the new gates against the
rule in 4,000 random states, with whole words drawn, before placing them.

.. code-block:: text

   base:  self-check: 143 new cells agree with the rule in 4000 random states
          new cells: 143, 12.830 um2; utilisation 45.6505%
   final: self-check: 146 new cells agree with the rule in 4000 random states
          new cells: 146, 13.005 um2; utilisation 48.0611%
          cells sized down for room: 273, utilisation 47.9692%, room left 6.025 um2

The self-check was seen to fail on a bad input: with the ``newest_flag``
multiplexer given word 0's flag for a write of two words (a copy of the
script outside the tree), it stops before placement.

.. code-block:: text

   [ERROR] eco_fix: net eco_start_flag_d_out disagrees with the rule for fill 352, count 2, ...

The final needs 273 repair buffers and delay cells sized down, against 122
before, to keep 6 um2 under its limit. Its ECO left -5.2 ps of setup, which
the repair stage's 42 Vt swaps mended.

Speed grade
-----------

The grade's Vt stage swapped 111 cells to SLVT, among them the register
``es_word1[121]``, and its faster launch missed FF hold on the scan path to
``es_word1[126]`` by 0.35 ps. A grade-only stage after it (``5_6_hold``,
commit dee843e) returns an SLVT cell ahead of a hold miss to its LVT twin
unless the worst setup slack falls. It restored that one register: setup
+5.3 ps, hold +2.6 ps at FF. The grade passes sign-off, but its clock tree
now has 48.7 ps of skew against the plan's 40 ps (own check
``check_clock_skew`` fails). The earliest sinks are registers of the head
scheduler and ingress port at 222.8 ps, the latest the falling-edge write
registers of the ingress store and the elastic store's register files at up
to 271.5 ps, with 1,076 sinks under 235 ps and 263 over 260 ps, so no local
change mends it. The tree was not built again in this run.

Results
-------

Every database was built in one build folder from commits 597db97 to
dee843e: release 1.0 of both revisions (28 and 37 min at 8 threads), both
ECOs, the spare and metal levels, and the grade (4 threads each, side by
side). Release 1.0 of both revisions came out with the figures of r14, and
``runs/signoff.csv`` is unchanged for them. The sign-off runs used the bench
patches of commit d56a6c5.

.. table:: Sign-off of run r21

   ==========================  =============  ============  ===========  =====================================
   Level                       ``make         Setup (ps)    Hold (ps)    Own checks, identity
                               signoff_*``
   ==========================  =============  ============  ===========  =====================================
   ``hdlc_mapper``             PASS, 28       +9.77         +3.19        -
   ``hdlc_mapper_final``       PASS, 29       +8.79         +1.65        -
   ``hdlc_mapper_eco``         PASS, 29       +8.92         +3.19        pass, skew 38.0 ps, identical
   ``hdlc_mapper_final_eco``   PASS, 29       +10.87        +1.66        pass, skew 38.7 ps, identical
   ``hdlc_mapper_spare``       PASS, 29       +8.26         +3.19        pass, skew 38.1 ps, identical
   ``hdlc_mapper_metal``       PASS, 29       +16.62        +3.32        pass, skew 38.1 ps, identical
   ``hdlc_mapper_1200``        PASS, 29       +5.29         +2.98        skew 48.7 ps fails, others pass,
                                                                         identical
   ==========================  =============  ============  ===========  =====================================

``signoff run --release`` then passed on ``hdlc_mapper_eco``,
``hdlc_mapper_spare``, ``hdlc_mapper_metal`` and ``hdlc_mapper_final_eco``
(30 checks each, ``record`` equal to the rows the sign-off runs wrote). The
final's release run took 58 min at 12 threads on its own.

.. table:: Release 1.1 and release 1.3 figures before (r15, r20) and after (r21)

   ==========================================  ==============  ==============
   Figure                                      Before          After
   ==========================================  ==============  ==============
   Base 1.1: cells added, nets routed again    37, 80          143, 445
   Base 1.1: utilisation                       45.61%          45.65%
   Final 1.1: cells added, resized             40, 122         146, 315
   Spare: utilisation                          46.47%          46.52%
   Spare: nets routed again                    301             307
   Final 1.1: setup, hold                      +6.3, +1.65     +10.9, +1.66
   Metal: spares used, cells added             57, 0           57, 0
   Metal: setup, hold                          +15.1, +3.18    +16.6, +3.32
   Grade: setup, hold                          +6.6, +3.05     +5.3, +2.98
   Grade: clock skew                           39.4 ps         48.7 ps
   Coverage, lines and branches (base levels)  97.99, 97.10%   98.01, 97.10%
   Mutants, all and control (base levels)      28/30, 17/20    28/30, 18/20
   ==========================================  ==============  ==============

Starved packets
---------------

Interface section 10.4 was measured again on the mended base with a scratch
bench, not kept (``START_THRESHOLD`` 1, Cm = P, packets of eight words
stalled for 3,000 cycles after one to seven words, three seeds, two offer
timings one cycle apart). After an idle line one or two words wait and more
abort once; after a one-word packet three words wait on one timing and abort
on the other; after a three-word packet two or three words wait with the
held word counted in ``STATUS``; behind a frame end written at 4 words or
more, two words or more abort once and the frame before is on the line 51
cycles after its transfer. All 248 runs passed the bench's own checks.
Escape-heavy words abort where plain ones wait with a held word.

Duty cycle
----------

``make half_cycle`` on the r21 databases gives the worst half-cycle setup
slacks at SS that integration notes section 4.1 turns into the duty-cycle
limits of ``clk_core``.

.. code-block:: text

   base      rise_to_fall 152.97 ps  fall_to_rise 24.12 ps  (888.88 ps)
   final     rise_to_fall 141.17 ps  fall_to_rise 38.05 ps
   base_eco  rise_to_fall 152.97 ps  fall_to_rise 24.12 ps
   final_eco rise_to_fall 141.39 ps  fall_to_rise 39.04 ps
   spare     rise_to_fall 152.96 ps  fall_to_rise 24.11 ps
   metal     rise_to_fall 153.19 ps  fall_to_rise 23.18 ps
   grade     rise_to_fall 149.08 ps  fall_to_rise 16.01 ps  (833.33 ps)

Not run: ``make signoff`` as one command from an empty build (the stages
were run by their own targets in the order that it gives), the views of the
changed levels, and crosstalk and electromigration, as before.

.. ============================================================================
.. r15_start_rule.rst : release 1.1, start rule by ECO on both revisions
.. ============================================================================

r15: Start Rule, Release 1.1
============================

Release 1.0 of both revisions loses a frame that starts on an empty elastic
store at a fixed Cm when its last word is split and the first half of that
word completes no elastic-store word (hdlc_mapper Transmit Mapper: Interface,
section 9.9). Release 1.1 removes the loss with the start rule of the
interface (section 10), made as an ECO on each revision's release 1.0 routed
database.

Cause
-----

The start-rule unit testbench (``make -f tests/unit/start_rule.mk``) drives
the stuffer, elastic store and mapper of release 1.0 with
``START_RULE_RELEASE=1.0``, at P = Cm = 64 with the framer requesting in every
cycle. Its case ``hold`` sends a frame of 64 bytes whose last word is split,
after an idle line. The trace (``+trace``) gives per cycle the segment handed
to the stuffer (valid and length in bytes), the words written, the fill and
the answers:

.. code-block:: text

   cycle  segment  written  fill  empty  answer (4 cycles later)
   513    16       0        0     1      flags
   514    16       0        0     1      flags
   515    16       1        0     1      flags
   516    8        1        1     0      word 0
   517    13       1        1     0      word 1
   518    -        0        1     0      word 2
   519    -        2        0     1      abort, UNDERRUNS + 1
   520    -        0        2     0      word 3, then the end with flags

Word 0 is written in cycle 515 and taken at once. The first half of the split
last word (8 bytes in cycle 516) leaves 8 bytes in the accumulator and
completes no word of its own, so in cycle 518 the stuffer writes nothing, and
the data position of cycle 519 finds the store empty after a data byte. The
mapper sends the abort word and counts an underrun, and the rest of the frame
follows with a bad FCS (48 of its 68 bytes were received before the abort).
The frame's source kept up: one word was in flight in every cycle but one, and
the store had no word in reserve because the first word was taken alone.

With the start rule the same cycles read:

.. code-block:: text

   cycle  segment  written  fill  held  answer
   516    8        1        1     yes   flags
   517    13       1        2     no    word 0
   518    -        0        2     no    word 1
   519    -        2        1     no    word 2
   520    -        0        2     no    word 3

and the frame arrives whole, 68 of 68 bytes.

Specification and review
------------------------

The rule, its depth of two words and its effects are specified in the
interface (section 10) and the plan (section 10). A review of the change
against the requirements, the plan and the RTL, working cases cycle by cycle
in the unit testbench, found five faults (design review, section 4). E1 was a
regression of the first form of the change: with ``ES_LOW_WATERMARK`` at 2 the
hold keeps the fill at 2 through a frame, its end is not completed with flags,
and 7 of 13 frames of the unit case ``watermark_two`` were lost where release
1.0 lost none. Release 1.1 therefore also completes a flag-ended partial word
below a fill of 4. The unit testbench then gives:

.. code-block:: text

   release 1.0:  every case of 16 escape slots fails (hold, traffic, starved,
                 reset, sample, watermark_two, watermark_low, watermark_end)
   release 1.1:  every case of 16 escape slots passes; escape_slots at 12
                 slots fails (listed miss of that build, E5)

Model and bench
---------------

The model takes the rule as an option (``start_rule``), and
``tests/model/test_start_rule.py`` checks that the known limit's contents no
longer underrun, as control frames and as client packets, that at most two
positions are held for a frame, and that a held word counts in F at the sample
point. With the rule off, 7 of its 9 tests fail. ``python3 -m pytest
tests/model``: 47 passed, 1 expected failure (the release 1.0 test of the
known limit). The model keeps a fixed low-watermark flag, so the floor of 4 is
checked by the benches only.

The top-level testbench's start-rule case (``eco/fix_tb.patch``,
``eco/fix_final_tb.patch``) sends, at P = Cm = 120 with the framer requesting
in every cycle and after an idle line, the packet of 64 octets with octets 56
to 63 at 0x7E, packets of 2 to 6 words whose last word falls in the known
limit, one-word packets alone and back to back, pairs of packets at idle gaps
of 0 to 11 cycles, and a run of 40 such packets, each again at
``ES_LOW_WATERMARK`` 3 to 0, and requires every packet whole with no abort and
``UNDERRUNS`` unchanged. The final's case adds control frames of the same
contents, at ``CONTROL_INTERVAL`` 0 to 7, and between client packets.
Sign-off takes at most 12 bench runs, so the case joins an existing run: the
base's ``+test=underrun`` runs it after the underrun case, and the final's run
is ``+test=underrun,start_rule,control_start_rule``. The final's patch also
changes ``control_lengths``, which expected one underrun for each control
frame of the known limit's contents, to expect none.

.. table:: The start-rule case on each release

   ========  ===============================================================  ==========================
   Revision  Release 1.0 RTL with the release 1.1 bench                       Release 1.1 RTL
   ========  ===============================================================  ==========================
   Base      BENCH FAIL cycle 12551: packet 10 aborted although its source    pass (run
             never paused after START_THRESHOLD words (``+test=underrun``)    ``+test=underrun``)
   Final     BENCH FAIL cycle 1127: packet 0 aborted although its source      pass
             never paused after START_THRESHOLD words (client part), and
             cycle 2086: control frame aborted on an empty elastic store
             (``control_start_rule`` alone)
   ========  ===============================================================  ==========================

ECO on the routed databases
---------------------------

``flow/eco_fix.py`` starts from each revision's release 1.0 routed database
(``6_final.odb``) and its extracted parasitics. It finds the net whose
function of the nine fill registers alone is fill = 0 (base) or fill != 0
(final), adds the rule's registers and gates, and gives the hold to every
register that reads the take. A first form moved only the loads of that net.
Sign-off's equivalence check then failed on the final: three fill registers'
next states differed from the changed RTL, because synthesis had used that a
fill with bit 0 set is never empty and read the mapper's request directly
there. The stage now gives the request with the hold cleared to every load of
the request that feeds only the take's readers (the fill, free count, read
pointer and bank enables), clones a gate that also feeds other registers, and
gives the empty flag with the hold to the loads that feed only the mapper's
``empty_3``. A second form also missed the RTL's priority of
``es_write_count[1]`` for a count of 3, which never occurs but which the
equivalence check compares. Before anything is placed, the stage now checks
the new gates against the rule's equations on 4,000 random states, and the
next states of every reader of the take against the RTL's equations on 3,000
random states of the registers that they read.

The new registers take the names that synthesis of the changed RTL gives them,
join the scan chain after ``es_fill[0]`` on its clock leaf and scan enable,
and each new cell is legalised at the centre of its drivers and loads with
every cell of release 1.0 locked. Fill is removed and put back, and only the
nets whose pins changed are routed again, by incremental global routing and
the detailed router, which also reroutes some neighbouring nets to clear its
markers. ``flow/eco_fix_repair.tcl`` then finds setup at or above the Vt swap
margin of 5 ps, hold at or above 0 and no slew miss on both revisions, and
changes nothing.

Changes against release 1.0
---------------------------

The table gives what the ECO changed, as sign-off's ``frozen`` check counts it
against each revision's release 1.0 database. The lists of new cells with
their places, moved loads, resized cells and nets routed again by the stage
are in ``runs/eco/r15_base_eco.txt`` and ``runs/eco/r15_final_eco.txt``,
written by ``flow/eco_fix.py``.

.. table:: Changes of release 1.1 against release 1.0 (run r15)

   ==============================  ============================  ==================================
   Item                            Base                          Final
   ==============================  ============================  ==================================
   Cells added                     37 (3 scan flops, 34 gates)   40 (3 scan flops, 36 gates, one
                                                                 clone of a gate)
   Cells removed                   0                             0
   Cells resized                   0                             122 (71 BUFx12f to BUFx8, 51
                                                                 BUFx16f to BUFx12f)
   Cells moved                     0                             0
   Loads moved to new nets         2                             4
   Nets routed again by the stage  70                            247
   Nets rerouted (sign-off)        80                            318
   Area added                      4.02 um2                      4.20 um2, less 10.7 um2 resized
   ==============================  ============================  ==================================

Sign-off counts more rerouted nets than the stage destroys, because the
detailed router also moves neighbouring wires to clear its markers.

Room in the final revision
--------------------------

Release 1.0 of the final stands at 47.9947% of the core, 1.04 um2 under the
48% limit, because its slew stage sizes repair buffers down only until the
limit is met with 1 um2 to spare. The rule's 4.20 um2 would put it at
48.0161%. The ECO found the room where release 1.0 had left it: of 1,123
buffers and delay cells that qualified for one size down (50 ps of setup
slack and an output slew under 90 ps for a buffer, 12 ps of hold slack beyond
the margin for a delay cell; 35.7 um2 in all), it sized down the 122 with the
largest saving and most slack, all of them repair buffers, until 6 um2 were
left. The final revision of release 1.1 stands at 47.9692%, with 6.03 um2
(0.031 points) of room for the next change, and about 25 um2 more could be
found the same way.

Seed-2 mutant survivors of release 1.0
--------------------------------------

``signoff run signoff/hdlc_mapper.toml --only mutants --seed 2`` and the same
for the final gave 25 of 30 on both revisions again (303 s and 1,354 s at
``-j 3``). The five survivors are the same five changes on both revisions.
Each now has a proof or a test. The proofs (``make -f tests/proofs/proofs.mk
proofs``, 543 s, twelve PROOF PASS) build the scope of each mutant twice from
the sources, cut the modules outside it and every memory so that their pins
become shared ports, and ask ABC ``dprove`` for an unbounded proof from all
zeros. A time-out, an undecided result or a counterexample fails. The mutant
patches are in ``tests/cases/mutants``.

.. table:: Seed-2 survivors of release 1.0 (base number, final number)

   ========  ==============================================  ==================================================
   Mutant    Change                                          Outcome
   ========  ==============================================  ==================================================
   1, 1      Reset value of the mapper's ``sample_point``    Proved equivalent over the elastic store, mapper,
             set to 1                                        rate controller and registers (12.4 s, 13.3 s)
   2, 2      Escapes of a last word's first half forced      Killed: ``+test=underrun`` now sends four packets
             odd in the head's split decision                whose last word has r + c + 9 = 32 after an idle
                                                             line, which must not be split and must not abort
   6, 7      Expanded length 4 lost from the stuffer's low   Proved equivalent given every segment holds 5
             select                                          bytes or more, itself proved from the split rule
   11, 13    Segment byte 8 beyond the segment's bytes       Proved equivalent over the segmenter, stuffer and
             set to 0x10                                     elastic store given the split rule (171 s, 111 s)
   12, 14    Escapes of ingress bytes 2 and 3 raised by 2    Killed by the same packets of ``+test=underrun``
   ========  ==============================================  ==================================================

The split rule is itself proved over the head scheduler and FCS unit, given
that the sideband read from the ingress store is one that the write side
wrote, and that is proved over the ingress port. The one link argued and not
proved is that a read of the sideband memory returns what was written, since
the memory is cut. Each proof was seen to fail on a bad input: an inequivalent
reset value of ``odu_data_valid``, a caught segmenter mutant, each rule
without the rule it rests on, and the sideband rule on RTL that carries
survivor 12. With the extended bench, the seed-2 draws caught 27 of 30 on both
revisions (346 s and 1,345 s), above the bar of 26.

On release 1.1, ``signoff run signoff/hdlc_mapper_eco.toml --only mutants
--seed 2`` drew the same five survivors and caught 25 of 30 (330 s). The
start rule removes the underrun by which the new packets killed survivors 2
and 12: a needless split of a client packet's last word now costs one issue
cycle and nothing that the specification fixes at the ports. They stay open
on release 1.1. The proofs were run on release 1.0 only; the scope of
survivor 11 holds the elastic store and was not proved again on 1.1. The
final's seed-2 draw of release 1.1 (``signoff run
signoff/hdlc_mapper_final_eco.toml --only mutants --seed 2 -j 4``, 1,906 s)
also caught 25 of 30, with the same survivors (1, 2, 7, 13 and 14), and 18 of
20 in the control draw (two more proved equivalent by sign-off; 97 and 100
survive, as in r14).

Sign-off
--------

``make signoff`` ran in a clean checkout of commit 7c749e9 with an empty build
folder, from 20:02. Commits f39e758 and f644b97, which change only the release
1.1 bench patches, the model and documents, were pulled into the checkout
while release 1.0 was built, before any stage that reads them. The base's
release 1.1 sign-off first failed ``design`` with 13 bench runs, where sign-off
takes 12 (``fail bench/runs: 13 runs (at most 12)``); the start-rule case then
joined existing runs (f644b97), and ``make base_eco`` found nothing to redo
before the sign-off was run again. The release runs followed on the same
databases.

.. code-block:: text

   SIGNOFF PASS hdlc_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdlc_mapper_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hdlc_mapper_eco (not signed off): 28 passed; failed: design; ...
   SIGNOFF PASS hdlc_mapper_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdlc_mapper_final_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdlc_mapper_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS hdlc_mapper_final_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The own checks (clock tree budget, Vt mix, scan flush, four-state run,
floorplan) passed on all four databases, and ``scripts/identity.py`` passed
between the base and the final of release 1.0 and between each release 1.1
database and its release 1.0 database. ``make views`` built the views of both
release 1.1 revisions, with the abstract check passing. Release 1.0 gave every
figure of r13 and r14 again.

.. table:: Figures of release 1.1 against release 1.0 (run r15)

   =================================  ==============  ==============  ==============  ==============
   Figure                             Base 1.0        Base 1.1        Final 1.0       Final 1.1
   =================================  ==============  ==============  ==============  ==============
   Setup, worst (ps)                  +9.77           +9.42           +8.79           +6.34
   Hold, worst (ps)                   +3.19           +3.19           +1.65           +1.65
   Utilisation (%)                    45.585          45.606          47.995          47.969
   Cell area (um2)                    4,581.6         4,585.6         5,053.5         5,048.6
   Placed cells                       29,976          30,013          32,804          32,844
   Port skew (ps)                     13.2            13.3            18.9            18.9
   Clock tree, insertion, skew (ps)   267.1, 37.1     267.3, 37.4     275.0, 38.6     275.2, 38.8
   SLVT share (%)                     5.8             5.8             8.1             8.1
   Static IR drop, worst rail (%)     2.11            2.11            2.11            2.11
   Power on the workload (mW)         89.4            89.4            90.5            90.5
   Lines, branches (%)                97.95, 97.03    97.99, 97.10    98.14, 97.44    98.17, 97.50
   Mutants, default draw              28/30, 17/20    28/30, 17/20    28/30, 19/20    28/30, 19/20
   Ingress words per kcycle, latency  1,000, 6        1,000, 6        1,000, 6        1,000, 6
   =================================  ==============  ==============  ==============  ==============

The final's setup slack fell by 2.45 ps. Its worst path is the same in both
releases, from ``fill_select[1]`` of the accumulator to ``es_word1[72]``. The
ECO stage found it above the 5 ps margin and made no Vt swap.

Sign-off's timing script was run again on both databases with their sign-off
extractions, and gave +8.792 and +6.341 ps, its reports equal to sign-off's.
None of the path's 31 nets was routed again, and their wires, lengths and
layers are the same in both DEFs. No cell on the path and no load of its nets
was resized. The loss is coupling capacitance from wires that the ECO stage
itself routed beside the path: new nets of the start rule, and the nets of
resized repair buffers, which are routed again with them. Over half of it is
one net, ``_17781_``, beside which the new net ``eco_start_second_out`` runs
4.0 um on the next M6 track (+0.46 fF). The launch clock arrives 0.29 ps later
for the same reason, and the capture clock 0.17 ps earlier because a rerouted
net no longer runs beside its leaf net.

.. table:: Stages of the worst path that changed (final, run r15)

   ==============================================  ========  ========  ======  ==========================================
   Stage                                           1.0 (ps)  1.1 (ps)  Change  Cause
   ==============================================  ========  ========  ======  ==========================================
   Launch clock at ``fill_select[1]``              258.571   258.860   +0.289  coupling from resized buffers' nets
   ``fill_select[1]`` to QN, net ``_02062_``       84.461    84.138    -0.323  0.10 fF less coupling
   ``load_slew3810`` BUFx3, net ``net3628``        85.053    85.208    +0.155  +0.15 fF, resized buffers' nets
   ``load_slew3808`` BUFx6f, net ``net3626``       60.414    60.627    +0.213  +0.13 fF, nets of new ECO cells
   ``_41223_`` AND3x2, net ``_17781_``             65.819    66.741    +0.922  ``eco_start_second_out``, +0.46 fF
   ``_41224_`` INVx1                               27.015    27.256    +0.241  slower input slew
   Other data stages                               -         -         +0.761  slew and coupling
   Capture clock at ``es_word1[72]``               1099.305  1099.136  -0.169  0.48 fF less coupling on the leaf net
   Slack                                           +8.792    +6.341    -2.451
   ==============================================  ========  ========  ======  ==========================================

Reading release 1.1's parasitics for the 31 path nets alone into release
1.0's timing gives +6.331 ps, and the reverse +8.802 ps, so the path's own
nets carry the whole loss. Crosstalk delay was not analysed. The ECO stage
routes its nets with the default rule and without regard to the timing of
neighbouring paths, so a later ECO on a thin margin should keep its new
wires off the worst paths' nets or check their slack after extraction.

Not checked or open
-------------------

* The seed-2 draw of release 1.1 catches 25 of 30 on both revisions (see
  above); survivors 2 and 12 (14 on the final) stay open on release 1.1.
* The model has no floor on the low watermark; the floor is checked by the
  unit testbench and the top-level case at watermarks 3 to 0.
* The unit case ``escape_slots`` at 12 escape slots fails on both releases
  (E5), a build that is not made.
* Signal integrity and electromigration were not checked (integration notes,
  section 11).


.. ============================================================================
.. r08_bench.rst : register conflicts in the bench, second mutant draw
.. ============================================================================

r08: Register Conflicts and the Second Mutant Draw
==================================================

The top-level bench gained the two register conflicts of the interface
specification (section 7, Conflicts) in ``+test=registers``: a shadowed
write in the clk_core cycle of the sample point, and a counter write in the
cycle of an increment. The survivors 1, 6, 11 and 98 of the second mutant
draw (``--seed 2``), which r05 left unanalysed, were traced through the RTL.
The RTL is the frozen one of commit 7b50880, and only the bench changed.

Conflict cases
--------------

The bench cannot see the write strobe inside the block, so it places each
access from its own clocks. For a request raised just after a falling edge
of clk_cfg, the port raises its core request at the second rising clk_cfg
edge, and the access is performed in the clk_core cycle that starts at the
third clk_core edge after that. A write takes effect at the edge that ends
this cycle, the access edge. The bench computes the access edge when it
raises the request and checks at the second clk_cfg edge that its clocks
agree.

Reads confirm the timing at the ports. 112 reads of ``CM_STATUS`` were
placed with the frame start from two cycles before to one cycle after the
access edge, and 30 reads of ``DROPPED_WORDS`` with dropped words counted
from two cycles before to two after it. Each returned exactly what the edges
before the access edge had set.

For the sample-point case ``GMP_P`` is 64 and no packet is sent. The fill is
then zero and Cm is min(``CM_MAX``, ``CM_MIN``), so ``odu_jc`` and
``CM_STATUS`` show which value each copy to the pending set took. The
framer holds its request at position P - 16 until the edge that puts the
copy at an offset of -3 to +3 cycles from the write's access edge, for
``CM_MAX`` and for ``CM_MIN`` in turn. At offset 0 the write is performed in
the cycle of the sample point. The model behind this offset, a copy at the
second edge after the sample-point request is sampled, cannot be seen at the
ports. The counter case places up to four dropped words so that the last is
counted from two cycles before to two cycles after the access edge of a
``DROPPED_WORDS`` write.

The run prints the number of cases and of hits.

.. code-block:: text

   shadowed writes at the sample point: 56, 8 in its cycle
   CM_STATUS reads across a frame start: 112, 52 next to it
   counter writes: 30, 10 in the cycle of an increment, 6 of these then reading zero
   counter reads: 30, 22 next to an increment

The table gives each case with its outcome, from the interface
specification, section 7, and section 5.6 for the sample point.

.. table:: Conflict cases of +test=registers

   ===============================  ======  =======  ================================================
   Case                             Cases   Hits     Outcome checked
   ===============================  ======  =======  ================================================
   Shadowed write, sample point     56      8        A write performed before the cycle of the
                                                     sample point is copied. One in that cycle or
                                                     later is copied at the next sample point
   Counter write, increment         30      10       The counter holds only the increments after the
                                                     access edge, and reads zero in 6 hits
   ``CM_STATUS`` read, frame start  112     52       The new Cm pair exactly when the frame start
                                                     was sampled by the edge that starts the access
                                                     cycle
   ``DROPPED_WORDS`` read           30      22       The words counted up to the edge that starts
                                                     the access cycle
   ===============================  ======  =======  ================================================

Each new check was seen to fail once. Faults were put into a copy of the RTL
in the build folder, and wrong expectations into a copy of the bench, each
switched on by a plusarg of that build. The table gives the first failure
that ``+test=registers`` printed.

.. table:: New checks against a bad input

   ==========================================  ====================================================
   Bad input                                   First failure
   ==========================================  ====================================================
   Pending Cm limits take a same-cycle write   ``odu_jc announces Cm 11, not reachable with CM_MIN
                                               60 CM_MAX 15``, at the first offset-0 write. With
                                               that older check off: ``odu_jc announces Cm 11 and
                                               the frame runs with 15, 15 and 15 expected``
   A write in the sample-point cycle lost      ``odu_jc announces Cm 15 and the frame runs with 15,
                                               11 and 15 expected`` (older check off)
   Clear and increment together give 1         ``DROPPED_WORDS after a write with 1 words counted
                                               in its cycle (0x12) reads 0x00000001, 0x00000000
                                               expected``
   ``CM_STATUS`` read one cycle late           ``CM_STATUS reads 0x003c003c, 0x0007003c expected,
                                               frame start at offset -1``
   ``DROPPED_WORDS`` read one cycle late       ``DROPPED_WORDS reads 0x00000001, 2 expected, last
                                               word counted at offset -1``
   Bench clocks one edge off, either way       ``bench fault: request edge after clk_core edge
                                               28005, 28006 planned`` (and 28004)
   Framer released one edge late               ``bench fault: sample point not at its planned
                                               edge``, and for the frame start alone ``frame start
                                               not at its planned edge``
   Dropped words one cycle late                ``bench fault: dropped words not transferred at
                                               their planned edges``
   Limits not yet settled                      ``Cm 54 and 54 after the limits settled, 60
                                               expected``
   A fill of 1 expected with no traffic        ``STATUS reads 0x00000000 with no traffic``
   Request edge 12 cycles early                ``bench fault: sample point planned too early``
   ==========================================  ====================================================

Mutant survivors
----------------

The survivors were read from the draw's ``mutants.csv`` and traced through
the RTL. None of the four can change a port, so none of them is answered by
a test. The table gives the reason for each, and for the other survivors of
the draw.

.. table:: Survivors of the seed-2 draw

   =======  ========================================  ================================================
   No.      Mutant                                    Outcome
   =======  ========================================  ================================================
   1        Reset value of the mapper's sample-point  Equivalent. The flag is high during reset and in
            flag set to 1                             the first cycle after it. The pending set then
                                                      copies the written values, which the reset has
                                                      just set to the same reset values, and the Cm
                                                      pipeline computes min(952, 0 + 0 x 4) = 0 from
                                                      the zero fill, the value that ``cm_computed``
                                                      holds after reset
   6        Expanded length 4 lost from the low       Equivalent. Every segment holds at least 6
            select of the stuffer                     bytes. A last word carries a data byte, four FCS
                                                      bytes and the flag, and only a last word with at
                                                      most 4 empty bytes is split, which leaves at
                                                      least 9 bytes in its second half
   11       Byte 8 of a segment set to 0x10 where it  Equivalent. Byte 8 is then beyond the segment's
            is neither data, FCS nor flag             length (first half of a split word, or a last
                                                      word with 13 or more empty bytes). Its expanded
                                                      byte lands beyond the fill and is either written
                                                      over by the next segment or replaced by a flag
                                                      when the word is completed
   98       Accumulator takes the expanded ends-flag  Equivalent. The segment registers load only with
            also in idle cycles                       a valid segment, so in an idle cycle both sources
                                                      hold the flag of the last segment. They differ
                                                      only after a core reset and before the first
                                                      segment, when the fill is zero and no word is
                                                      completed
   103      Pending ``CM_MAX`` follows the written    Killed in ``+test=registers`` by the ``CM_MAX``
            value in every cycle                      writes at offsets -1 and 0
   2, 12    Escape count of a word raised by 1 or 2   Only split words that need no split. The bubble
                                                      moves later words by a cycle, which the
                                                      specification leaves free
   95, 111  Register-file write every cycle, and a    As survivor 17 of r05. The extra writes land on
            bank write with no word                   the entry past the last word, which holds data
                                                      only in a full elastic store
   =======  ========================================  ================================================

The draws were run with ``--only mutants -j 4``. The seed-2 figures before
come from a draw with the unchanged bench, and the default ones from r05.

.. table:: Mutants caught, before and after

   =======================  ==========  ==========
   Draw                     Before      After
   =======================  ==========  ==========
   Default, all modules     28 of 30    28 of 30
   Default, control logic   17 of 20    17 of 20
   Seed 2, all modules      25 of 30    25 of 30
   Seed 2, control logic    16 of 20    17 of 20
   =======================  ==========  ==========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 295 s           (default draw)
   FAIL  mutants      1 of 2 items passed, 359 s           (--seed 2)
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
         equivalent, 1 set aside)

Other checks
------------

The cases sit in the existing register run, because the bench already has
the twelve runs that sign-off allows. ``signoff run --only bench`` passes 16
of 16 items, and ``--only design`` finds no place where the bench reaches
inside the design. The register run now ends at 45 us instead of 27 us,
under its watchdog of 100,000 cycles.

Coverage passes with 97.95% of lines and 97.03% of branches, as in r05.
Gate simulation (``--only gatesim``) passes on the synthesized and the final
netlist from all four starts, with the same hit counts as on the RTL, so the
timed accesses hold on the netlists too.

Open
----

* The seed-2 draw stays one mutant short over all modules. Its survivors 1,
  6 and 11 are equivalent as above, and 2 and 12 change only timing that the
  specification leaves free, so no test can answer them.
* The offset of the sample point rests on the RTL's pipeline, since no port
  shows the cycle of the copy. The access and counter timing are checked by
  reads, and a write is taken to be performed in the cycle in which a read
  raised at the same time would be.
* The four survivors are equivalent by reasoning over the RTL, not by a
  proof.
* Only ``CM_MIN`` and ``CM_MAX`` are written against the sample point, and
  only ``DROPPED_WORDS`` against an increment. The other counters share its
  logic, and the other shadowed registers their copy.
* The placement of accesses was run at a clk_core period of 0.888 ns only,
  the period that every run applies.

.. ============================================================================
.. r05_mutants.rst : mutant draw of the bench and its survivors
.. ============================================================================

r05: Mutants
============

``signoff run signoff/hdlc_mapper.toml --only mutants`` drew 30 mutants over
all modules and 20 more in control logic from the RTL of commit 666c05a. The
bench caught enough to pass at the first draw, and six survived.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 224 s
   note: survivor 23 (all): rtl/head_scheduler.sv:342: expanded_length[2] stuck at 0
         in 'expanded_length > SEGMENT_LIMIT'

Each survivor was rebuilt from the mutant's files and run through all twelve
bench runs, with every answer on the east port compared against the design
without the mutant.

.. table:: Survivors of the default draw

   =====  ========================================  ===========================================
   No.    Mutant                                    Outcome
   =====  ========================================  ===========================================
   23     Split compare, bit 2 of the bound         Killed by last words whose bound is 33 to
                                                    41 octets, in ``+test=escapes``
   8      Byte 2 counted as data on an unsplit      No output changes. The FCS overwrites the
          word                                      byte on every last word where it matters
   17     Register-file write enable stuck on       No output changes. It rewrites the last word
                                                    into the next entry, which holds data only
                                                    at a fill of 255 or 256, and the credit
                                                    reserve keeps the fill at 248 or below
   92     Register-file read enable stuck on        No output changes. Only reads that are
                                                    captured are used
   105    Bit 25 of ``FRAME_ERRORS``                Needs 2^25 frame errors
   109    Head pair select at an empty landing      Moves idle flags between frames only, which
                                                    the specification leaves free
   =====  ========================================  ===========================================

After the new stimulus the draw gives 28 of 30 mutants caught, and 17 of 20 in
control logic. Coverage is 97.9% of lines and 97.0% of branches.

A second draw (``--seed 2``) was run as a review. New stimulus killed two of
its survivors (Cm above 2048 with P = 3000, and ``ERRORED_PACKETS`` past
2^16), and it then caught 25 of 30, one short of the bar, and 16 of 20 in
control logic. Of its other survivors, three need a full elastic store, one
needs a register write within three cycles of the sample point, two only
split words that need no split, and four (1, 6, 11, 98) changed no answer in
any run and were not analysed further. They stay open as weaknesses of the
bench.

.. ============================================================================
.. r14_credit.rst : bench case for the inserter's credit, final sign-off
.. ============================================================================

r14: Credit of a Control Frame
==============================

Run r13 left one bench fault of the final revision uncaught: the inserter's
credit at 26 free words instead of 32 (``CREDIT`` in the inserter, a change
to the final's RTL patch made for the trial only). This run adds a bench case
that catches it, and signs the final revision off again with it. The RTL and
the flow are those of r13; a dry run of the final's flow after the new bench
patch listed no stage to redo.

The rule
--------

A requested control frame starts in the first cycle in which no client
packet is open, the issue stage is not empty behind a split word, no write to
the inserter's registers is performed, and the elastic store has at least 32
free words in the count that the ingress credit uses (hdlc_mapper Transmit
Mapper: Interface, section 9.4). The count is ``es_free_words``, 256 less the
fill that ``STATUS`` reads once nothing is in flight.

Overrun cases tried first
-------------------------

The first cases tried to make the store overrun with a credit of 26. A round
stored the tail of an open client packet, L words of escape octets only,
behind 25 free words with Cm at 0, so that the client credit held it,
requested a frame of 64 escape octets, and then let Cm at 1 drain one word a
frame. At 26 free words the tail left in L consecutive cycles and, with the
credit at 26, the frame started in the cycle after the tail's last word. A
trace of the issue stage and the store's writes (a bound probe, kept out of
the bench) showed the first write of an issued word 7 cycles after its issue,
so a frame start sees the count without the words of the 8 cycles before it.
With the low watermark at 511, so that every closing flag completes its word,
the store's fill, read through ``STATUS``, peaked at:

.. table:: Highest fill after the frame, tail of L escaped words

   =====  =============  =============
   L      Credit 26      Credit 32
   =====  =============  =============
   6      252            244
   7      254            245
   8      256            247
   9      249            249
   10     251            251
   11     250            250
   =====  =============  =============

With L = 8 the credit of 26 fills the store to exactly its 256 words: 8
escaped words make 16 words, their FCS and flag one more, and the frame 9.
No residue ahead of the tail (0 to 15 octets were tried) adds a word, and the
receiver found every octet in these rounds.

The trial case of r13 (README) does overrun the store. Its kept patch had
lost the write of ``ES_LOW_WATERMARK``; with it restored (Cm 4 of P 120,
escape-only client packets of 120 to 400 octets queued ahead, escape-only
frames of 64 octets at an interval of 500, 40 frames), seeds 1 to 8 gave:

.. code-block:: text

   credit 26  seeds 1, 2, 3, 4, 6 BENCH FAIL, e.g. seed 1 at cycle 5638:
              packet 5: stuffed octet after 49 packet octets received 0x17, sent 0x7d
              seeds 5, 7, 8 BENCH PASS
   credit 32  seeds 1 to 8 BENCH PASS

The probe's trace of seed 1 shows the cause: a client burst of 9 escaped
words, all issued while the count read 26, with the frame started in the
next cycle. Their 18 words, the FCS and flag word and the frame's 9 words,
27 in all, went into 26 free words. The count wrapped to 511, and the client
credit then let the next packet's words through onto unread words. In the
deterministic rounds above, a frame behind a tail of 9 words did not start,
because the count had taken the tail's first write by the time it decided;
the trial met a cycle in which 9 words were still uncounted. Because the overrun needs a burst, a packet end and a request to meet in one
cycle, the case below judges the start rule itself, which holds in every
cycle.

The case
--------

``+test=control_credit`` (run with ``+test=jc``) holds Cm at 0, so that the
count is exact and static, and sets ``ES_LOW_WATERMARK`` to 511. A client
packet of W plain words, with its opening flag, FCS and closing flag, fills
W + 1 words. Two rounds:

* W = 224: 31 free words. A frame is requested (``REQUESTED`` reads 1) and
  for 1,000 cycles ``CONTROL_FRAMES`` must not grow.
* W = 223: 32 free words. The frame must start: ``CONTROL_FRAMES`` grows
  within 1,000 cycles. At ``CONTROL_INTERVAL`` 0 a second frame follows the
  first before the count holds the first one's words, which section 9.4
  allows, so the case asks for growth, not for one frame.

Cm at 120 then drains the store, and the frames and the packet are checked
by the receiver as in every run.

The case was built with the final's patched RTL at the inserter's credit of
26, 32 and 33 (Verilator, -O0, the bench's files), and run as
``+test=jc,control_credit``:

.. code-block:: text

   credit 26  BENCH FAIL cycle 3889: CONTROL_FRAMES grows by 3 with 31 free words
   credit 32  31 free words: CONTROL_FRAMES grows by 0
              32 free words: CONTROL_FRAMES grows by 2
              BENCH PASS
   credit 33  BENCH FAIL cycle 6772: no control frame starts with 32 free words

A first version found the start at 32 by polling ``STATUS`` while Cm 1
drained the store; it caught 26 but passed 33, since the fill of 223 at which
that start came lasted less than one poll. It was replaced before the
sign-off run below (commit cab2caa).

Second draw of mutants on the final
-----------------------------------

``signoff run signoff/hdlc_mapper_final.toml --only mutants --seed 2 -j 4``
was run on the final's sources with the new bench (commit 8490ded):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1323 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
         equivalent, 1 set aside)

The control-logic draw passes, 19 of 20 (two more proved equivalent). The
draw over all modules is one mutant short, as the base's seed-2 draw is (run
r08). Its survivors were read from ``mutants.csv`` and the RTL; each is of a
kind that r05 or r08 traced on the base. The reasons below are argued from
the RTL, not proved, and no test was added for them.

.. table:: Survivors of the final's seed-2 draw

   =======  ========================================  ================================================
   No.      Mutant                                    Reason, as argued
   =======  ========================================  ================================================
   1        Reset value of the mapper's sample-point  As survivor 1 of r08: the first cycle after
            flag set to 1                             reset copies values that the reset has just set
   2        Escape count of a last word raised by 1   As survivors 2 and 12 of r08: a last word at the
            in the head's split decision              split bound is split with no need, and the bubble
                                                      moves later words by a cycle, which the
                                                      specification leaves free
   7        Expanded length 4 lost from the low       As survivor 6 of r08: every segment holds at
            select of the stuffer                     least 6 bytes
   13       Byte select of a first-half segment       As survivor 11 of r08: the byte is beyond the
            changed in bit 4                          segment's length, and is written over or
                                                      replaced by a flag
   14       Escape count of an ingress word raised    As survivors 2 and 12 of r08: split words that
                                                      need no split
   97       Register-file write enable stuck on       As survivor 17 of r05: the rewrite lands on the
            (control draw)                            entry past the last word. With the inserter the
                                                      highest fill seen is 251 (section above, credit
                                                      32), still under 255
   100      Accumulator takes the expanded ends-flag  As survivor 98 of r08
            also in idle cycles (control draw)
   =======  ========================================  ================================================

Sign-off of both revisions
--------------------------

The build folder of r13 was lost with its machine, so ``make signoff`` built
both revisions again from an empty build folder, in the working copy at
commit 8490ded (13:10 to 15:37, 2 h 27 min on 15 cores; the base's stages
took 52 min and the final's 80 min). The commits made while it ran change
only run records and notes. The seed-2 draw above, the base's release run
and the views of both revisions ran beside it.

.. code-block:: text

   SIGNOFF PASS hdlc_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hdlc_mapper_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   IDENTITY PASS   (outline 2, pins 390, macros 9, obstructions 6, grid VDD 24903, grid VSS 25535)

   final  bench 16 of 16 (run test=jc,control_credit: BENCH PASS)
          lines 98.144 % (899 of 916), branches 97.444 % (305 of 313)
          mutants 28 of 30 and 19 of 20 (default draw)

Every figure that ``--record`` wrote to ``runs/signoff.csv`` equals that of
r13 for both revisions (the file is unchanged), so the rebuilt databases give
the signed-off figures: setup +9.768 ps and +8.792 ps, hold +3.188 ps and
+1.648 ps, cell area 4,581.6 and 5,053.5 um2, wire length 217,706 and
251,210 um. The own checks passed on both revisions with the figures of r13:

.. table:: Own checks of r14

   ==================  =========================================  =========================================
   Check               Base                                       Final
   ==================  =========================================  =========================================
   Clock tree          PASS, insertion 267.1 ps, skew 37.1 ps     PASS, insertion 275.0 ps, skew 38.6 ps
   Vt mix              PASS, 5.8% SLVT                            PASS, 8.1% SLVT
   Scan flush          PASS, 8 chains                             PASS, 8 chains
   Four-state run      PASS                                       PASS
   Floorplan, final    PASS, 45.58%                               PASS, 47.99%
   Identity            PASS, both databases                       -
   ==================  =========================================  =========================================

``make views`` built the views of both revisions, and the abstract check
passed on each. The mean register arrivals from the clock pin are those of
r12 and r13: base ``clk_core`` SS 221.2 ps, FF 148.4 ps; final SS 227.3 ps,
FF 152.1 ps. The three SPEF files of a revision are identical, since the kit
has one set of RC rules for every corner.

``signoff run --release`` was run on each revision on the same databases,
in the working copy at commit 77c94fe, whose design, bench and flow files
equal those of 8490ded:

.. code-block:: text

   SIGNOFF PASS hdlc_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hdlc_mapper_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks after the run
------------------------

The scan-flush check and the four-state run now take their benches' port
declarations from the netlist (``Netlist.port_declarations`` in
``scripts/netlist.py``) instead of a list written twice. Both were run again
on both routed revisions and pass with the figures above (2,396 scan bits
and 373 samples checked on the final). With ``scan_en`` held low the flush
check fails (``SCAN FLUSH FAIL: the shifted pattern did not arrive``).

Open
----

* The seed-2 mutant draw stays at 25 of 30 on both revisions (runs r08 and
  r14); its survivors are argued, not proved, to change no port or only
  timing that the specification leaves free.
* The credit case judges the start rule with nothing draining. The overrun
  that a credit of 26 causes was reproduced only by the trial case, outside
  the bench.

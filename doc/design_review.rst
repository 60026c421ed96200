.. ============================================================================
.. design_review.rst : review findings of the plan and their cover
.. ============================================================================

=============================================
hdlc_mapper Transmit Mapper: Design Review
=============================================

1. Findings
===========

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was shown with a failing
case, and the plan was changed as given. The last column names the bench run
(by its plusargs) or the run record under runs/ that covers the finding. The
control-frame part of R9 belongs to the final revision and is not built yet.

.. table:: Findings of the first review

   ====  ========  ===========================================  ===========================================  ==============================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ==============================
   R1    High      A source pause of 20 cycles inside a         Idle fill moved to the mapper, which sends   ``+test=gaps``
                   packet emptied both stores, and idle flag    flag words only after a flag. A packet
                   words were inserted inside the open frame    starts when its last word or a threshold
                                                                of words is stored. An underrun inside a
                                                                frame sends an abort and is counted
   R2    High      Flag words inserted after the scrambler      Scrambler placed after the elastic-store     ``+test=underrun``
                   were descrambled into other bytes and        read, on data positions only, inside the
                   corrupted the next 43 bits                   six-cycle mapper pipeline
   R3    High      Back-to-back 1-byte packets gave 6 stuffed   A partial word that ends in a closing flag   ``+test=minimum``
                   bytes a cycle against 11.5 drained, so the   is completed with flags while the elastic
                   store ran empty inside frames                store is below its low watermark
   R4    High      A full last word needed a spill cycle for    Segments of up to 21 bytes carry the FCS     ``+test=workload``
                   its FCS and flag, 0.8 words a cycle, and     and flag in the same cycle. The throughput
                   the measurement window could not see it      figure counts 8,000 cycles
   R5    High      The closing flag was counted as data and     A flag mask travels with each segment, and   every run, stuffer unit bench
                   escaped, so no flag reached the line         flags are neither escaped nor counted
   R6    Medium    Below 16 escape slots a word of 12 escapes   Output of 16 + E bytes, accumulator of       ``+test=escapes``, r01
                   still reached the stuffer whole              31 + E, split at the head scheduler
   R7    High      A core reset mid-packet let the rest of the  In-packet state at the ingress port drops    ``+test=errors``, ``+test=core_reset``
                   packet leave as a new frame with a good      words outside a packet and closes an open
                   FCS, and two starts joined two packets       packet as errored on a new start
   R8    High      A core reset between the two edges that      Four-phase handshake, execution only out     ``+test=core_reset``, ``+test=cfg_reset``
                   carry the acknowledge gave zeroed read data  of reset, read-data register without reset,
                   and left later accesses one behind           no read side effects, counters cleared by
                                                                a write
   R9    Medium    P written during a frame left the position   Shadowed registers applied at a frame        ``+test=registers``
                   counter past its wrap. A control frame was   start, frame starts after other than P
                   sent torn during its load                    requests counted and realigned. The
                                                                control frame is double-buffered
   R10   High      Three 42 um macros in one column did not     Two facing columns of two data macros and a  r03, floorplan check
                   fit the 124 um core height                   third column for the sideband macro
   R11   Medium    Macro inputs were 16 to 46 ps short of hold  Macro inputs launched from falling-edge      r04
                   at FF, and macro clock pins on their own     flops. The 13 macro clock pins are balanced
                   tree added skew                              sinks of the register tree
   ====  ========  ===========================================  ===========================================  ==============================

2. Second Review
================

A second reading of the plan gave the cases below. Each case that concerns
the RTL has a directed run in the top-level bench, which passes on the design
as built. The LEF abstract of S4 is written at hand-off, and its rule stands in
the plan (section 7).

.. table:: Findings of the second review

   ====  ========  ===========================================  ===========================================  ==============================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ==============================
   S1    High      Cm(k+1) was computed from the fill at the    The fill is sampled at position P - 16 of    ``+test=jc``
                   start of frame k, after the framer needed    frame k - 1, and ``odu_jc`` changes only in
                   JC1, so JC1 and JC2 could belong to          the cycle after a frame start
                   different Cm values and fail CRC-8
   S2    High      Lone words of a slowly arriving packet took  A mid-packet word waits in the pair buffer   ``+test=slow``
                   one entry each and halved the read rate, so  for its partner. Only a last word is
                   a stored packet was aborted                  written alone
   S3    High      A packet longer than the store with a high   A packet at the head also starts when the    ``+test=slow``
                   start threshold filled the store before the  ingress store has no free entry
                   threshold and hung the port
   S4    Medium    The LEF abstract obstructed the reserved M7  The abstract leaves the reserved bands open  not built yet
                   bands, so the chip's buses could not use     and obstructs the M7 area between them
                   the tracks kept for them
   S5    Medium    An underrun after a 0x7D sent 0x7D 0x7E,     After a 0x7D the mapper sends 16 flags, and  ``+test=underrun``
                   which a receiver read as data and a good     the first completes the abort. Counted as
                   closing flag                                 an underrun
   ====  ========  ===========================================  ===========================================  ==============================

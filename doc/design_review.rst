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
control-frame part of R9 belongs to the final revision (section 3), where F4
replaces its double buffer with a single buffer.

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
as built. The LEF abstract of S4 is written by ``make views`` for each
revision and checked there (runs r09 and r13); its rule stands in the plan
(section 7).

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
   S4    Medium    The LEF abstract obstructed the reserved M7  The abstract leaves the reserved bands open  ``make views``, abstract check, r09
                   bands, so the chip's buses could not use     and obstructs the M7 area between them
                   the tracks kept for them
   S5    Medium    An underrun after a 0x7D sent 0x7D 0x7E,     After a 0x7D the mapper sends 16 flags, and  ``+test=underrun``
                   which a receiver read as data and a good     the first completes the abort. Counted as
                   closing flag                                 an underrun
   ====  ========  ===========================================  ===========================================  ==============================

3. Review of the Final Revision
===============================

The control-frame inserter of the final revision, as the interface and the
plan gave it in their sections 9, was reviewed in the same way, by working
concrete cases through it. F1 to F9 are faults shown with a failing case, and
A1 to A7 are rules that were missing or open to two readings. The interface
and the plan were changed as given. The bench runs in the last column are
runs of the final revision's testbench, named by their plusargs; all twelve
pass in the final's sign-off runs r13 and r14 (r14 with the credit case of
F6). "Model" marks the reference model's tests of the inserter, which run and
pass, except the known-limit case under F3, which stays in as a listed miss.

.. table:: Findings of the review of the final revision

   ====  ========  ===========================================  ===========================================  ========================================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ========================================
   F1    High      The size estimate set the final revision at  Budget restated against the routed base.     Routed utilisation of the final
                   46.7% against the base as placed (44.65%).   ``CONTROL_DATA_n`` made write-only, which    revision: 47.995% in run r13
                   The base of run r06 stands at 46.93% after   drops the 16:1 read select of 32 bits. The   (floorplan check)
                   tree and repair, which leaves 208 um2, and   base flow is to recover area, with figures
                   the inserter as planned (about 450 um2       from the next base run
                   routed) lands near 49.2%
   F2    High      A core reset alone, with a write of          Sticky ``CORE_RESET`` bit in                 ``+test=core_reset,control_core_reset``,
                   ``CONTROL_CONFIG`` setting ``ENABLE`` in     ``CONTROL_STATUS``, set by a core reset and  ``+test=cfg_reset,control_cfg_reset``,
                   flight, had the write performed after the    cleared by writing 1. While it is set no     each with an access in the first
                   reset, and the block sent a frame of zeros   write sets ``ENABLE``. A load clears it      cycle after the reset; model
                   that no load had made at every interval      first
   F3    High      With ``CM_MIN`` = ``CM_MAX`` = P and no      Every word but the last issued whole, and    ``+test=escapes,control_lengths``,
                   client traffic, a 64-byte frame issued as    the last split by the client rule of the     model (the known-limit case is a
                   eight halves gave the stuffer 8 bytes a      base, r + c + 9 > 32 with c its escape       listed miss)
                   cycle against 16 drained, and every frame    bytes, counted as the word is issued. A
                   underran (the model finds 3 underruns a      frame takes W cycles, or W + 1 when its
                   frame)                                       last word is split. Credit, occupancy and
                                                                issue cycles derived again. Required case
                                                                of L = 64 added. A split last word with
                                                                fewer than 8 escapes ahead of its second
                                                                half is a known limit (interface, section
                                                                9.9)
   F4    Medium    The interface gave one buffer, where the     Departure recorded in the plan (section      ``+test=errors,control_writes``
                   fix of R9 asks for a double buffer swapped   9.2). A second 512-flop buffer does not fit
                   in by a commit write, and no reason was      under 48%. A data write clears ``ENABLE``,
                   stated                                       and the write that sets ``ENABLE`` is the
                                                                commit
   F5    Medium    The request, start and hold rules were       Port effects added: a window for             ``+test=minimum,control_interval``,
                   given only in ``clk_core`` cycles behind     ``REQUESTED`` after the enabling write's     ``+test=registers,control_registers``,
                   the FCS unit and the register port, where a  ``cfg_ack``, and the growth of               front-end unit testbench, model
                   top-level testbench cannot see them          ``CONTROL_FRAMES`` over a measured time.
                                                                Cycle rules checked by assertions in a unit
                                                                testbench
   F6    Low       The credit for a control frame was derived   Derived per issue slot of at most 32 bytes:  ``+test=jc,control_credit``: a frame
                   in words (2 x 14 + 4), which hid the bytes   15 slots give 30 words, and the completed    held at 31 free words and started at
                   that one issue slot can carry                residue one more, against 32                 32 (run r14);
                                                                                                             ``+test=escapes,control_lengths``
   F7    Low       The rates gave only the issue-stage cost of  Both costs given (N issue cycles, L + 5 to   ``+test=workload`` (inserter off),
                   a control frame, and the throughput figure   2L + 9 payload bytes). Workload run with     ``+test=slow,control_throughput``
                   did not say whether the inserter was on      ``ENABLE`` clear and at the reset interval,  (on, at an interval of 6,000 cycles)
                                                                expected at 1,000 in both and at least
                                                                998.25 with a frame
   F8    Low       A client packet started on                   Stated as a known limit that awaits the      Limit stated;
                   ``START_THRESHOLD`` and starved by its       customer's keepalive decision. Behaviour     ``+test=registers,control_registers``
                   source holds a requested control frame       unchanged                                    shows the held frame
                   without bound, so the interval is no rate
   F9    Low       A ``LENGTH`` field of 0 gave a 1-byte        L is 2 to 64. A field of 0 is taken as 1     ``+test=escapes,control_lengths``, model
                   frame, 5 octets with its FCS, below the 6    and reads back as written
                   octets of the shortest frame with the
                   32-bit FCS
   A1    Low       Whether a control frame can start in the     A packet is open up to and including that    Front-end unit testbench, model
                   cycle in which an open client packet issues  cycle, and a requested control frame has
                   its last word was not stated                 priority in the next
   A2    Low       The cycle of the write that sets ``ENABLE``  No request in that cycle, so a client        ``+test=minimum,control_interval``,
                   at ``CONTROL_INTERVAL`` 0 was not defined    packet can start in it. The request follows  model
                                                                in the next
   A3    Low       "Exactly ``CONTROL_INTERVAL`` cycles"        Given as bounds, I to I + 1 cycles, with at  ``+test=errors,control_writes``,
                   between frames fails when a write meets a    most one cycle lost to a write               model
                   start
   A4    Low       A counter read in the cycle of its           Either value, in section 7 for every         ``+test=escapes,control_lengths``
                   increment had no stated outcome              counter                                      (growth of ``CONTROL_FRAMES`` read
                                                                                                             within one)
   A5    Low       A ``LENGTH`` write while a frame is          A frame takes the buffer and ``LENGTH`` of   ``+test=errors,control_writes``, model
                   requested could apply to that frame or the   its start cycle, so the waiting frame takes
                   next                                         the new value
   A6    Low       The registers that an access across a core   The access is performed after the reset on   ``+test=core_reset,control_core_reset``,
                   reset finds were not stated for the          the reset registers, and ``CORE_RESET``      ``+test=cfg_reset,control_cfg_reset``,
                   inserter                                     refuses an ``ENABLE`` in it. Stated in       model
                                                                sections 7 and 9.6
   A7    Low       The interface counted two changed base       Section 9.10 of the interface lists every    ``+test=registers`` and
                   registers and listed three, and left out     base statement that the final revision       ``+test=workload`` on the final
                   the change to the rates of section 8         changes                                      revision
   ====  ========  ===========================================  ===========================================  ========================================

One finding stays open. F1 is closed: the estimate put the final revision at
49.1%, and after the base flow's area recovery the final's routed database
stands at 47.995% (run r13), under the 48% limit. Under F3 the client split
rule removes the underrun of every frame without escape bytes, the required
case of L = 64 among them, because such a frame's last word is never split. A
frame of two words or more whose last word is split still underruns once when
its words before the last and the first 8 bytes of its last word hold fewer
than 8 escape bytes, because that first half then completes no elastic-store
word. The interface lists this case as a known limit (section 9.9), and the
model's test of it at L = 64 stays in as a listed miss.

4. Review of Release 1.1
========================

The start rule of release 1.1 (interface, section 10) was reviewed before the
ECO against the requirements, the plan and the change, by working concrete
cases cycle by cycle through the RTL and the start-rule unit testbench
(``make -f tests/unit/start_rule.mk start_rule-unit``, whose cases are named
below). Each finding was shown with a failing case, and the change was fixed
as given.

.. table:: Findings of the review of release 1.1

   ====  ========  ===========================================  ===========================================  ========================================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ========================================
   E1    Medium    With ``ES_LOW_WATERMARK`` at 2, a frame of   A partial word that ends in a closing flag   Unit case ``watermark_two``: fails
                   65 bytes on an empty store: the hold keeps   is completed below a fill of 4 whatever the  without the floor of 4, passes on 1.1
                   the fill at 2 through the frame, so its end  watermark, so a value of 0 to 3 acts as 4
                   is not completed with flags and the store    (interface, section 10.2)
                   drains under the last word. 7 of 13 frames
                   lost, against none in release 1.0
   E2    Medium    At a watermark of 1 a frame's end waits in   Removed by the fix of E1                     Unit cases ``watermark_end`` and
                   the stuffer and aborts, and at 0 the frame                                                ``watermark_low``
                   after a held one-word frame starts inside a
                   word and is not held
   E3    Medium    Section 7 says a word written while a data   The effects table of release 1.1 changes     Unit case ``hold`` (words written into
                   position finds the store empty is sent at    that outcome: the word is sent at the next   an empty store and held at the next
                   the next data position; the rule holds it    data position unless the rule holds it       position)
   E4    Low       The release condition "or finds that it      Reworded: only a second word releases a      Unit cases ``hold`` and ``traffic``
                   ends in a flag" can never occur, since a     held word, and a word that ends in a flag
                   stored word is never rewritten and a held    is never held
                   word does not end in a flag
   E5    Low       At 12 escape slots a word before the last    The derivation is stated for the 16 slots    Unit case ``escape_slots`` at 12 slots,
                   with 13 escapes is split, and its first      that both revisions are built with, and a    a listed miss of that build: it fails
                   half can complete no word, so the one        build with fewer slots is named as           on releases 1.0 and 1.1
                   exception of the depth derivation fails      outside it
   ====  ========  ===========================================  ===========================================  ========================================

The cases that hold are covered by the same unit testbench: a lone first word
held and released with no underrun (``hold``, ``traffic``), the frames of the
known limit at the default watermark (``hold``), frames of one word, frames
back to back with the previous frame's last word alone or with it in the
store (``traffic``, 242 such starts), two words written in one cycle, a
starved packet (``starved``), a core reset in each of 10 cycles around a held
start (``reset``), and a fill of 1 at the sample point (``sample``). A reset
of ``clk_cfg`` alone reaches neither the elastic store nor the mapper, which
was read from the RTL and is covered by the top-level ``+test=cfg_reset`` on
release 1.1. The throughput row and the final revision's control frames are
covered by the top-level testbench on release 1.1 (run r15).


5. Review of the 1.2 GHz Speed Grade
====================================

Section 11 of the plan, which gives the speed grade's paths, levers and
budgets, was reviewed against the requirements, the grade's limits and
sections 4.4, 5, 7 and 9.5 of the plan, with concrete cases timed on release
1.1's routed database and release 1.0's database after the tree at 833.33 ps
and read from the kit's Liberty. The grade had not been routed when the
review was made. Each finding was answered in the plan or the flow as given.

.. table:: Findings of the review of the speed grade

   ====  ========  ===========================================  ===========================================  ========================================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ========================================
   G1    High      The Vt-swap stage swaps flops on paths       Plan section 11.5 judges hold at FF after    Run r17: the Vt stage swapped 117
                   short of setup and no hold repair follows.   the Vt stage; the grade's stage is judged    cells, FF hold stayed at +3.1 ps
                   A flop swapped to SLVT loses 4 to 6 ps of    by its swaps and FF hold
                   FF hold (``write_data_q[4]``: +3.19 to
                   -2.56 ps)
   G2    Medium    ``write_pointer`` and the synchronous reset  Lever table: buffering, 250 ps or more;      Run r17: 8 and 11 buffers in series,
                   fail through serial chains of repair         the chains are measured on the grade         paths at +269.0 and +67.0 ps
                   buffers (14 in 430 ps, 18 in 701 ps), not
                   through logic, so SLVT and sizing on the
                   logic were the wrong lever
   G3    Medium    The database after the tree is release       Named as release 1.0; the fill loop is       Run r16; the grade's own database
                   1.0, and on release 1.1 the fill loop        listed with +35.5 ps                         after the tree (run r17)
                   passes by +35.5 ps, not 85 ps or more
   G4    Low       Useful skew was excluded for a wrong reason  Restated as the hold cost at FF and the      Plan section 11.3
                   (``es_word1`` launches with 493 ps or more   builder's lack of offsets; late clocks on
                   to spare)                                    ``es_word1`` and the reset kept as fallback
   G5    Medium    The derated tree costs the                   The derate cost is stated; the tree is held  Run r17: insertion 257.4 ps, skew
                   ``write_pointer`` loop 13.9 ps at 0.6 ps of  near the base's latency                      39.4 ps
                   nominal skew, and ``odu_slot_req`` 43.8 ps
   G6    Medium    ``odu_slot_req`` passes five cells to        Listed with a sizing lever and a 30 ps aim   Run r17: +32.3 ps after routing
                   ``cm_current`` and keeps +21 ps after the
                   tree, against "none needed"
   G7    Medium    Spacing does not lower current density, and  Reason is coupling alone; the rule is        Run r17 with and without the rule;
                   the rule cannot hold against the chip's      judged against the same build without it     ``make check_clock_rule``
                   buses at the M7 band edges
   G8    Low       The utilisation target (47.5%) did not       Derived by stage, target 47%                 Run r17: 45.66%
                   cover the estimate of 1 to 2 points
   G9    Low       Scan flops are kept out of sizing, so an     Lever: load splitting and the Vt swap        Plan section 11.3
                   SDFHx1 launching into 17 fF (142.5 ps)
                   cannot be upsized
   G10   Low       An RTL change would conflict with the        An RTL change is a patch in eco/ on a copy,  Not needed (run r17)
                   frozen release 1.1 RTL                       with a review, only where a path requires
                                                                it
   G11   Low       The 368 reset endpoints are those whose      Stated as such, with the 753 in its cone     Plan section 11.2
                   worst path starts at the reset; its cone
                   holds 753
   G12   Low       The block's share of the IR limit was not    Stated (about 0.7% left to the chip)         Plan section 11.5
                   stated
   ====  ========  ===========================================  ===========================================  ========================================

What was found correct: the port arithmetic (406.3 and 486.3 ps inside the
block), the port-skew rule at 833.33 ps (41.7 ps, against 13.3 ps measured
on release 1.1), the tables of section 11.2, the SLVT headroom and speed
(15 to 18% at SS), the starting utilisation, the power and IR scaling with
the scaled macro powers, the locked limits, the SDC's period variable and
the rule's syntax. Not reviewed: crosstalk and electromigration, timing at
TT and FF and in shift mode at 833.33 ps, and the bench at the new period.

6. Review of Release 1.3
========================

Section 11 of the architecture was reviewed before any work on release 1.3,
and five findings were accepted and answered there. Section 12 of the plan,
which derives the spare cells and the metal change from the design as built,
was then reviewed once more before the spare level was built, against the
requirements, the architecture, the sign-off command's help and the
project's flow, scripts and configurations, with placement experiments on
release 1.0's databases. Each finding below gives the run that covers it.

.. table:: Findings on the architecture's release 1.3

   ====  ========  ===========================================  ===========================================  ========================================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ========================================
   S1    High      A spare flop fails the full-scan rule, the   No spare flop; a later register is a scan    Sign-off and own checks of the spare
                   scan flush or the clock checks               flop in the base layers                      level (floorplan, scan flush)
   S2    High      A density sized for 50 gates gives about 28  120 two-input functions within 20 um of the  ``check_spares``, and the dry run of the
                   functions near the register block, and the   register block; the cheapest form of the     change on the spare level
                   change needs about 100                       change, mapped as a dry run
   S3    Medium    The release 1.1 benches expect ``ID``        Bench patch expects 0x484D0101 in both       The metal level's ``bench`` and
                   0x484D0001, so the metal level fails         testbenches; the ``ID`` case stays in the    ``gatesim``
                   ``bench`` and ``gatesim``                    ``registers`` run
   S4    Medium    The stop is not inductive without the        The proof carries ``low_full`` equal to the  ``make check_counter_stop`` and
                   ``low_full`` invariant, and the unit         low half all ones. The preload moved from    ``make check_metal_unit`` of the metal
                   testbench counts for neither coverage nor    the ``registers`` run to the unit testbench  level, each with a run on release 1.1
                   mutants                                      (see below)                                  that must fail
   S5    Low       Chaining the new levels after release 1.1's  The spare level starts when release 1.1 of   The record of the clean ``make
                   sign-off takes the rebuild over five hours   the base is routed, in a chain of its own    signoff`` of release 1.3
   ====  ========  ===========================================  ===========================================  ========================================

The fix of S4 asked for counters preloaded near all ones in the top-level
bench's ``registers`` run, on the RTL and the netlists. Sign-off fails a
bench that reaches inside the design (``bench/inside`` in its ``design``
check, seen once with a preload of ``dut.u_registers``), so the top-level
bench cannot do it, and no run of the top-level bench reaches a counter at
all ones. The stop is tested in the unit testbench and proved on the RTL, and
on the netlists it rests on the equivalence checks. A mutant of the stop
drawn by sign-off would survive the top-level bench.

.. table:: Findings on plan section 12

   ====  ========  ===========================================  ===========================================  ========================================
   ID    Severity  Failing case                                 Fix                                          Covered by
   ====  ========  ===========================================  ===========================================  ========================================
   R1    High      The spare stage kept one row segment for     Cells are recorded in every segment they     The spare stage's placement check and
                   each y, but macros split the rows into       overlap, and gaps are clipped to each        sign-off's ``placement``
                   1,622 segments on 424 y values, so 35 of 76  segment
                   clusters overlapped cells on release 1.0
   R2    High      Names such as ``spare_000_nand30`` were      Names carry a separator, as in               ``check_spares`` and the dry run
                   parsed as kind ``nand``, so every gate       ``spare_000_nand3_0``
                   spare was an unknown kind and the density
                   read 0
   R3    High      The metal stage disconnected pins of         The chosen spare is released from            The metal stage and sign-off's
                   ``dont_touch`` spares (ODB-0370), and it     ``dont_touch``, rewired and marked again;    ``routing`` and ``lvs``
                   edited before incremental global routing     routing starts before the first edit
                   started, so new nets got no guides
   R4    High      The self-check took address 0xFF for a read  The check takes every inverted address       The dry run's self-check
                   of ``ID``                                    output high
   R5    Medium    The density bar and the dry run did not      A spare farther than 20 um from both its     The dry run's record
                   show that 26 NOR3 lie near the counters,     wanted place and every cell it joins stops
                   and the dry run reported no timing           the stage; the dry run reports slack on
                                                                placement estimates
   R6    Medium    The spare stage had no slack gate, and the   The spare stage fails on negative setup or   Sign-off ``slack`` of both levels and
                   router may rip up neighbours                 hold at SS or FF; ``nets_rerouted`` of       ``frozen``'s figures in the record
                                                                ``[frozen]`` is recorded
   R7    Medium    The unit testbench and the proof of the      Both run as own checks of the metal level,   ``make signoff`` of release 1.3
                   stop ran in no make target of the release    with their failing runs on release 1.1
   R8    Low       ``scripts/spares.py`` left the taps out of   Taps are counted; V0 is a base layer         ``check_spares`` and
                   utilisation, and ``scripts/mask_layers.py``                                               ``check_mask_layers``
                   took V0 for a metal layer
   ====  ========  ===========================================  ===========================================  ========================================

What was found correct: the gate logic of the change (the NOR of inverted
outputs, the NAND3 pair, the active-low gated event, the priority of write
and reset, and bit 8 joined on a read of address 0), the event loads on
release 1.0 (each feeds only its own counter, besides a scan input that is
left alone), the ``placement`` and ``base_layers`` keys with the fill taken
out and put back on the spare level, the structure check (constant outputs
are judged at ports only, so the spares need no ``[[allow]]`` entry), and the
``ID`` bench patch. The time of the rebuild can only be judged from its run.

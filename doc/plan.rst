.. ============================================================================
.. plan.rst : specification, floorplan and clocking of hdlc_mapper
.. ============================================================================

=====================================
hdlc_mapper Transmit Mapper: Plan
=====================================

1. Design
=========

``hdlc_mapper`` is the octet-synchronous HDLC-over-ODU4 transmit mapper of one
100G client port. It takes packets on a 128-bit stream at its west edge, frames
them in HDLC with an FCS-32, escapes flag and control-escape octets, and maps
the stuffed stream into the OPU4 payload under GMP for the ODU framer at its
east edge, scrambled with x^43 + 1. The chip carries twelve slices. The block
is built flat in ASAP7 as one hardened level at 1.125 GHz.

Two revisions share one floorplan. The base revision is closed first. The final
revision adds a control-frame inserter and is placed and routed again inside
the base's outline, pins, macros and power grid.

The ports, protocols and registers are given in the interface document
(hdlc_mapper Transmit Mapper: Interface). This plan gives the structure behind
them and the derivation of its sizes and margins.

2. Units and Pipeline
=====================

2.1 Data path
-------------

The data path runs west to east on ``clk_core``. The table gives each unit, its
pipeline stages and its instance.

.. table:: Units

   ======================  ======  ======================  ==============================================
   Unit                    Stages  Instance                Contents
   ======================  ======  ======================  ==============================================
   Ingress port            1       ``u_front``             Port flops, in-packet state, escape count
   Pair buffer             1       ``u_front``             Two words and their sideband per entry
   Ingress store           2       ``u_front``             Four 256x64 and one 256x32 single-port macros
   Head scheduler          1       ``u_front``             Start rules, prefetch, credit, escape split
   FCS unit                3       ``u_front``             CRC-32 over 16 bytes, byte-granular end
   Segmenter               1       ``u_front``             Segments of up to 21 bytes with a flag mask
   Stuffer, escape         2       ``u_stuffer``           Escape flags, prefix counts, expansion network
   Stuffer, accumulator    1       ``u_stuffer``           31 + E byte positions, one-cycle fill loop
   Elastic store write     1       ``u_elastic_store``     Bank steering by the write pointer
   Elastic store           1       ``u_elastic_store``     Four 128x64 two-port macros, even and odd banks
   Mapper                  6       ``u_mapper``            Request to answer, scrambler, underrun fill
   Rate controller         -       ``u_rate_controller``   Sample point, Cm, JC bytes
   Register block          -       ``u_registers``         Registers, shadows, counters, core handshake
   Register port           -       ``u_config_port``       ``clk_cfg`` port flops and handshake
   ======================  ======  ======================  ==============================================

2.2 Segments and escapes
------------------------

A segment is what the FCS unit hands to the stuffer in one cycle. It holds a
data word and, on the last word of a packet, the four FCS bytes and the closing
flag, so that a full last word needs no spill cycle. A segment is therefore at
most 21 bytes. Its flag mask marks the closing flag, which is never escaped.

The escape network has 16 + E output bytes, with E = ``ESCAPE_SLOTS``. A word of
n bytes and c escapes expands to at most n + c bytes, and a last word to at
most n + c + 9, counting the four FCS bytes as escaped. A word whose bound
exceeds 16 + E is sent as two segments in consecutive cycles, bytes 0 to 7 and
then the rest. The second half is at most 8 + 8 + 9 = 25 bytes, so the split
serves every E from 9 to 16, and the build accepts 12 to 16.

2.3 Accumulator loop
--------------------

The accumulator holds at most 15 bytes between cycles, so its fill is a 4-bit
register. Adding a segment of up to 16 + E bytes gives at most 31 + E bytes, 47
at E = 16, of which the first one or two words are written to the elastic
store. Position p of the combined bytes takes residue byte p when p is below
the fill, and expanded byte p minus fill otherwise, so each position has at
most 16 sources. The only one-cycle loop is the fill plus the length, because
escape detection and counting are done in the two stages before.

2.4 Ingress credit
------------------

The head scheduler issues a word only while the elastic store has room for
every word that can still be in flight between the head and the elastic-store
write. A decision uses the free count of the cycle before, and 11 issued words
are not yet in it: 5 cycles from the decision to the segment register, 3 in
the stuffer, one for the free count and one for the credit register, and the
word issued now. Each issued word yields at most two elastic-store words, and
4 more cover the accumulator's residue and flag completion, so the reserve is
2 x 11 + 4 = 26 words.

2.5 Prefetch
------------

The ingress store reads one pair every two cycles, and a read lands three
cycles after it is asked. The head keeps a ring of three pairs. While a packet
is sent, at most one buffered pair holds a single word of it (the pair that it
shares with the end of the packet before), so three pairs cover the wait for
the next read slot and a stored packet leaves in consecutive cycles.

3. Memories
===========

Each memory is reached through a wrapper that holds the macro and the
falling-edge flops on its inputs. The macro models are written for this block,
because the register-file model in the kit has other ports than its abstract.

.. table:: Memories

   ================  ======================  =====  ============  ==========================================
   Store             Macro                   Count  Size (um)     Organisation
   ================  ======================  =====  ============  ==========================================
   Ingress data      ``fakeram_256x64``      4      16.72 x 42.0  One 256-bit word pair per entry
   Ingress sideband  ``fakeram7_256x32``     1      8.36 x 42.0   Start, end, empty, error, escapes, valid
   Elastic store     ``fakeregfile_128x64``  4      8.36 x 33.6   Even and odd banks of 128 bits
   ================  ======================  =====  ============  ==========================================

The nine macros cover 4,284 um2. The ingress store writes on even cycles and
reads on odd cycles, which gives one word pair in and one out every two cycles.
The elastic store takes up to two words a cycle, one into each bank.

A macro's inputs need about 55 ps of hold with derate. They are launched on the
falling edge, which gives half a cycle (444 ps) of hold margin and leaves about
300 ps of that half cycle for the wire once the flop and the macro's setup are
paid. Read data goes straight into a rising-edge flop, with about 240 ps of the
cycle taken by the macro.

4. Clocks, Resets and Modes
===========================

4.1 Clocks
----------

The block has two unrelated clocks, given in the table.

.. table:: Clocks

   ============  ==========  ==========  ==================================================
   Clock         Period      Frequency   Use
   ============  ==========  ==========  ==================================================
   ``clk_core``  888.88 ps   1.125 GHz   Data path, memories, registers
   ``clk_cfg``   5 ns        200 MHz     Register port flops and handshake
   ============  ==========  ==========  ==================================================

The only crossings are the register handshake, the core-running status that
gates ``cfg_ack``, and the two resets. Request, acknowledge and status each pass
a two-flop synchronizer. Address, write data and read data are held while those
levels are up and are qualified by them.

4.2 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
through a reset synchronizer in their own domain. Functional flops take the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only the two reset synchronizers use asynchronous flops,
and they stay out of the scan chains.

4.3 Modes
---------

The block is timed in two modes. In ``func`` both clocks run at their rates
with ``scan_en`` low. In ``shift`` both clocks run at 100 MHz with ``scan_en``
high. Every other flop is scanned, on eight chains: chains 0 to 6 on
``clk_core`` and chain 7 on ``clk_cfg``. No chain ends on the first stage of a
synchronizer. Clock gates are ICG cells behind a wrapper, with their test
enable on ``scan_en``.

4.4 Clock tree
--------------

The ``clk_core`` tree is built from the north-centre clock pin with LVT
buffers, on M5 wire parasitics. The 13 macro clock pins (two on each register
file) are sinks of the register tree, balanced with the flops. The budget is an
insertion delay of at most 300 ps and a skew of at most 40 ps at the slow
corner, macro clock pins included.

5. Timing Budgets
=================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the macros, which have only a typical view. Setup
uncertainty is 27 ps and hold uncertainty 8 ps in every mode. No multicycle
path is used in ``clk_core``.

The port budgets below count from the mean clock arrival, and each interface
is captured or launched by a flop at its edge.

.. table:: Port budgets

   ============  ============  ===========  ============  ==========================
   Interface     Clock         Input delay  Output delay  Left for the block's path
   ============  ============  ===========  ============  ==========================
   ``in_``       ``clk_core``  400 ps       400 ps        462 ps
   ``odu_``      ``clk_core``  320 ps       320 ps        542 ps
   ``cfg_``      ``clk_cfg``   2.5 ns       2.5 ns        2.47 ns
   all, shift    10 ns         2.0 ns       2.0 ns        7.97 ns
   ============  ============  ===========  ============  ==========================

The figure left for the block is the period less the port delay and the setup
uncertainty. It carries the port's buffer, the wire to the port flop and the
flop's setup or clock-to-output time.

The block is one hardened level with no partition inside it, so its own
timing is already flat, and no separate flat timing across levels applies.

6. Floorplan
============

6.1 Outline
-----------

The outline is a rectangle of 1.5:1, wide along the data flow. It is fixed at
RTL freeze from the base netlist placed at 44% utilisation (cells, taps and
macros over the core), and the final revision must fit the same outline at 48%
or below. The 48% limit is measured on the final revision's routed database,
with the cells of the clock tree and of repair counted (section 9.5).

6.2 Zones
---------

The zones run from west to east in the order of the data flow.

.. table:: Zones

   ============  =============================================================
   Zone          Contents
   ============  =============================================================
   West          Ingress port flops, pair buffer, two facing columns of two
                 ``fakeram_256x64`` with one shared pin channel, and the
                 ``fakeram7_256x32`` as a third column facing east
   Centre west   Head scheduler, FCS unit, segmenter, stuffer
   Centre east   Elastic store in two facing columns, with the write steering
                 and the read capture in their shared channel
   East          Mapper output pipeline, rate controller, east port flops
   North strip   Register port flops, synchronizers, register block
   ============  =============================================================

Every macro pin faces the logic that drives and reads it. Macros have 2 um
halos. Pins are on M4 at the west and east edges and on M5 at the north edge,
in the bit order of the logic they feed.

Taps keep every point of each row segment within 25 um of a tap in its own
row, so both wells of every cell lie within the kit's 30 um. The rows carry no
end caps, which the kit's tap does not need. The outline was sized with end
caps on every row segment (112 um2 of taps); the tap pattern of both
revisions has 2,134 taps (62 um2).

6.3 Derived sizes
-----------------

The frozen base netlist (29,380 cells at synthesis) places to about 4,200
um2 of cells at their scan-twin size and 112 um2 of taps, beside 4,284 um2 of
macros. At 44% this needs a core of 19,584 um2, which at 1.5:1 gives the
outline below. It was fixed at RTL freeze (section 8.3).

.. table:: Outline of both revisions

   ==========  ==============================================
   Item        Value
   ==========  ==============================================
   Die         175.392 x 118.800 um
   Core        171.072 x 114.480 um at (2.16, 2.16)
   Base        43.88% at global placement, 44.65% placed
   ==========  ==============================================

The zone widths follow from the macros, their halos and channels, and the
cells of each zone. The west zone holds a 6.48 um port strip, the two data
columns of 16.72 um with a 10.8 um shared channel, and the 8.36 um sideband
column. The centre-east zone holds the two 8.36 um register-file columns and
a 12.96 um channel for the write steering and read capture.

.. table:: Zone widths in core coordinates

   ============  ==================  =====
   Zone          Span (um)           Share
   ============  ==================  =====
   West          0 to 69.55          41%
   Centre west   69.55 to 119.39     29%
   Centre east   119.39 to 157.24    22%
   East          157.24 to 171.07    8%
   ============  ==================  =====

The west zone is wider than the first plan's 35% because the two 84 um
columns of data macros and the sideband column take 54 um with their halos
and channel. The east zone is held at its 14 um minimum, since the mapper's
output pipeline needs little area.

.. table:: Macro placement (lower-left corner, core coordinates)

   ========================================  ======  ==================  =========
   Instance                                  Orient  Position (um)       Pins face
   ========================================  ======  ==================  =========
   ``u_front.u_ingress_store.g_data[0]``     MY      8.640, 0.000        east
   ``u_front.u_ingress_store.g_data[1]``     R180    8.640, 44.040       east
   ``u_front.u_ingress_store.g_data[2]``     R0      40.176, 0.000       west
   ``u_front.u_ingress_store.g_data[3]``     MX      40.176, 44.040      west
   ``u_front.u_ingress_store.u_side_ram``    MY      59.184, 22.032      east
   ``u_elastic_store.g_bank[0].g_half[0]``   MY      121.392, 22.704     east
   ``u_elastic_store.g_bank[0].g_half[1]``   R180    121.392, 58.344     east
   ``u_elastic_store.g_bank[1].g_half[0]``   R0      146.880, 22.704     west
   ``u_elastic_store.g_bank[1].g_half[1]``   MX      146.880, 58.344     west
   ========================================  ======  ==================  =========

The upper macro of each column is flipped, so that the address pins of the
two macros of a column meet in the middle of the shared channel.

7. Routing and Power
====================

Signals route on M1 to M7. One third of the M7 tracks over the block is kept
for the chip's line-side buses, as routing obstructions in evenly spaced
vertical bands. In the block's LEF abstract the reserved bands are left open on
M7 and the M7 area between them is obstructed, so that the chip router uses
only the reserved tracks.

The M7 reservation is built as six evenly spaced bands of 153 tracks, 918 of
the 2,741 M7 tracks over the block (33.5%).

Power uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, three M7 strap
pairs spread over each gap between the reserved bands, and M8 and M9 straps
1.6 um wide at a 10.8 um pitch. The block's supply pins are its M9 straps.
Each macro's M4 supply pins are strapped on M5. For static IR each
``fakeram_256x64`` is taken at 3 mW, each ``fakeregfile_128x64`` at 4 mW and
the ``fakeram7_256x32`` at 2 mW, and the limit is 3% of the supply per rail.

The chip feeds the block from its grid above M9, which crosses the block's M9
straps every 21.6 um (two M8 pitches) and lands on each crossing. The static
drop is taken with those landings as the only sources, 96 points per rail, so
it covers the block from its M9 straps down to the cell rails. The chip's own
drop down to the landings adds to it and is budgeted at the chip level.

The first full pass had one M7 pair a gap and dropped 3.5% when fed over the
whole of its M9 straps. Its current file showed the M7 straps carrying up to
3.4 mA each from M8 down to M6 beside the elastic-store register files. Three
pairs a gap take a quarter of the M7 tracks between the bands.

8. Throughput and Size
======================

8.1 Throughput
--------------

A 64-byte packet is four ingress words. With no escape bytes it becomes 64 +
4 + 1 = 69 stuffed bytes, or 4.31 elastic-store words. With the framer
requesting every cycle and Cm at P, the mapper takes one word a cycle, so at
one ingress word a cycle the elastic store gains 0.078 words a cycle and fills
its 256 words in about 3,300 cycles. The head is then held by credit to 0.93
ingress words a cycle, and the ingress store gains 0.07 words a cycle and fills
its 512 words in about 7,100 more. A block that sustains one ingress word a
cycle therefore accepts 8,000 words in the first 8,000 cycles.

8.2 Size
--------

``ESCAPE_SLOTS`` was set after the first synthesis so that the placed base
design comes nearest to the planned 50,000 instances. The table gives the
synthesized size at both ends of the range that the build serves.

.. table:: Size by escape slots

   =============  ===========  =======  ========================
   ESCAPE_SLOTS   Synthesized  Flops    Placed, with 3,837 taps
   =============  ===========  =======  ========================
   16             29,219       5,500    32,131
   12             28,307       5,467    not placed
   =============  ===========  =======  ========================

``ESCAPE_SLOTS`` is 16, the size nearest to the estimate. The estimate of
50,000 placed instances was about 1.6 times the design, and the planned size
is corrected to about 32,000 placed instances before the clock tree, or
about 34,000 with the tree and hold buffers. The design is neither padded nor
cut to reach the estimate. The final revision is expected to add about 8% of
logic to this base.

8.3 RTL freeze
--------------

The RTL was frozen after the first full pass, with the RTL of commit 7b50880
(declared in the commit that adds this section). The outline was fixed then
from the base netlist placed at 44% and is kept by the final revision, which
must fit it at 48% or below. After freeze an RTL change needs a reason from a
report, a review or a failing test.

9. Final Revision
=================

9.1 Control-frame inserter
--------------------------

The final revision adds the control-frame inserter given in the interface
document (section 9) as ``u_front.u_control_inserter``. It is placed in the
north strip above the head scheduler, beside the register block. Its 64-byte
buffer is one set of 512 flops, written from the register block's execute
stage over the 32-bit write bus. The buffer is write-only, so the register
block's read select gains only the four other registers of the inserter. Its
word enters the head scheduler's issue register as a seventh source of the
data select, so the data path gains no stage and the latency from the issue
stage to the stuffer stays as in the base. ``CONTROL_FRAMES`` is a sixth
counter of the register block, built like the others. A control tag goes with
each word through the three FCS stages and steers the count event of the
frame's last word away from ``PACKETS``.

The table gives the inserter's stages.

.. table:: Stages of the inserter

   ===========  ======================  ==========================================================
   Stage        Unit                    Contents
   ===========  ======================  ==========================================================
   Write        Register block          Decode of 0x20 to 0x3F, execute stage held while a frame
                                        occupies the issue stage, write of a buffer word or register
   Request      Inserter                Interval timer, request flop, occupation flop,
                                        ``CORE_RESET`` flop, cycle count
   Word select  Inserter, head          One of four 128-bit groups, bytes from L upwards zeroed,
                scheduler               start, end and empty from L, split from the escape count
                                        of the selected word, into the issue register
   Count        FCS unit                Control tag through stages 1 to 3, count event
   ===========  ======================  ==========================================================

The word select is an AND-OR of the four groups under one-hot select flops,
with the byte mask of the last word folded into the selects. It adds about
four gate levels and a fanout of 128 ahead of the issue register's data select,
which is estimated to fit the cycle beside the head's own select. No path of
the inserter crosses to ``clk_cfg`` other than through the base's handshake.

The buffer takes its reset through the write path. During reset the write data
is forced to zero and all 16 word enables are set, as the FCS unit's stage 1
register does, so the 512 flops need no reset gate of their own.
A core reset sets ``CORE_RESET`` to 1, with the bits of ``LENGTH`` and
``CONTROL_INTERVAL`` whose reset values are 1.

9.2 Single buffer
-----------------

The fix of R9 in the design review (hdlc_mapper Transmit Mapper: Design
Review, section 1) gives the control frame a double buffer, swapped in by a
commit write between frames. The final revision departs from it and keeps a
single buffer, because a second buffer of 512 flops takes about 200 um2 routed,
which does not fit under the 48% limit beside the first (section 9.5).

A torn frame is prevented by the register rules instead. Every write of a
``CONTROL_DATA`` register clears ``ENABLE``, which withdraws a requested frame
and stops sending, and the write of ``CONTROL_CONFIG`` that sets ``ENABLE`` is
the commit. A write that meets a frame in the issue stage is held until the
frame has left it, so a frame that has started is sent whole with the buffer
of its start cycle. What the single buffer gives up is sending during a load,
which stops from the first data write to the commit.

9.3 Arbitration
---------------

The client hold is the occupation flop, or the request flop while no client
packet is open, so the head scheduler's issue term gains one input from flops.
Every client start term takes the hold, including the one that counts complete
packets down, because a start that is counted but not issued would leave the
packet tracker one packet behind.

Every control word but the last is issued whole, 16 bytes in one cycle like a
client word. A 16-byte word expands to at most 32 bytes, which the escape
network's 16 + E outputs hold at E = 16, so it never needs the split. The
final revision is therefore built with ``ESCAPE_SLOTS`` at 16 only, although
the base accepts 12 to 16.

The last word is split by the client rule of section 2.2. The head scheduler
bounds a client word as 25 - empty + c when it is the last of its packet and
16 + c otherwise, with c the escape count of its sideband, and splits it when
the bound exceeds ``SEGMENT_LIMIT`` = 16 + E. The inserter uses the same
expression and constant with the empty count of its last word and that word's
escape count, so its last word is split when r + c + 9 > 32. A control word
and a client word of the same bytes are therefore split alike. Because c is at
most r, only a last word of 12 bytes or more is split, which the segmenter's
second half serves, and each half is at most 8 + 8 + 9 = 25 bytes. A frame
occupies the issue stage for N = W + 1 cycles when its last word is split and
N = W otherwise, at most 5.

The inserter counts c as the word is issued, from the output of the word
select. Bytes from L upwards are already zero there and zero is no escape, so
the 16 byte detectors need no mask of their own. The detectors, a 16-input
count and the compare lie after the word select in the issue cycle, and the
result goes to ``issue_split``, the occupation flop and the timer load, as the
head scheduler's compare goes to ``issue_split`` and its bubble flop. This is
the inserter's longest path, about 15 gate levels after the word select, and
is to be checked at the first synthesis. A flag per buffer byte, set as the
data is written, would take the count off that path, but its 64 flops cost
about twice the area.

Without escapes no last word is split, and every word but the last hands the
stuffer at least 16 bytes, as fast as the mapper drains the elastic store when
every position carries data. A split last word still hands the stuffer only
its first 8 bytes and their escapes in the first of its two cycles, which
leaves the known limit given in the interface document (section 9.9).

The empty count must be zero on every word but the last, because the
segmenter reads it for the second half of a split word, and the bytes from L
upwards must be zero, because the FCS unit takes the empty bytes of a last
word as zeros.

The register block holds a write to 0x20 to 0x3F while the occupation flop is
set, and the inserter does not start in a cycle in which such a write is
performed. Both conditions come from flops, and they cannot lock each other
out, because a frame leaves the stage within 5 cycles and a write delays a
start by one cycle.

9.4 Credit for a control frame
------------------------------

The credit is counted in issue slots. Each slot hands the stuffer at most one
segment of at most 16 + E = 32 stuffed bytes, for which the accumulator writes
at most two elastic-store words. The split rule of section 9.3 keeps a whole
last word within the 32 bytes, so this holds for every slot of a control
frame. A client word is issued against a free count that misses 11 slots
(section 2.4). A control frame decides once, at its start, and then takes its
N slots without a new decision. Against the count that its start used, the 10
earlier slots and its own 5 at most are outstanding, so

   15 slots x 32 bytes = 480 bytes = 30 words

can be written before the count sees them. The frame's residue of at most 15
bytes, completed with flags after its last slot, adds one word, which makes 31.
The inserter has its own credit flop, ``es_free_words`` of 32 or more,
registered like the base's, which leaves one word of margin. Because a started
frame never pauses, it occupies the issue stage for at most 5 cycles, and a
held register write waits at most 4.

9.5 Area budget and size estimate
---------------------------------

The final revision must land at 48% or below in the fixed outline, measured on
its routed database as cells, taps and macros over the core. The budget is
taken against the base after its clock tree and repair, not against its
placement, because the final revision gains a tree and repair of its own. The
table gives the budget from the base of run r06.

.. table:: Area budget of the final revision

   ======================================  ===========  =========
   Item                                    Area (um2)   Share
   ======================================  ===========  =========
   Core                                    19,584       100%
   Limit of the final revision             9,400        48.00%
   Base cells, routed (run r06)            4,796        24.49%
   Taps                                    112          0.57%
   Macros                                  4,284        21.88%
   Base in all, routed (run r06)           9,192        46.93%
   Left for the inserter                   208          1.07%
   ======================================  ===========  =========

The base placed at 44.65%, and the tree and repair added 2.28%, so the 3.35%
that placement alone seemed to leave is in fact 1.07%. The base flow was then
changed to recover area; the outcome is given below (run r12).

The table estimates the inserter's cells from its parts, with the buffers and
inverters taken at the base's share of 22%. The estimate was made before the
final revision was built; its routed figures follow below.

.. table:: Cells added by the inserter (estimate)

   ==================================================  =====  ===========
   Part                                                Flops  Other cells
   ==================================================  =====  ===========
   Buffer, word enables, clock gates                   512    56
   Register read select, 4 registers                   -      80
   Word select and last-word mask                      -      450
   Seventh source of the issue-register data select    -      150
   Escape detectors, count and split of the last word  -      110
   Timer, ``CONTROL_INTERVAL``, ``CONTROL_CONFIG``     71     120
   ``CONTROL_FRAMES``                                  33     60
   Request, occupation, credit, hold, control tag,     13     85
   ``CORE_RESET``
   Buffers and inverters                               -      490
   Total                                               629    1,601
   ==================================================  =====  ===========

The 2,230 cells are 7.6% of the 29,380 of the frozen base netlist (run r06).
The base's cells average 0.29 um2 a flop and 0.097 um2 for the rest at
synthesis, and scan adds about 0.05 um2 a flop (section 6.3), so the inserter
adds about 629 x 0.34 + 1,601 x 0.097 = 369 um2 at synthesis. The split rule
of the last word accounts for 140 cells and 14 um2 of it. The base grew by
14% from synthesis (about 4,200 um2 at scan-twin size) to its routed cells
(4,796 um2 in run r06), and at the same growth the inserter takes about 421
um2, or 2.15% of the core. The final revision is thus estimated at 49.1%,
about 210 um2 above the limit. The write-only buffer already saves about 380
cells (37 um2 at synthesis) of the 16:1 select of 32 bits that a readable
buffer needs. The final revision would fit only if the base flow recovered
about 210 um2, or the inserter were made smaller still.

The base flow was changed to recover that area: taps without end caps (50
um2), no BUFx24 in repair, a 5 ps hold margin with the kit's delay cells,
no dummy loads in the tree, and cells sized down after the tree and in the
ECO where their paths allow. The table gives the outcome of run r12. The
inserter took 456 um2 over the base after the tree, more than estimated,
because its 16 clock gates add branches to the tree and its flops need hold
cells of their own.

.. table:: Routed area of both revisions (run r12)

   ======================================  ===========  =========
   Item                                    Area (um2)   Share
   ======================================  ===========  =========
   Limit of the final revision             9,400        48.00%
   Base, routed                            8,928        45.58%
   Final, routed                           9,397        47.98%
   Room left under the limit               3            0.02%
   ======================================  ===========  =========

10. Release 1.1
===============

10.1 Start rule
---------------

Release 1.1 adds the start rule and the floor of 4 on the low watermark, as
the interface document gives them (section 10), to ``u_elastic_store`` of both
revisions. The rule needs four registers and their gates:

* ``newest_ends`` and ``second_ends`` tell whether the newest and the next
  newest word counted in the fill end in 0x7E. They take byte 15 of the words
  written, compared with 0x7E, with the edge that adds the words to the fill.
* ``newest_flag`` tells whether the newest word holds 0x7E in any byte. It
  takes all 16 bytes of the words written, compared with 0x7E, with the same
  edge. A word alone in the fill is the newest.
* ``after_flag`` tells whether the last word taken ended in 0x7E. A take from
  a fill of 1 copies ``newest_ends``, a take from 2 copies ``second_ends``, and
  any other take clears it. A take from 3 or more leaves 2 or more words, so
  the store never comes down to one word without a take from 1 or 2 first.
* The hold is ``after_flag`` with a fill of 1 and ``newest_flag`` clear, and it
  is joined to the empty flag that the mapper and the read pointer see.

The hold adds one gate to the path from the fill registers through the empty
flag and the take to the fill update, which closes in one cycle. The floor of
the watermark is a second term of the registered low flag.

10.2 ECO
--------

The frozen RTL and the release 1.0 databases stay as they are. Release 1.1 of
each revision is an ECO on its release 1.0 routed database
(``flow/eco_fix.py``), made as a netlist edit on OpenDB:

#. The empty flag of release 1.0 is found as the first net whose function of
   the nine fill registers alone is fill = 0 (or its inverse), and its loads
   move to a new net that joins the hold.
#. The four registers and their logic are added from the kit's cells, with
   the register names of the RTL, and checked against the rule's equations on
   4,000 random states before anything is placed.
#. The new registers join the scan chain after ``es_fill[0]``, on its clock
   leaf and scan enable.
#. Each new cell is placed at the centre of its drivers and loads and
   legalised with every cell of release 1.0 locked, so no existing cell moves.
#. Only the nets whose pins changed are routed again, with incremental global
   routing and the detailed router, and the database is extracted.

A stage after it (``flow/eco_fix_repair.tcl``) mends setup by Vt swaps, and
hold and slew with local buffers, routing only the nets that it touches, when
the extracted timing needs it. Sign-off's equivalence check pairs the ECO
netlist with the changed RTL, synthesised by the flow's own stage.

10.3 Area
---------

The rule adds 12.8 um2 to the base and 13.0 um2 to the final (four scan
flops and 139 to 142 gates, most of them the byte comparators of
``newest_flag``; run r21). The final revision's release 1.0 database stands 1.04 um2 under its
48% limit, because the slew stage sizes repair buffers down only until the
limit is met with 1 um2 to spare. The ECO therefore finds the room at that
cause. Buffers that repair sized for slew, with 50 ps of setup slack and an
output slew under 90 ps, go down one size, and so do hold delay cells with 12
ps of hold slack beyond the margin, most slack first. It stops when the final
revision leaves 6 um2 (0.03% of the core) for the next change, which the
inserter's keepalive scheme is expected to need.

11. Release 1.2: 1.2 GHz Speed Grade
====================================

11.1 Grade
----------

The speed grade ``hdlc_mapper_1200`` is release 1.1 of the base with
``clk_core`` at 1.2 GHz (833.33 ps). It keeps the base's outline, pins, macros,
M7 bands and grid, so that the chip can place either grade in the same slot,
and every other target of the specification. Its RTL and bench are release
1.1's. The period of ``clk_core`` is one variable of the functional SDC, and the
grade's SDC sets it to 833.33 ps before it reads the functional SDC. ABC takes
its delay target from the same line.

The port budgets stay the same absolute times, so the block keeps less of the
cycle for its own part of each port path.

.. table:: Port paths inside the block

   ============  ===========  ==============  ==============  =======================
   Interface     Budget       At 888.88 ps    At 833.33 ps    Worst slack, r16 (a)
   ============  ===========  ==============  ==============  =======================
   ``in_`` in    400 ps       462 ps          406 ps          +136.7 ps
   ``in_`` out   400 ps       462 ps          406 ps          +208.1 ps
   ``odu_`` in   320 ps       542 ps          486 ps          +41.2 ps
   ``odu_`` out  320 ps       542 ps          486 ps          +210.5 ps
   ============  ===========  ==============  ==============  =======================

(a) The routed release 1.1 base with its sign-off extraction, timed at 833.33
ps.

11.2 Paths at 833.33 ps
-----------------------

Run r16 timed two databases of the base at 833.33 ps with nothing else
changed (``scripts/period_paths.tcl``): the routed database of release 1.1
with its sign-off extraction, and the database of release 1.0 after the tree
with placement parasitics. Release 1.1 is an ECO on the routed database, so
it has no database after the tree of its own. At 888.88 ps the script gives +9.42 and +10.76 ps, the figures of
sign-off and of the flow. A full-cycle path loses 55.55 ps and a half-cycle
path (a falling-edge flop into a macro) 27.78 ps. Hold does not change.

.. table:: Failing setup endpoints at 833.33 ps by path group (run r16)

   ======================  =====================  =====================
   Group                   Routed                 After the tree
   ======================  =====================  =====================
   Register to register    189, -46.1, -3,473 ps  329, -44.8, -7,882 ps
   Macro setup             4, -3.7, -8 ps         14, -15.6, -143 ps
   Macro access            0, +365.3 ps           0, +366.7 ps
   Input to register       0, +41.2 ps            0, +21.1 ps
   Register to output      0, +208.1 ps           0, +169.1 ps
   Clock gate enable       0, +15.3 ps            0, +39.9 ps
   All                     193, -46.1, -3,481 ps  343, -44.8, -8,024 ps
   ======================  =====================  =====================

Each cell gives the failing endpoints, the worst slack and the total negative
slack. The next table splits them by unit and names the paths behind them.

.. table:: Failing endpoints by unit (run r16, release 1.0 after the tree)

   ============================  ======  =========  ==========  ==============================================
   Unit                          Count   Worst      Total       Worst paths
   ============================  ======  =========  ==========  ==============================================
   ``u_stuffer.u_accumulator``   136     -42.7 ps   -3,437 ps   ``fill_select`` to ``es_word0/1``, 9 cells
   ``u_elastic_store``           53      -38.5 ps   -1,254 ps   ``write_pointer`` to itself and to bank data
   ``u_front.u_head_scheduler``  21      -44.8 ps   -759 ps     ``threshold_met`` to ``front_side``, 10 cells
   ``u_front.u_pair_buffer``     34      -38.7 ps   -688 ps     ``writing`` to ``slot0_data``
   ``u_registers``               35      -30.6 ps   -480 ps     address to the counters, reset to settings
   ``u_mapper``                  17      -43.0 ps   -454 ps     reset to ``count_underrun``, ``empty_5`` out
   ``u_front.u_fcs_unit``        12      -41.7 ps   -433 ps     reset to ``stage1_crc``
   ``u_front.u_ingress_store``   20      -44.0 ps   -280 ps     ``writing`` to ``entries``, 12 cells
   ``u_front.u_segmenter``       11      -42.9 ps   -222 ps     ``second_half`` to ``seg_data``
   ``u_stuffer.u_escape``        4       -8.2 ps    -17 ps      ``group_base_1`` to ``expanded_low_reach``
   ============================  ======  =========  ==========  ==============================================

The one-cycle loops of the data path fare as follows at 833.33 ps.

* The accumulator's fill loop (``fill_select`` through the remainder select
  back to itself) passes. What fails is the position mux that the fill selects,
  from ``fill_select`` to the output words, which is a forward path.
* The elastic store's ``write_pointer`` is the only register among the failing
  endpoints that closes a loop on itself (bit 0 to bits 4 to 7, 19 to 23
  cells, -38.5 ps). The same bit drives the bank write data (-38.0 ps). Its
  path is mostly a chain of 14 repair buffers in series (430 ps), with 247 ps
  of logic, because bit 0 reaches 521 pins.
* The head scheduler's side select (``threshold_met`` to ``front_side``) and
  the ingress store's ``entries`` are forward paths of 10 and 12 cells.
* The mapper's counters and ``scrambler_state``, the CRC's first stage and
  the settings registers fail on the synchronous reset from
  ``u_core_reset_sync``. It is the worst start of 368 endpoints (53 failing)
  and reaches 753 in all. Its worst path is 18 repair buffers in series (701
  ps) and one gate. The mapper's ``odu_data`` fails on the empty flag copy
  ``empty_5``.
* The elastic store's fill closes a loop through the start rule's hold. On
  the routed release 1.1 it passes with +35.5 ps, through five of the rule's
  gates (+101.2 ps on release 1.0). The read pointer and the read path into
  the mapper pass with 85 ps or more, so the 6-cycle mapped latency needs no
  added stage.
* Macro access passes with 365 ps. Macro setup fails on half-cycle paths from
  falling-edge flops, by 15.6 ps at most.
* The worst ``odu_`` input, ``odu_slot_req``, is not captured at the edge. It
  passes five cells, an INVx1 of 15 loads among them, to
  ``u_rate_controller.cm_current``, and keeps +21.1 ps after the tree.

11.3 Levers
-----------

The release 1.1 databases were repaired for 888.88 ps, and their cells were
sized down to the slack that period left (section 9.5). The gap is therefore
mostly what repair at the new period recovers. Each group takes the levers
in the order of the table, and an RTL change only where these cannot reach.

.. table:: Levers by path group

   ==============================  ==========================================  ==================
   Group                           Lever                                       Expected gain
   ==============================  ==========================================  ==================
   Position mux, side select,      SLVT on the path and sizing, in synthesis   50 ps or more
   entries, pair and segment data  at 833.33 ps and in every repair
   ``write_pointer`` loop and      buffering: the serial chains of repair      250 ps or more
   synchronous reset               buffers replaced by a shallow tree, with
                                   the loop's own loads near the driver
   Launching flops (SDFHx1 into    load splitting and the Vt swap, since       25 to 30 ps
   17 to 18 fF)                    scan flops are kept out of sizing
   Macro setup (half cycle)        sizing, placement of the falling-edge       15 ps
                                   flops at the macro pins
   ``odu_slot_req``                sizing of its INVx1 and BUFx2, to keep      10 ps
                                   30 ps after the tree
   ==============================  ==========================================  ==================

SLVT cells are about 15% faster than LVT at SS for the same footprint (a
NAND2xp5 drives its typical load in 14.7 ps against 17.3 ps), so a path of
600 ps of logic gains up to 90 ps on SLVT alone. The failing cones hold a few
thousand distinct cells, and 32% of the cells is about 9,500, so the Vt
allowance is not the limit. Sizing and buffers add
area, which the utilisation target below bounds.

Useful skew is not used. It gains nothing on ``write_pointer``, which closes
a loop on itself. Elsewhere the far side of most failing groups has setup to
spare (``es_word1`` launches with 493 ps or more), but a later capture clock
costs hold at FF on the same registers (the bank write data have 256 inputs
under 45 ps of FF hold), and the tree builder has no offset of its own. No
intended offset is listed, and the skew budget below holds the whole tree.
A late clock on ``es_word1`` and on the reset register, which have the most
hold to spare, is the fallback before any RTL change.

11.4 Clock Tree
---------------

The tree is rebuilt at the new period with the base's builder settings. Its
budgets stay those of section 4.4.

* Insertion delay of at most 300 ps. The chip balances its own tree against
  the block's latency, so a grade that fits the same slot keeps the same
  latency allowance.
* Skew of at most 40 ps at the slow corner, macro clock pins included. The
  skew is paid on hold at FF, which does not scale with the period, and on
  setup, which the timing of every path already carries. The port rule of
  sign-off allows registers on port paths 5% of the period (41.7 ps) or 30
  ps from the mean, and 40 ps is within it.

The 5% derates on the unshared part of each clock path cost more than the
nominal skew, and that cost grows with the insertion delay. The
``write_pointer`` loop has 0.6 ps of nominal skew, but its bits sit on five
leaf buffers that part at 160 ps, and it loses 13.9 ps to the tree. A port
path gets no reconvergence credit, so ``odu_slot_req`` loses 43.8 ps of its
486 ps to the derated tree. The grade's tree is therefore held near the
base's latency (267 ps), and 300 ps stays the chip's allowance.

Every trunk and branch net, that is every clock net but the leaf nets to the
registers, clock gates and macros, is routed at twice the minimum spacing on
the clock layers, against coupling from the data buses. Spacing does not
lower the current density, which no check of the flow measures. The rule is
set after the tree is built (``CLOCK_NDR_SPACING``) on M4 to M7, and the
routed tree uses no M7, so it binds on M4 to M6. The reserved M7 bands do
not forbid it. Each rule wire blocks a track on either side, about 1% of the
M4 to M6 tracks over the core. Its cost is judged in insertion delay, skew,
congestion and DRC against the same build without the rule.

The builder balances on placement estimates, and after routing the tree
can miss the skew budget with whole gated branches early while every clock
cell is SLVT. A stage of the grade alone (``flow/grade_skew.tcl``), after
the hold stage, reads the routed database with the extraction of its last
route and, while the skew exceeds 38 ps, returns one clock cell on the
earliest sink's path to its LVT twin: the cell nearest the root whose sinks
all lie at least 12 ps before the latest sink. A swap stays only if the
latest sink is not later, the early tail shrinks, and setup and hold at
both corners keep 1 ps. The twins share their layout but the implant, so no
cell moves, no wire changes and the extraction stays valid. Re-hanging
branches on other tree nets was tried and dropped: the tree's levels are 10
to 25 ps apart and moved branches load shared nets.

11.5 Area, Hold and Power
-------------------------

The grade is counted as the final revision is, cells, taps and macros over the
core, and its limit is 48%. The base's release 1.1 stands at 45.61% (8,932
um2). Repair after the tree at the new period adds almost nothing, since it
swaps Vt and sizes the cells that recovery sized down at 888.88 ps (a replay
on release 1.0's tree ends 2 um2 smaller). Growth is expected at global
routing and in the ECO stages, where the base grew by about 15 um2 at
888.88 ps, and in hold cells for the faster SLVT cells. The target is 47%,
which leaves 1 point (196 um2) under the limit for a later change. The own
floorplan check holds the 48% limit; the target is tracked by stage in the
run record.

Hold is repaired at SS and FF with the flow's 5 ps margin. SLVT cells on
short paths are faster at FF, so more hold cells are expected than at 888.88
ps, and hold is judged at FF as well as SS. The last stage swaps Vt on paths
short of setup without a hold repair after it, and a flop swapped to SLVT
loses 4 to 6 ps of FF hold, so hold at FF is judged after that stage. A
stage of the grade alone (``flow/grade_hold.tcl``) follows it and returns each
SLVT cell ahead of a remaining hold miss to its LVT twin unless the worst
setup slack falls, keeping every wire, and fails if hold still misses. The
released base signs off at +3.2 ps of FF hold, under the flow's 5 ps margin,
on a scan path from ``write_data_q[4]`` of an ingress-store wrapper.

The dynamic power scales with the clock, so the workload's 89.4 mW of release
1.1 becomes about 95 mW at 1.2 GHz before the added SLVT leakage. The macro
powers for IR are the specification's full-load figures scaled by 1.2 / 1.125
(3.2, 4.27 and 2.14 mW). The static drop of 2.11% scales with the current,
to about 2.3%, under the 3% limit on each rail. The chip's grid above M9
adds its own drop, so the block leaves it about 0.7% of the limit.

11.6 Outcome
------------

The grade meets 833.33 ps with the flow's own levers and no RTL change
beyond release 1.1's start rule. The gain comes from repair at the new
period: Vt swaps and sizing after the tree and at global routing, and the
Vt stage on the routed database. Repair at the new period also shortens the
chains of finding G2 (14 buffers in series on ``write_pointer`` became 8 in
the first build, and 18 on the reset 11).

.. table:: The released grade against its plan (run r22)

   ========================  ==================  ==================
   Figure                    Plan                Run r22
   ========================  ==================  ==================
   Setup, SS                 >= 0                +5.3 ps
   Hold, SS and FF           >= 0                +1.4 ps (FF)
   ``odu_`` input slack      +30 ps              +41.4 ps
   Utilisation               47%, limit 48%      45.66%
   SLVT                      <= 32%              6.1%
   Insertion, skew           300 ps, 40 ps       271.4 ps, 38.3 ps
   Static IR drop            about 2.3%, 3%      2.29%
   Power on the workload     about 95 mW         95.0 mW
   ========================  ==================  ==================

12. Release 1.3: Spare Cells and a Metal-Only Change
====================================================

12.1 Levels
-----------

Release 1.1 of the base is the shipping base. Release 1.3 gives it spare
cells in its base layers, as the level ``hdlc_mapper_spare``, and then makes
one functional change on that level in wires and vias alone, as the level
``hdlc_mapper_metal``. Both are timed at 888.88 ps with the base's limits and
modes. The spare level is signed off before the change is made, and the
change uses only the spares that it finds there. The final revision and the
speed grade are not rebuilt.

12.2 Cluster
------------

A cluster holds the small gates that late changes need, all LVT and all of
sizes that the flow may use (no ``xp`` or ``x1p`` size). Its inputs are held
by the cluster's own tie cells, each input of a NAND-like gate high and each
input of a NOR-like gate low, so that every output rests at a fixed level and
is left open.

.. table:: Contents of one cluster

   ==========  ===========  =====  ==========================
   Kind        Master       Count  Two-input functions each
   ==========  ===========  =====  ==========================
   nand3       NAND3x1      2      2
   nor3        NOR3x1       2      2
   nand2       NAND2x1      2      1
   nor2        NOR2x1       2      1
   aoi21       AOI21x1      1      2
   oai21       OAI21x1      1      2
   xor2        XOR2x1       1      1
   inv         INVx1        2      0
   buf         BUFx2        1      0 (repeater)
   tie_high    TIEHIx1      1      -
   tie_low     TIELOx1      1      -
   ==========  ===========  =====  ==========================

A cluster is 16 cells, 6.10 um of row and 1.648 um2, and gives 17 two-input
functions. A k-input gate counts as k - 1 functions, and an inverter or a
buffer as none. There is no spare flip-flop. A plain flop fails the full-scan
rule and the scan flush, a scan flop off the chains is an unscanned register,
and a tied clock pin leaves an unclocked one. A later change that needs a
register adds a scan flop in the base layers.

12.3 Density and area
---------------------

A change of about 50 two-input functions in any one unit must find them
within 20 um of that unit's cells, and a change in the register block, whose
counters and decodes change most often, at least 120. A unit's cells are its
registers and clock gates, the only cells whose names keep the hierarchy
after flat synthesis. The density of a unit is the sum of the two-input
functions of free spares whose centre lies within 20 um of the centre of at
least one of its cells. ``scripts/spares.py`` measures it for every unit,
with the area, the utilisation and the halos, and fails on any bar below.

.. table:: Bars of the spare level

   ==================================  ===================
   Item                                Bar
   ==================================  ===================
   Functions near each unit            50 or more
   Functions near the register block   120 or more
   Spare area                          1 point (196 um2)
   Utilisation with the spares         47% or less
   Spares inside a macro halo          none
   Spare flip-flops                    none
   ==================================  ===================

Clusters are sited on a grid of 18 um over the core and on finer grids over
the units that change most: 7 um over the register block, 11 um over the
mapper's control and the rate controller, and 13 um over the elastic store's
control (its fill, pointers and flags). Each finer grid covers the box of the
middle 90% of the unit's cells. A site in a macro or with no free run nearby
is dropped. Release 1.1 stands at 45.61%. The stage placed 103 clusters
(169.7 um2, 0.87 points), and the level stands at 46.47%.

12.4 Insertion
--------------

The spare stage (``flow/spare.py``) works on release 1.1's routed database of
the base and moves or removes no cell of it:

#. The fill is taken out, and the free runs of each row are found from every
   other cell, taps included, with one site kept clear beside each cell of
   release 1.1 for its pin access.
#. Each cluster takes the free run nearest its site that holds it in one row,
   or two or four parts in nearby rows, within 8 um. Cells take the row's
   orientation, so their rails meet the row's.
#. The tie nets are routed with incremental global routing and the detailed
   router. Only new nets have no wires, so no other net is routed again unless
   the router rips up a neighbour to clear a violation.
#. The fill goes back into the remaining gaps, the supplies are connected, and
   the database is extracted for timing.

Sign-off sees the spares as cells with open outputs. The spare level keeps
release 1.1's synthesis as ``files.synth``, since its function is unchanged,
and its ``[frozen]`` table keeps ports, pins, pin order, outline, placement
and clock tree against release 1.1. Spares are marked ``dont_touch`` in the
database, so that no later repair removes or resizes them.

12.5 Metal-only change
----------------------

The change makes each of the five counters stop at all ones and sets bit 8 of
``ID``. It is written in its cheapest correct form. A counter is all ones when
``low_full`` and the 16 bits of the high half are set, and its event is then
cleared, which needs no change to the counter's own logic:

* The 17 register outputs, which give each bit inverted, go into five NOR3
  and one NOR2, whose outputs are high when their bits are all ones. Two NAND3
  join them, an inverter gives the event from its register's output, and an
  OAI21 gives the gated event, active low.
* Every load of the event's register output that feeds only this counter's
  registers takes the gated event instead. A buffer or inverter between them
  is followed, and a gate that also fed other registers would stop the stage.
* The read data bit 8 takes an OR with a read of address 0: three NAND3 and a
  NOR3 decode the address and the read, and an AOI21 and an inverter join it to
  the old next state.

The change is 57 gates (26 NOR3, 13 NAND3, 5 NOR2, 5 OAI21, 1 AOI21 and 7
inverters), or 95 two-input functions, all in the register block. The stage
(``flow/metal.py``) does it in this order:

#. The next state of each of the 166 registers that the change writes is
   computed for 3,000 random states of the registers it reads, half of them
   with counters near all ones, with the event and without it.
#. The gates are wired to new nets, and each is given the place that is the
   centre of its drivers and loads, found by rounds of averaging.
#. Gates on the paths with the least setup slack choose first, and each takes
   the nearest free spare of its kind. A net whose load lies more than 40 um
   from its driver is split by the nearest spare buffer.
#. The next states are computed again and must equal the old ones with the
   event cleared where the counter is all ones, and with bit 8 set on a read
   of address 0. A disagreement stops the stage.
#. The fill is taken out for routing and put back in the same free sites,
   where it must come out equal to the spare level's in master and place.
   Global routing gives new guides to the changed nets: the new nets, the
   nets that gained or lost a load, and the tie nets of the spares used.
   Every signal net but the clocks is then routed again in detail on its
   guides. No cell is added, moved, resized or swapped to another Vt, which
   the ``base_layers`` key of ``[frozen]`` checks against the spare level.

Routing only the changed nets in detail was tried first and left 89
violations in the register block, all at pins of cells that hold both a
changed net and an unchanged one. The router gave the changed nets new
access points that collided with the old wires on the neighbouring pins, and
it does not move a net that has wires, so rounds that ripped up the nets
named in the violations, or every net sharing a cell with a changed net,
left as many or more. With every signal net routed again the access points
are chosen together. The clock nets keep their wires, so the tree's delays
stay as signed off. The change therefore costs every metal and via layer
that holds signal wires, which the record lists.

The same stage runs as a dry run on the spare level before its sign-off, with
no wiring, to show that the spares suffice. The metal level's ``files.synth``
is the flow's synthesis of the changed RTL, so that equivalence pairs the
layout with it. ``scripts/mask_layers.py`` compares the GDS of both levels
layer by layer and lists the masks that the change costs. A base layer that
differs fails it.

12.6 Verification of the change
-------------------------------

The bench of the metal level is release 1.1's bench with the new ``ID`` in
every run that reads it, and the ``ID`` case stays in the ``registers`` run.
The counter stop cannot be preloaded in the top-level bench, because sign-off
fails a bench that reaches inside the design. It is tested in the register
port's unit testbench, which preloads counters near all ones and writes in
the same cycle as an event at all ones, and it is proved on the RTL by
k-induction: no counter leaves all ones except by a write or a reset. The
proof carries the invariant that ``low_full`` is set exactly when the low half
is all ones, without which the property is not inductive. On the netlists the
stop rests on the equivalence checks against the changed RTL.

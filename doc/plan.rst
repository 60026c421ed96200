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
or below.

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

Power uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7 strap pairs
in the gaps between the reserved bands, and M8 and M9 straps 1.6 um wide at a
10.8 um pitch. The block's supply pins are on M9.
Each macro's M4 supply pins are strapped on M5. For static IR each
``fakeram_256x64`` is taken at 3 mW, each ``fakeregfile_128x64`` at 4 mW and
the ``fakeram7_256x32`` at 2 mW, and the limit is 3% of the supply per rail.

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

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
write. Each issued segment yields at most two elastic-store words.

3. Memories
===========

Each memory is reached through a wrapper that holds the macro and the
falling-edge flops on its inputs. The macro models are written for this block,
because the register-file model in the kit has other ports than its abstract.

.. table:: Memories

   ================  ======================  =====  ===========  ==========================================
   Store             Macro                   Count  Size (um)    Organisation
   ================  ======================  =====  ===========  ==========================================
   Ingress data      ``fakeram_256x64``      4      16.72 x 42.0 One 256-bit word pair per entry
   Ingress sideband  ``fakeram7_256x32``     1      8.36 x 42.0  Start, end, empty, error, escapes, valid
   Elastic store     ``fakeregfile_128x64``  4      8.36 x 33.6  Even and odd banks of 128 bits
   ================  ======================  =====  ===========  ==========================================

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

7. Routing and Power
====================

Signals route on M1 to M7. One third of the M7 tracks over the block is kept
for the chip's line-side buses, as routing obstructions in evenly spaced
vertical bands. In the block's LEF abstract the reserved bands are left open on
M7 and the M7 area between them is obstructed, so that the chip router uses
only the reserved tracks.

Power uses M1 and M2 rails, M5 and M6 straps, via stacks through M7 outside
the reserved bands, and M8 and M9 straps. The block's supply pins are on M9.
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

``ESCAPE_SLOTS`` is set after the first synthesis so that the placed base
design comes nearest to 50,000 instances.

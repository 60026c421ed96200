.. ============================================================================
.. interface.rst : ports, protocols and registers of hdlc_mapper
.. ============================================================================

===========================================
hdlc_mapper Transmit Mapper: Interface
===========================================

1. Overview
===========

``hdlc_mapper`` accepts client packets on a 128-bit stream at its west edge,
frames them in HDLC with an FCS-32, escapes flag and control-escape octets,
and maps the stuffed octet stream into the OPU4 payload under GMP for the ODU
framer at its east edge. Configuration and counters are reached through a
four-phase register port on its own clock. This document gives what is seen at
the ports and registers, fully enough to verify the block from it. The final
revision adds a control-frame inserter (section 9), which also changes the few
base statements listed in section 9.10. Everything else applies to both
revisions.

Bits 8i+7 to 8i of every data word are byte i, and byte 0 is the first byte on
the line. Within a byte, bit 7 is sent first.

2. Ports
========

The block has the ports below. Every input is sampled and every output is
launched by a rising edge of the clock named in the table.

.. table:: Ports

   ===================  =====  =====  =========  ==========================================
   Port                 Dir    Width  Clock      Function
   ===================  =====  =====  =========  ==========================================
   ``clk_core``         in     1      -          Core clock, 1.125 GHz
   ``clk_cfg``          in     1      -          Register port clock, 200 MHz, asynchronous
   ``rst_core_n``       in     1      -          Core reset, active low, asynchronous assert
   ``rst_cfg_n``        in     1      -          Register port reset, active low
   ``in_valid``         in     1      clk_core   Word offered
   ``in_ready``         out    1      clk_core   Word accepted if ``in_valid`` is high
   ``in_data``          in     128    clk_core   Packet bytes
   ``in_sop``           in     1      clk_core   First word of a packet
   ``in_eop``           in     1      clk_core   Last word of a packet
   ``in_empty``         in     4      clk_core   Invalid bytes at the top of the last word
   ``in_err``           in     1      clk_core   Packet is errored, read with ``in_eop``
   ``odu_frame_start``  in     1      clk_core   First slot request of an OPU4 frame
   ``odu_slot_req``     in     1      clk_core   Request for one 16-byte payload word
   ``odu_data``         out    128    clk_core   Payload word
   ``odu_data_valid``   out    1      clk_core   Answer to a request, 6 cycles after it
   ``odu_jc``           out    24     clk_core   JC1, JC2 and JC3 of the current frame
   ``cfg_req``          in     1      clk_cfg    Access request, four-phase
   ``cfg_write``        in     1      clk_cfg    Write when high, read when low
   ``cfg_addr``         in     8      clk_cfg    Register word address
   ``cfg_wdata``        in     32     clk_cfg    Write data
   ``cfg_ack``          out    1      clk_cfg    Access done
   ``cfg_rdata``        out    32     clk_cfg    Read data, valid while ``cfg_ack`` is high
   ``scan_en``          in     1      -          Scan shift enable, low in functional mode
   ``scan_in``          in     8      -          Scan chain inputs
   ``scan_out``         out    8      -          Scan chain outputs
   ===================  =====  =====  =========  ==========================================

Chains 0 to 6 are clocked by ``clk_core`` and chain 7 by ``clk_cfg``.
``scan_en`` is held low in functional operation. In the RTL ``scan_out`` is tied
low, and the chains are stitched after placement.

3. Packet Ingress
=================

3.1 Transfer
------------

A word is transferred in every ``clk_core`` cycle in which ``in_valid`` and
``in_ready`` are both high. ``in_ready`` is driven from a flop, so the source
may present a word without waiting for ``in_ready``, and must hold it until it
is transferred. ``in_data``, ``in_sop``, ``in_eop``, ``in_empty`` and ``in_err``
are read only in a transfer cycle.

A packet is one or more words, the first with ``in_sop`` and the last with
``in_eop`` (both on a one-word packet). Every word except the last carries 16
bytes. The last word carries 16 minus ``in_empty`` bytes, in bytes 0 upwards.
``in_err`` on the last word marks the packet as errored. ``in_empty`` and
``in_err`` are ignored on other words.

3.2 Packet delineation
----------------------

The port keeps an in-packet state, cleared by reset, set by a transferred word
with ``in_sop`` and cleared by one with ``in_eop``.

* A word transferred outside a packet without ``in_sop`` is dropped and counted
  in ``DROPPED_WORDS``. This covers a word with ``in_eop`` alone.
* A word with ``in_sop`` transferred inside a packet closes the open packet as
  errored, and starts a new packet. The closed packet ends with its last
  transferred word, and is sent with its FCS inverted and counted in
  ``ERRORED_PACKETS``.

3.3 Flow control
----------------

The core reset ends when ``rst_core_n`` rises, and cycles after it are counted
from the first rising edge of ``clk_core`` after that. ``in_ready`` is low
while the core is in reset and in the first cycle after the core reset ends. It is high at most four cycles after the core reset ends,
and falls when 250 of the 256 entries of the ingress store (512 words) are in
use, which leaves room for the words still on their way into the store.
Sustained rate is one word per cycle for packets without flag or escape
bytes.

4. HDLC Stream
==============

4.1 Frame format
----------------

Every packet becomes one frame of the stuffed stream, in the order in which the
packets were transferred:

#. the packet's bytes,
#. the FCS, four bytes, least significant byte first,
#. one closing flag, 0x7E.

The FCS is the FCS-32 of PPP in HDLC-like framing: the reflected CRC-32 with
generator 0x04C11DB7, initial value 0xFFFFFFFF over the packet's bytes, sent
complemented. An errored packet is sent with these four bytes inverted, which
makes its FCS check fail at any receiver.

Each packet or FCS byte equal to 0x7E or 0x7D is sent as 0x7D followed by the
byte XOR 0x20. Flags are never escaped. A byte 0x7E in the stuffed stream is
therefore always a flag, and a byte 0x7D always starts an escape.

4.2 Fill between frames
-----------------------

After a core reset the stream begins with flags, so every frame has a flag in
front of it. Extra flags can be inserted between frames in two places. While
the elastic store holds fewer words than ``ES_LOW_WATERMARK``, a partial word
that ends in a closing flag is completed with flags. The fill compared is the
elastic store's own, of the cycle before, without the words still in the
stuffer. A data position that
finds the elastic store empty after a flag is filled with 16 flags (section
5.4). A receiver must accept any number of flags between frames.

4.3 Start of a packet
---------------------

A packet is started at the head of the ingress store when one of these holds:

* its last word is stored,
* at least ``START_THRESHOLD`` of its words are stored,
* the ingress store has no free entry.

Once started, a packet is sent without pause while its words are stored. A
packet that was started on the threshold can be starved by its source, and the
mapper then aborts it (section 5.4). Note that the third rule keeps a packet
longer than the store from stalling the port for ever.

5. Framer Interface
===================

5.1 Requests and answers
------------------------

The framer asks for one 16-byte payload word in each cycle in which
``odu_slot_req`` is high. ``odu_frame_start`` is read only together with
``odu_slot_req``, and marks the first request of an OPU4 frame.

A request is answered when ``rst_core_n`` is high at the edge that samples it,
exactly six cycles later: if the request is high in cycle n, ``odu_data_valid`` is high in
cycle n + 6 with the word in ``odu_data``. ``odu_data_valid`` is low in every
other cycle. A request sampled with ``rst_core_n`` low is not answered.

5.2 Positions and GMP
---------------------

The request with ``odu_frame_start`` is position 0 of a frame, and each later
request takes the next position. A frame has P positions, with P from register
``GMP_P`` (952 after reset). Position j of frame k carries data when the running
sum of Cm(k) modulo P wraps at j. That is, with s(-1) = 0 and
s(j) = s(j-1) + min(Cm(k), P), the position carries data if s(j) >= P, and then
s(j) is reduced by P. Frame k therefore carries exactly min(Cm(k), P) data
positions when it has P requests.

A stuff position answers with all zeros. A data position answers with the next
word of the stuffed stream, scrambled (section 5.3), or with fill when the
elastic store is empty (section 5.4).

Requests after the P-th of a frame, and requests before the first frame start
after a core reset, are stuff positions. A frame start after other than P
requests since the previous frame start is counted in ``FRAME_ERRORS``, and the
position counter restarts at 0 with it. The first frame start after a core
reset is not counted.

5.3 Scrambler
-------------

Data positions are scrambled with the self-synchronous scrambler x^43 + 1 in
line order, 128 bits per word. With d(n) the n-th bit of the stuffed stream and
s(n) the n-th bit sent, s(n) = d(n) XOR s(n - 43). The order n runs over data
positions only, byte 0 first and bit 7 of each byte first. Stuff positions
neither use nor advance the scrambler. The scrambler state (the last 43 bits
sent) is zero after a core reset. The receiver recovers d(n) = s(n) XOR s(n - 43).

5.4 Empty elastic store
-----------------------

A data position that finds the elastic store empty is answered, before
scrambling, as the table gives. The last byte is the last byte of the stuffed
stream sent on a data position, taken as a flag after a core reset.

.. table:: Fill of an empty data position

   ==========  ====================================  ====================
   Last byte   Word sent                             ``UNDERRUNS``
   ==========  ====================================  ====================
   0x7E        16 flags                              unchanged
   0x7D        16 flags                              incremented
   other       0x7D, 0x7E and 14 flags (abort)       incremented
   ==========  ====================================  ====================

After a 0x7D the first flag completes the abort sequence 0x7D 0x7E. After
either abort the rest of the frame follows later without an opening error
indication, and its FCS check fails. The receiver discards it.

5.5 Justification control
-------------------------

``odu_jc`` carries JC1 in bits 23 to 16, JC2 in bits 15 to 8 and JC3 in bits 7
to 0. During frame k it holds Cm(k+1), the number of data positions of the next
frame:

* JC1 = Cm(k+1) bits 13 to 6 (C1 to C8),
* JC2 = Cm(k+1) bits 5 to 0 (C9 to C14), then II = 0 and DI = 0,
* JC3 = CRC-8 with generator x^8 + x^3 + x^2 + 1 over JC1 then JC2, most
  significant bit first, initial value zero.

``odu_jc`` changes only in the cycle after a frame start is sampled, so it is
stable from before the first answer of a frame until the next frame start.
After a core reset it holds the JC bytes of Cm = 0, and Cm is zero for the
first two frames.

5.6 Rate control
----------------

Cm(k+1) is computed late in frame k-1, at the sample point, which is the
request at position P - 16. At the sample point the elastic-store fill F (words,
0 to 256) is taken, the written values of the shadowed registers are copied to a
pending set, and

   Cm(k+1) = min(CM_MAX, CM_MIN + F * 2^CM_GAIN)

is computed with the pending values. At the next frame start (frame k) the
pending set becomes active, ``odu_jc`` takes Cm(k+1), and Cm(k), which frame
k-1 announced, governs the positions of frame k. A frame that ends before its
sample point computes nothing, and the next frame start repeats the last
Cm(k+1) and pending set.

With ``CM_MIN`` and ``CM_MAX`` both written to P before the sample point of a
frame, every position carries data from the second frame start after that
sample point onwards.

6. Register Port
================

6.1 Access protocol
-------------------

An access is a four-phase handshake on ``clk_cfg``:

#. The requester drives ``cfg_write``, ``cfg_addr`` and, for a write,
   ``cfg_wdata``, and raises ``cfg_req``. It holds all of them until
   ``cfg_ack`` is high.
#. The block performs the access in ``clk_core`` and raises ``cfg_ack``. On a
   read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
#. The requester drops ``cfg_req``.
#. The block drops ``cfg_ack``. The requester may then raise ``cfg_req`` for
   the next access.

An access takes about four ``clk_cfg`` cycles and two round trips through
two-flop synchronizers, and its length is not fixed. A request raised while
``cfg_ack`` is still high is not started until ``cfg_ack`` has fallen and the
previous access has been retired in ``clk_core``.

6.2 Resets
----------

Each reset acts on its own domain only.

.. table:: Effect of a reset of one domain

   ================  ==================================================  ================================================
   Reset             ``clk_core`` side                                   ``clk_cfg`` side
   ================  ==================================================  ================================================
   ``rst_core_n``    Every register, counter, store and pipeline         An access not yet acknowledged waits.
                     returns to its reset value. Stored packets are      ``cfg_ack`` is low from the fourth rising
                     lost. ``in_ready`` and ``odu_data_valid`` are low   ``clk_cfg`` edge after the assertion (the fifth
                                                                         when a synchronizer resolves late) until the
                                                                         core is out of reset
   ``rst_cfg_n``     Unaffected, and traffic continues                   ``cfg_ack`` is low. An access in progress is
                                                                         abandoned, and may or may not have been
                                                                         performed
   ================  ==================================================  ================================================

For an access performed before the core reset, ``cfg_ack`` can still rise at
any of the first three rising ``clk_cfg`` edges after ``rst_core_n`` is
asserted (the fourth when a synchronizer resolves late). An access whose
``cfg_ack`` rose before the core reset is not performed again. If ``cfg_req``
is still high, ``cfg_ack`` rises again after the reset, and a read returns its
data of before the reset.

A request that is high when ``rst_cfg_n`` is released is started after the
reset, once. ``clk_cfg`` may be stopped while ``rst_cfg_n`` is held low, and
the core is unaffected.

An access that a reset makes the block perform twice gives the same result,
because no register has a side effect on read, and a counter is cleared by any
write. The read data holding register in ``clk_core`` has no reset, so a read
that was performed just before a core reset returns its value. An access may
start in the first ``clk_cfg`` cycle after either reset ends.

6.3 Register map
----------------

Registers are 32 bits wide at word addresses. Unused bits read as zero and
ignore writes. An address not in the table reads zero and ignores writes.
Addresses 0x20 to 0x3F are kept for the control-frame inserter of the final
revision, and in the base revision they read zero and ignore writes. Section
9.2 gives them for the final revision.

.. table:: Registers

   =======  =====================  ======  ==========  ==============================================
   Address  Name                   Access  Reset       Contents
   =======  =====================  ======  ==========  ==============================================
   0x00     ``ID``                 RO      0x484D0001  Block and revision
   0x01     ``SCRATCH``            RW      0x00000000  Bits 31 to 0, no function
   0x04     ``GMP_P``              RW, S   952         Bits 13 to 0, positions per frame, 32 or more
   0x05     ``CM_MIN``             RW, S   0           Bits 13 to 0, lowest Cm
   0x06     ``CM_MAX``             RW, S   952         Bits 13 to 0, highest Cm
   0x07     ``CM_GAIN``            RW, S   2           Bits 2 to 0, Cm words per stored word, as 2^n
   0x08     ``ES_LOW_WATERMARK``   RW, S   32          Bits 8 to 0, elastic-store words
   0x09     ``START_THRESHOLD``    RW, S   64          Bits 9 to 0, stored words that start a packet
   0x0C     ``STATUS``             RO      -           Bits 8 to 0 elastic-store fill (words), bits 24
                                                       to 16 ingress-store entries in use
   0x0D     ``CM_STATUS``          RO      0           Bits 13 to 0 Cm of the current frame, bits 29 to
                                                       16 Cm of the next frame
   0x10     ``PACKETS``            RW, C   0           Frames sent, errored ones included
   0x11     ``ERRORED_PACKETS``    RW, C   0           Frames sent with the FCS inverted
   0x12     ``DROPPED_WORDS``      RW, C   0           Words dropped outside a packet
   0x13     ``UNDERRUNS``          RW, C   0           Aborts sent on an empty elastic store
   0x14     ``FRAME_ERRORS``       RW, C   0           Frame starts after other than P requests
   =======  =====================  ======  ==========  ==============================================

S marks a shadowed register. A read returns the written value, and the value
takes effect as section 5.6 gives. C marks a counter. A counter is 32 bits,
wraps, counts in ``clk_core`` and is cleared by any write, whatever the data.
``PACKETS`` and ``ERRORED_PACKETS`` count a frame when its last word leaves the
FCS unit.

7. Conflicts
============

The table gives the outcome wherever two requests meet on one register or
resource in the same ``clk_core`` cycle.

.. table:: Outcome of simultaneous requests

   ================================================  =============================================
   Requests in one cycle                             Outcome
   ================================================  =============================================
   Counter write and counter increment               The counter reads zero, the increment is lost
   Counter read and counter increment                Either value may be returned
   Shadowed-register write and the sample point      The pending set takes the old value, the new
                                                     one is taken at the next sample point
   Shadowed-register write and a frame start         The write is held, and section 5.6 applies
   Slot request on a data position and an empty      The fill of section 5.4 is sent, and the word
   elastic store while a word is being written       written is sent at the next data position
   Read of ``STATUS`` and a change of the fill       Either value may be returned
   ================================================  =============================================

The final revision adds the cases below, in which the terms are those of
section 9.

.. table:: Outcome of simultaneous requests, final revision only

   ================================================  =============================================
   Requests in one cycle                             Outcome
   ================================================  =============================================
   Start of a client packet and a requested          The control frame starts. The client packet
   control frame                                     waits at the head of the ingress store
   Start of a client packet and a requested          Neither starts
   control frame that cannot start
   Last word of an open client packet and a          The client word is issued. The control frame
   requested control frame                           starts in the next cycle at the earliest
   Write to 0x20 to 0x3F and a control frame         The write is held and performed in the cycle
   occupying the issue stage                         after the frame's last cycle there. The
                                                     frame is sent with the old contents
   Write to 0x20 to 0x3F and the start of a          The write is performed and the frame does
   requested control frame                           not start in that cycle. It starts later
                                                     with the new buffer and ``LENGTH``, unless
                                                     the write cleared ``ENABLE``
   Write setting ``ENABLE`` and the start of a       The client packet starts. No control frame
   client packet                                     is requested in the write's cycle
   Write clearing ``ENABLE`` and the first cycle     No control frame starts, and the request is
   of a request                                      withdrawn
   Read of ``CONTROL_STATUS`` and a change of        Either value may be returned
   ``REQUESTED``
   ================================================  =============================================

``CONTROL_FRAMES`` follows the first table's rows for a counter, as every
counter does. A write of ``CONTROL_INTERVAL`` never meets a load of the
interval timer, because loads happen only on a write of ``CONTROL_CONFIG`` or
while writes are held.

An access not yet acknowledged when the core resets is performed after the
reset, on the registers as the reset left them (section 6.2). A write of
``CONTROL_CONFIG`` with ``ENABLE`` set that is in flight across a core reset
therefore finds ``CORE_RESET`` set and leaves ``ENABLE`` clear (section 9.6).

8. Throughput and Latency
=========================

The table gives the rates that the block sustains.

.. table:: Rates

   ===================================================  ===========================================
   Quantity                                             Value
   ===================================================  ===========================================
   Ingress, packets without flag or escape bytes        1 word per cycle
   Stuffed words into the elastic store                 2 per cycle while 32 or more bytes are held
   Answers to the framer                                1 per cycle
   Request to answer                                    6 cycles, fixed
   ===================================================  ===========================================

In the final revision these rates hold with the control-frame inserter
disabled. Section 9.7 gives its cost when it is enabled.


9. Control-Frame Inserter (Final Revision)
==========================================

This section applies to the final revision only. The base revision has no
inserter, and its addresses 0x20 to 0x3F read zero and ignore writes.

9.1 Control frame
-----------------

The inserter holds one control frame of L bytes, 2 to 64, in the 16
write-only registers ``CONTROL_DATA_0`` to ``CONTROL_DATA_15``. While
``ENABLE`` is set it sends the frame between client frames, once per interval
(section 9.3). From the FCS unit onwards a control frame takes the path of a
client packet, so it is framed, escaped, scrambled and mapped as sections 4
and 5 give, with the frame's bytes as the packet's bytes and an FCS that is
never inverted. A receiver can tell a control frame from a client frame only
by its contents.

Byte b of the frame is bits 8(b mod 4) + 7 to 8(b mod 4) of
``CONTROL_DATA_n`` with n = floor(b / 4), and byte 0 is sent first. L is the
``LENGTH`` field plus one, and a field of 0 is taken as 1. A ``LENGTH`` of 0
therefore reads back as 0 and sends 2 bytes, which with the FCS give 6
octets, the shortest frame of PPP in HDLC-like framing with the 32-bit FCS.
Buffer bytes from L upwards are not sent.

The frame enters the FCS unit as W = ceil(L / 16) words in the format of
section 3.1. Word w holds ``CONTROL_DATA_(4w + j)`` in bits 32j + 31 to 32j for
j = 0 to 3, the first word is marked as the start and the last as the end.
The last word holds r = L - 16(W - 1) bytes, and its 16 - r empty bytes enter
as zeros.

9.2 Registers
-------------

The inserter has the registers below. The access codes and the counter rules
are those of section 6.3, with two more. WO marks a write-only register, which
reads zero. W1C marks a bit that a write of 1 clears and a write of 0 leaves
as it is. Addresses 0x34 to 0x3F read zero and ignore writes.

.. table:: Registers of the inserter

   ============  =====================  =======  ==========  ==============================================
   Address       Name                   Access   Reset       Contents
   ============  =====================  =======  ==========  ==============================================
   0x20 to 0x2F  ``CONTROL_DATA_n``     WO       0x00000000  Frame bytes 4n to 4n + 3 at address 0x20 + n,
                                                             byte 4n in bits 7 to 0. A write clears
                                                             ``ENABLE``
   0x30          ``CONTROL_CONFIG``     RW       0x00003F00  Bit 0 ``ENABLE``, bits 13 to 8 ``LENGTH``,
                                                             frame bytes less one
   0x31          ``CONTROL_INTERVAL``   RW       0x00112A88  Bits 31 to 0, ``clk_core`` cycles between
                                                             control frames (reset value 1,125,000)
   0x32          ``CONTROL_STATUS``     RO, W1C  0x00000002  Bit 0 ``REQUESTED`` (RO), a control frame is
                                                             requested and has not started. Bit 1
                                                             ``CORE_RESET`` (W1C), set by a core reset
   0x33          ``CONTROL_FRAMES``     RW, C    0           Control frames sent
   ============  =====================  =======  ==========  ==============================================

``CONTROL_FRAMES`` counts a control frame when its last word leaves the FCS
unit. ``CORE_RESET`` is set by every core reset, the one at power-up included,
and stays set until a write of 1 to bit 1 of ``CONTROL_STATUS``. While it is
set, no write can set ``ENABLE`` (section 9.5), so ``ENABLE`` and
``CORE_RESET`` are never both set.

9.3 Interval
------------

The interval timer counts ``clk_core`` cycles. It is loaded with
``CONTROL_INTERVAL`` (I below) in the cycle in which a write sets ``ENABLE``
from 0 to 1, and in the last cycle in which a control frame occupies the issue
stage (section 9.4). After a load in cycle t a control frame is requested from
cycle t + I + 1 onwards, until it starts or ``ENABLE`` is cleared. No frame is
requested in the cycle of the write that sets ``ENABLE``, even with I at 0, so
a client packet can start in that cycle.

A requested frame starts in the first cycle that meets the conditions of
section 9.4. With no client packet open and 32 free words in the elastic
store, the only delay is a write to 0x20 to 0x3F that leaves ``ENABLE`` set
and is performed in the first cycle of the request, which moves the start to
the next cycle. The register port has one access in flight at a time, so at
most one cycle is lost this way, and the number of cycles between the last
issue-stage cycle of a frame and the start of the next is

   I <= gap <= I + 1,

with gap = I when no write meets the start. A frame of N issue-stage cycles
(section 9.4) thus starts every I + N to I + N + 1 cycles. An open client
packet, a missing credit or the empty cycle behind a split client word raise
the upper bound by the cycles they take. The next frame is then late by as
long, because the timer starts again only when a frame has left the issue
stage and at most one frame is requested at a time. A write of
``CONTROL_INTERVAL`` takes effect at the next load. With I at 0, control
frames follow each other with no gap, and no client packet starts while
``ENABLE`` is set other than one that starts in the cycle of the enabling
write.

9.4 Arbitration
---------------

Client and control words enter the FCS unit through one issue stage, which
takes at most one word per cycle. A word that is sent to the stuffer as two
halves leaves the stage empty in the following cycle (hdlc_mapper Transmit
Mapper: Plan, section 2.2). A client packet starts in the cycle in which its
first word is issued, and is open from that cycle up to and including the
cycle in which its last word is issued. A requested control frame starts in
the first cycle in which all of these hold:

* no client packet is open,
* the stage is not empty behind a client word sent as two halves,
* the elastic store has at least 32 free words in the count that the ingress
  credit uses (hdlc_mapper Transmit Mapper: Plan, section 2.4),
* no write to 0x20 to 0x3F is performed in that cycle.

In the cycle in which an open client packet issues its last word, neither
another client packet nor a control frame can start. In the next cycle a
requested control frame has priority over a client packet.

A control frame that has started is never paused. From its start s, every
word but the last is issued whole, word w in cycle s + w. The last word is
issued in cycle s + W - 1 and is split by the rule of a client word
(hdlc_mapper Transmit Mapper: Plan, section 2.2). With c the number of its r
bytes that are 0x7E or 0x7D, it is sent whole when r + c + 9 <= 32, and as two
halves in cycles s + W - 1 and s + W when r + c + 9 > 32. The sum bounds the
stuffed bytes of the word with its FCS and closing flag, taking the four FCS
bytes as escaped, and 32 is the width of the escape network. Because c is at
most r, a last word of r bytes is split only when r is 12 or more and it holds
at least 24 - r escape bytes (12 at r = 12, 8 at r = 16).

A frame thus occupies the issue stage for N consecutive cycles, with N = W + 1
when its last word is split and N = W otherwise, so N depends on the frame's
contents and is at most 5. A frame without escape bytes takes W cycles. The
table gives N for each length.

.. table:: Issue-stage cycles of a control frame

   ============  ===========  ====================  ====================
   L (bytes)     r (bytes)    N, last word whole    N, last word split
   ============  ===========  ====================  ====================
   2 to 11       2 to 11      1                     Never split
   12 to 16      12 to 16     1                     2
   17 to 27      1 to 11      2                     Never split
   28 to 32      12 to 16     2                     3
   33 to 43      1 to 11      3                     Never split
   44 to 48      12 to 16     3                     4
   49 to 59      1 to 11      4                     Never split
   60 to 64      12 to 16     4                     5
   ============  ===========  ====================  ====================

No client packet starts in a cycle in which a control frame is requested or
occupies the issue stage, and a client packet that has started is sent as in
the base. A control frame is therefore never sent inside a client frame, and
once it is requested at most the one client frame already open is sent ahead
of it. A client packet that waits stays in the ingress store. ``in_ready`` is
not affected directly and keeps the rule of section 3.3, so it falls only if
the ingress store fills to 250 entries meanwhile.

9.5 Loading and Register Writes
-------------------------------

A frame is loaded in three steps:

#. a write of 1 to ``CORE_RESET``,
#. writes of the ``CONTROL_DATA`` registers that the frame uses,
#. a write of ``CONTROL_CONFIG`` with ``ENABLE`` set and the new ``LENGTH``,
   which commits the load.

The first data write clears ``ENABLE``, which withdraws a requested frame, so
no control frame is ever sent with part of a load. Sending stops from the first
data write to the commit, and the first frame of the new load is requested
I + 1 cycles after the commit. ``CORE_RESET`` is cleared first so that a core
reset anywhere in the load is caught. If the reset comes before the clear is
performed, every later write of the load reaches the reset buffer. If it comes
after, it sets ``CORE_RESET`` again and the commit leaves ``ENABLE`` clear. A
read of ``CONTROL_CONFIG`` or ``CONTROL_STATUS`` after the commit shows which
of the two happened.

A write to any address from 0x20 to 0x3F that reaches the core while a control
frame occupies the issue stage is held, and performed in the cycle after the
frame's last cycle there. A held write is performed at most 4 ``clk_core``
cycles after it reached the core. Reads are not held. Every control frame is
sent with the buffer, ``LENGTH`` and ``ENABLE`` as they are in its start
cycle, so a write performed while a frame is requested and has not started
applies to that frame.

The table gives the effect of a write of ``CONTROL_CONFIG``.

.. table:: Effect of a write of ``CONTROL_CONFIG``

   ==============  ==========  ==========  =======================================================
   ``CORE_RESET``  ``ENABLE``  ``ENABLE``  Effect
                   before      written
   ==============  ==========  ==========  =======================================================
   1               0           0 or 1      ``LENGTH`` is taken, ``ENABLE`` stays clear and nothing
                                           is sent
   0               0           0           ``LENGTH`` is taken, nothing is sent
   0               0           1           ``LENGTH`` is taken and the interval timer is loaded
   0               1           0           A requested frame is withdrawn, and no frame starts
                                           after the write
   0               1           1           ``LENGTH`` applies from the next frame to start, a
                                           requested one included. The timer and a request are
                                           left as they are
   ==============  ==========  ==========  =======================================================

9.6 Resets
----------

Each reset acts on its own domain only, as in section 6.2.

.. table:: Effect of a reset of one domain on the inserter

   ================  ==============================================================
   Reset             Effect
   ================  ==============================================================
   ``rst_core_n``    Every register of section 9.2 returns to its reset value, so
                     the buffer is zero, ``ENABLE`` is clear and ``CORE_RESET`` is
                     set. A control frame in the data path is lost with the rest
                     of the pipeline, as a client frame is. No control frame is
                     sent until ``CORE_RESET`` is cleared and a write sets
                     ``ENABLE``
   ``rst_cfg_n``     The inserter is unaffected and control frames go on at their
                     interval. A write that has reached the core is performed,
                     after the frame in flight if it is held
   ================  ==============================================================

An access not yet acknowledged when the core resets waits, and is performed
after the reset on the registers as the reset left them (section 6.2). A write held by a
control frame is such an access. A write of ``CONTROL_CONFIG`` with ``ENABLE``
set that is in flight across a core reset therefore finds ``CORE_RESET`` set
and leaves ``ENABLE`` clear, so a frame loaded before the reset is never sent
from the cleared buffer. A write of 1 to ``CORE_RESET`` not yet acknowledged
when the core resets clears the bit after it, and the data writes that follow it in the load
all reach the reset buffer.

A write that a reset makes the block perform twice (section 6.2) leaves the
same register contents, because a second data write clears ``ENABLE`` again, a
second write of 1 to ``CORE_RESET`` finds it clear, and a second write of
``CONTROL_CONFIG`` finds ``ENABLE`` and ``CORE_RESET`` as the first left them.

9.7 Rates
---------

The rates of section 8 hold with ``ENABLE`` clear. With ``ENABLE`` set, each
control frame costs client traffic in two places:

* the issue stage, for N cycles (4 at L = 64, or 5 when the last word is
  split), in which no client word is issued,
* the payload, for the frame's L + 5 to 2L + 9 stuffed bytes (69 to 137 at
  L = 64, or 4.3 to 8.6 elastic-store words), which take data positions from
  client frames.

At the reset interval of 1,125,000 cycles (1 ms) this is at most 5 issue-stage
cycles and 137 bytes per millisecond.

The workload run of the top-level testbench, which measures ingress words per
1,000 cycles over the first 8,000 cycles from the first transfer, is made with
``ENABLE`` clear and again with ``ENABLE`` set and ``CONTROL_INTERVAL`` at
6,000 cycles. The reset value would need about a million cycles of
simulation before the window, so the shorter interval is used, which puts
exactly one control frame, requested I + 1 cycles after the enabling write,
in the window. That frame costs what one frame costs at the reset value. At
most one frame falls in the window, and its cost is taken up by the ingress
store, which is far from full at 8,000 cycles (hdlc_mapper Transmit Mapper: Plan,
section 8.1). Both runs are therefore expected at 1,000 words. The second must
give at least 998.25, which allows the cost of one frame, 5 issue-stage cycles
and 9 elastic-store words (14 words in 8,000 cycles).

9.8 Checks at the Ports
-----------------------

The cycle rules of sections 9.3 to 9.5 (the request cycle, the start
conditions, the issue cycles and the held writes) are mostly hidden behind the
FCS unit and the register port. They are checked by assertions on internal
signals in a unit testbench of the packet front end. The top-level testbench
checks the frames on the line and the effects in the table below, which are
seen at the ports.

These effects rest on the timing of the register port. An access that is not
held is performed in a ``clk_core`` cycle that ends 10 to 20 ns before its
``cfg_ack`` rises, which is two ``clk_cfg`` edges through the acknowledge
synchronizer and one more for the port flop, plus one edge when the
synchronizer resolves late. Two accesses are therefore performed within 10 ns
of the time between their ``cfg_ack`` edges, and the windows below add one
``clk_core`` cycle (T = 888.88 ps) for the conflict rows of section 7 and round
up to 12 ns.

.. table:: Effects of the inserter at the ports

   =======================  ===============================================================
   Effect                   Rule
   =======================  ===============================================================
   ``REQUESTED`` after the  With the ``cfg_ack`` of the write that sets ``ENABLE`` rising
   enabling write           at time a, a read of ``CONTROL_STATUS`` returns ``REQUESTED``
                            at 0 when its ``cfg_ack`` rises before a + (I + 1)T - 12 ns.
                            While no frame can start (for example with ``CM_MAX`` at 0 and
                            the elastic store filled by client traffic), it returns 1 when
                            its ``cfg_ack`` rises after a + (I + 1)T + 12 ns
   Growth of                With no client traffic, ``CM_MIN`` = ``CM_MAX`` = ``GMP_P``,
   ``CONTROL_FRAMES``       the framer requesting in every cycle, I of 32 or more and no
                            write to 0x20 to 0x3F, two reads of ``CONTROL_FRAMES`` whose
                            ``cfg_ack`` edges are D cycles of T apart differ by
                            round(D / (I + N)) plus or minus 1, with N from section 9.4
   Underruns at a fixed Cm  With no client traffic, ``CM_MIN`` = ``CM_MAX`` = ``GMP_P``,
                            the framer requesting in every cycle and L = 64,
                            ``UNDERRUNS`` stays 0 and every control frame is received
                            with a good FCS, unless the frame's contents fall in the
                            known limit of section 9.9. A frame without escape bytes
                            never does
   =======================  ===============================================================

The growth is given about the rounded quotient because the two ends of D are
each known only to about 12 cycles, which an interval of I + N >= 33 cycles
keeps below half a period.

9.9 Known Limits
----------------

``CONTROL_INTERVAL`` sets the least spacing of control frames, not a rate. A
requested frame waits for the client packet that is open, and a client packet
that was started on ``START_THRESHOLD`` and is starved by its source holds it
until the packet's last word is issued, which has no bound. Each wait also
lengthens the spacing, because the timer starts again only when a frame has
been sent. Whether the keepalive scheme needs a bound on the spacing awaits the
customer's decision on that scheme, and until then the inserter behaves as
specified here.

A control frame can still underrun at a fixed Cm. The first half of a split
last word hands the stuffer only bytes 0 to 7 of that word with their
escapes. When these and the bytes left in the accumulator make no whole
elastic-store word, the store stands empty for one cycle while the frame is on
the line. With no client traffic, ``CM_MIN`` = ``CM_MAX`` = ``GMP_P`` and the
framer requesting in every cycle, a frame underruns when it starts on an empty
elastic store and all of these hold:

* it has two words or more, so L is 28 to 32, 44 to 48 or 60 to 64,
* its last word is split (section 9.4),
* its words before the last and bytes 0 to 7 of its last word hold fewer than
  8 escape bytes together.

Such a frame underruns exactly once. ``UNDERRUNS`` grows by one, and the
receiver takes an abort and then the frame's remaining bytes with a bad FCS,
so the frame is lost although ``CONTROL_FRAMES`` counts it. With I of 32 or
more every frame starts on an empty elastic store, so every frame of such
contents is lost. An example is L = 64 with bytes 56 to 63 at 0x7E and no
other escape byte, which gives r + c + 9 = 33. A frame of one word never
underruns this way, because its first half follows idle flags and the empty
store sends one more flag in its place. A client packet of the same bytes that
follows an idle line underruns in the same way, in the base revision as well.

9.10 Changes to the Base Statements
-----------------------------------

The final revision changes the statements of sections 1 to 8 listed below,
three base registers among them. Every other statement holds for both
revisions.

.. table:: Base statements changed by the final revision

   =======  ==============================================  ==============================================
   Section  Base revision                                   Final revision
   =======  ==============================================  ==============================================
   4.1      Every packet becomes one frame of the stuffed   Control frames are sent between client frames
            stream, in transfer order                       as well. Client frames keep their order
   6.3      ``ID`` reads 0x484D0001                         ``ID`` reads 0x484D0002
   6.3      ``PACKETS`` counts every frame sent             ``PACKETS`` counts client frames only
   6.3      ``ERRORED_PACKETS`` counts every frame sent     ``ERRORED_PACKETS`` counts client frames only
            with the FCS inverted
   6.3      Addresses 0x20 to 0x3F read zero and ignore     The registers of section 9.2
            writes
   7        Outcomes of simultaneous requests               The rows of the second table are added
   8        Rates                                           They hold with ``ENABLE`` clear, and section
                                                            9.7 gives the cost with ``ENABLE`` set
   =======  ==============================================  ==============================================

10. Release 1.1
===============

Release 1.1 of both revisions adds the start rule of section 10.1 to the
elastic store, and makes an ``ES_LOW_WATERMARK`` below 4 act as 4 (section
10.2). Together they remove the known limit of a split last word (section 9.9,
second paragraph) and the base's underrun of a client packet of the same
contents. The statements changed are listed in section 10.3. Every other
statement of sections 1 to 9 holds for release 1.1 of each revision, ``ID``
included.

10.1 Start rule
---------------

A word that starts a frame is not taken from the elastic store while it is the
only word in the store and holds no flag. A data position that finds the store
so is answered as one that finds it empty (section 5.4). The word is taken at
the first data position that finds a second word behind it, which may be the
frame's end completed with flags. A word that holds 0x7E in any byte is never
held.

A word starts a frame when the word taken before it ends in 0x7E, or when no
word has been taken since the core reset. Since a stuffed 0x7E is always a flag
(section 4.1), such a word follows a closing flag, or idle flags, and its byte
0 is the first byte of the frame. A flag in any byte of the word is therefore
that frame's closing flag, and the frame is complete in the word. The bytes
after the flag, if any, start the next frame, which is taken without depth.
The store can come down to such a word only while the next packet's source
leaves a gap, so that packet is starved and can abort (section 4.3).

The depth of two words follows from the stuffer's least output. In a frame
whose source keeps up, every cycle from the frame's first word to its last
hands the stuffer at least 16 bytes, so that it writes at least one word, with
one exception: the first half of a split last word hands it only bytes 0 to 7
of that word with their escapes, which may complete no word. The mapper takes
at most one word a cycle. With F(n) the fill in cycle n and the first word
taken in cycle n0 with F(n0) >= 2, the fill in each later cycle n before the
frame's end is written is at least F(n0) + (n - n0 - 1) - (n - n0) >= 1, so
every data position of the frame finds a word. A frame whose first word holds
its end needs no depth. The derivation takes the 16 escape slots of the
stuffer that both revisions are built with. A build with fewer slots splits
words before the last as well, and each split can leave a cycle without a
word.

10.2 Low watermark
------------------

The start rule keeps the fill one word higher through a frame than release
1.0 does. With ``ES_LOW_WATERMARK`` at 2 or 3, the fill at the frame's end is
then no longer below the watermark, the end is not completed with flags
(section 4.2), and the store drains under the frame's last whole word. In
release 1.1 a partial word that ends in a closing flag is therefore completed
while the store holds fewer words than ``ES_LOW_WATERMARK`` or fewer than 4
words. The register keeps its value, and a value of 0 to 3 acts as 4.

10.3 Effects and changed statements
-----------------------------------

The table gives the effect of release 1.1 on the figures and statements of
sections 1 to 9.

.. table:: Effects of release 1.1

   ============================  ==============================================================
   Item                          Effect
   ============================  ==============================================================
   Line                          A held word adds one word of 16 flags between two frames for
                                 each data position that finds it held: at most two for a frame
                                 of two words or more, since the frame's second word or its end
                                 is written within two cycles of its first
   A frame's end written ahead   Sent within the store's drain time, since a word that holds a
   of a starved packet           flag is never held. A packet whose first bytes share that word
                                 aborts if its source then stays quiet (sections 4.3 and 10.4)
   Section 4.2                   Flags also complete a partial word while the store holds fewer
                                 than 4 words (section 10.2)
   Section 6.3,                  A value of 0 to 3 acts as 4. Reads return the value written
   ``ES_LOW_WATERMARK``
   Section 7, a data position    The fill of section 5.4 is sent, and the word written is sent
   that finds the store empty    at the next data position unless the start rule holds it
   while a word is written
   Section 9.9, second           Removed. At any Cm and request pattern, a frame does not
   paragraph, and the third      underrun unless it was started before its last word was
   row of section 9.8            stored (on ``START_THRESHOLD`` or a full ingress store) and
                                 its source then left a gap, whatever its contents
   ``UNDERRUNS``                 Not counted for a held word, since the byte sent before it is
                                 a flag
   Fill F for Cm (section 5.6)   Unchanged: a held word is in the store and counted, so F at
                                 the sample point reads 1 where release 1.0 had taken the word
                                 and read 0
   ``STATUS`` fill               Counts a held word, as F does
   Ingress credit and            Unchanged. The rule holds a word only while the store holds
   ``in_ready``                  one word, far from the 26 words that the ingress credit
                                 reserves and from a full store
   Inserter's credit of 32       Unchanged: the rule holds a word only with 255 words free, so
   words (final revision)        it never delays the start of a control frame
   Throughput                    Unchanged. A word is held only while the store holds one
                                 word, so the positions it takes would otherwise have found
                                 the store empty or near it. Flags complete a partial word
                                 only below 4 words, far under the fill at which the ingress
                                 rate of section 8 is reached
   Mapped latency                Unchanged at six cycles from request to answer (section 5.1):
                                 the rule changes which answer is given, not when
   ============================  ==============================================================

10.4 Known limits of release 1.1
--------------------------------

The first paragraph of section 9.9 holds for the final revision. A packet
started on ``START_THRESHOLD`` and starved by its source either waits, with
flags sent until its source resumes, or aborts, as section 4.3 allows.
A packet that waits sends no abort and leaves ``UNDERRUNS`` unchanged. The
ingress port and the pair buffer keep up to two transferred words of a packet
back until the words after them arrive. Those words are not stored, so they
neither start the packet nor count in the ``STATUS`` fill, and a packet
starved after them waits. A started packet waits only while the start rule
holds its one stored word, which ``STATUS`` counts.

With ``START_THRESHOLD`` at 1, Cm = P and the framer requesting in every
cycle, a packet starved after its first transferred word waits with a
``STATUS`` fill of 0, and one starved after four words or more aborts. One
starved after two or three words either waits, with a fill of 0 or 1, or
aborts, depending on the traffic before it and the cycle in which it is
offered. A packet that aborts can abort a second time after its source
resumes when its last word is sent as two halves (section 9.4, or
hdlc_mapper Transmit Mapper: Plan, section 2.2, for a build with fewer escape
slots), because the words after an abort are taken without depth.

11. Release 1.3
===============

Release 1.3 is built from release 1.1 of the base revision and comes as two
levels. ``hdlc_mapper_spare`` is release 1.1 of the base with spare cells
added, and its function is that of release 1.1. ``hdlc_mapper_metal`` is a
metal-only change of the spare level, which makes the five counters stop at
all ones (section 11.1) and gives ``ID`` a metal revision (section 11.2).

.. table:: Levels of release 1.3

   =====================  ==============================================  ==========
   Level                  Function                                        ``ID``
   =====================  ==============================================  ==========
   ``hdlc_mapper_spare``  Release 1.1 of the base revision                0x484D0001
   ``hdlc_mapper_metal``  Release 1.1 of the base revision, with the      0x484D0101
                          counter stop of section 11.1
   =====================  ==============================================  ==========

The statements changed by the metal level are listed in section 11.3. Every
other statement of sections 1 to 8 and 10 holds for both levels, but
the ``ID`` of release 1.1 holds for the spare level alone. The final
revision has no release 1.3.

11.1 Counter stop
-----------------

On the metal level, ``PACKETS``, ``ERRORED_PACKETS``, ``DROPPED_WORDS``,
``UNDERRUNS`` and ``FRAME_ERRORS`` (addresses 0x10 to 0x14) stop at
0xFFFFFFFF instead of wrapping to zero. An event that finds a counter at
0xFFFFFFFF leaves it there, so a counter that reads 0xFFFFFFFF has seen at
least that many events since it was last cleared. A write to a counter's
address still clears it, whatever the data, and wins over an event in the same
cycle, at 0xFFFFFFFF as at any other value. A core reset clears every counter,
as section 6.2 gives.

The value of a counter after each ``clk_core`` cycle follows from the table
below.

.. table:: Next value of a counter on the metal level

   ==============================================  ==========================
   Cycle                                           Next value
   ==============================================  ==========================
   Core reset, or a write to the counter's         0
   address
   Event, with the counter below 0xFFFFFFFF        Counter plus one
   Event, with the counter at 0xFFFFFFFF           0xFFFFFFFF
   No event                                        Counter
   ==============================================  ==========================

11.2 ID
-------

``ID`` reads 0x484D0101 on the metal level. Bits 15 to 8 hold the metal
revision, which is 0 on every level without a metal change, and bits 7 to 0
the revision. The fields of each level of release 1.3 are given in the table
below.

.. table:: Fields of ``ID``

   ========  ===============  =====================  =====================
   Bits      Field            ``hdlc_mapper_spare``  ``hdlc_mapper_metal``
   ========  ===============  =====================  =====================
   31 to 16  Block            0x484D                 0x484D
   15 to 8   Metal revision   0x00                   0x01
   7 to 0    Revision         0x01                   0x01
   ========  ===============  =====================  =====================

11.3 Changed statements
-----------------------

The metal level changes the statements of section 6.3 listed below, relative
to release 1.1 of the base revision.

.. table:: Base statements changed by the metal level

   =======  ==============================================  ==============================================
   Section  Release 1.1 of the base revision                ``hdlc_mapper_metal``
   =======  ==============================================  ==============================================
   6.3      ``ID`` reads 0x484D0001                         ``ID`` reads 0x484D0101
   6.3      A counter is 32 bits and wraps                  A counter is 32 bits and stops at 0xFFFFFFFF
                                                            until a write or a core reset clears it
   =======  ==============================================  ==============================================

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
the ports and registers, fully enough to verify the block from it.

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

``in_ready`` is low while the core is in reset and in the first cycle after
the core reset ends. It is high at most four cycles after the core reset ends,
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
that ends in a closing flag is completed with flags. A data position that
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

Every request sampled while the core is out of reset is answered exactly six
cycles later: if the request is high in cycle n, ``odu_data_valid`` is high in
cycle n + 6 with the word in ``odu_data``. ``odu_data_valid`` is low in every
other cycle. A request sampled during a core reset is not answered.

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
   ``rst_core_n``    Every register, counter, store and pipeline         An access in progress waits. ``cfg_ack`` falls
                     returns to its reset value. Stored packets are      within three ``clk_cfg`` cycles and no access
                     lost. ``in_ready`` and ``odu_data_valid`` are low   is acknowledged until the core is out of reset
   ``rst_cfg_n``     Unaffected, and traffic continues                   ``cfg_ack`` is low. An access in progress is
                                                                         abandoned, and may or may not have been
                                                                         performed
   ================  ==================================================  ================================================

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
revision, and in the base revision they read zero and ignore writes.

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
   Shadowed-register write and the sample point      The pending set takes the old value, the new
                                                     one is taken at the next sample point
   Shadowed-register write and a frame start         The write is held, and section 5.6 applies
   Slot request on a data position and an empty      The fill of section 5.4 is sent, and the word
   elastic store while a word is being written       written is sent at the next data position
   Read of ``STATUS`` and a change of the fill       Either value may be returned
   ================================================  =============================================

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

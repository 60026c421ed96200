.. ============================================================================
.. r02_bench_gaps.rst : underrun of a fully stored packet
.. ============================================================================

r02: Underrun of a Fully Stored Packet
======================================

The first run of the top-level bench on the integrated RTL (commit b6ea7cc)
passed 11 of 12 runs. ``+test=gaps`` failed.

.. code-block:: text

   BENCH FAIL cycle 3067: packet 6 aborted although its source never paused
   after START_THRESHOLD words

With the framer requesting every cycle and Cm at P, packet 6 (64 words) was
started only when its last word was stored. The elastic store was empty. Its
first three words left in cycles 3064 to 3066, cycle 3067 carried an abort
word, and 9 of 32 packets in the run were aborted the same way.

Diagnosis
---------

A trace of the head scheduler showed the head pair holding the last word of
packet 5 and the first word of packet 6, so only three words of packet 6
were in the two-pair prefetch. The freed pair was released in a write cycle
of the ingress store, its read went out one cycle later and landed three
cycles after that. The head ran dry for one cycle, and with no cushion in
the elastic store the mapper had to abort.

Fix
---

The prefetch was grown to a ring of three pairs (commit 666c05a). While a
packet is sent at most one buffered pair holds a single word of it, so three
pairs cover the wait for the next read slot. The unit bench of the packet
front now asserts an issue in every cycle in which the next word of a
started packet is stored. On the old scheduler it reports 91 idle cycles.

.. table:: Before and after

   ========================  ===========  ===========
   Figure                    b6ea7cc      666c05a
   ========================  ===========  ===========
   Bench runs passing        11 of 12     12 of 12
   Aborts in +test=gaps      9 (wrong)    8 (source paused after the threshold)
   ingress_words_per_kcycle  1000         1000
   packet_front cells        9,859        10,487
   ========================  ===========  ===========

.. ============================================================================
.. r10_clock_tree.rst : clk_core tree rebuilt at the cause of its skew
.. ============================================================================

r10: Clock Tree
===============

The ``clk_core`` tree of r06 had 309.9 ps of insertion and 122.1 ps of skew at
SS, macro clock pins included, against the plan's 300 ps and 40 ps, and
sign-off's port skew failed on the 128 ``odu_data`` flops. The arrivals were
split by group with ``scripts/clock_groups.tcl`` (latency of each sink at its
active edge, a falling-edge flop counted from the falling edge).

.. code-block:: text

   r06, extracted              sinks     min    mean     max  spread
   gated                        2654   187.8   254.0   301.1   113.3
   macro pins                     13   193.9   217.9   231.9    38.0
   port odu_data (gated)         128   217.5   220.1   222.5     5.0
   ungated                      2455   268.2   288.7   309.9    41.7
   all                          5426   187.8   270.1   309.9   122.1

Diagnosis
---------

Half of the flops sit behind the 16 clock gates, and those arrived 35 ps
before the rest on average and up to 100 ps before them. The builder had
balanced the gated branches against the register tree with a chain of delay
buffers on the trunk, and the flow then removed that chain and moved each
clock gate to the one tree depth that came nearest the mean. Four depths
were too coarse for branches of 94 to 321 flops, and the gated branches
themselves spread over 113 ps. The ``odu_data`` flops, behind one gate, came
out 50 ps early, which is the port-skew miss.

Trials
------

Each idea was judged on the placed database with placement parasitics, SS
alone, by the same group script. The table gives the spread of every sink's
latency.

.. table:: Clock tree trials, placement parasitics, SS

   =====  ==========================================================  ======  =======  ======
   Trial  Tree                                                        Mean    Max      Spread
   =====  ==========================================================  ======  =======  ======
   r06    LVT, delay buffers removed, clock gates moved (extracted)   270.1   309.9    122.1
   a      builder's delay buffers kept, gates left where built        320.4   375.2    75.2
   b      a with SLVT clock buffers                                   275.7   333.4    77.6
   h      b, clusters of 10 within 25 um, no dummy loads              280.1   333.0    73.9
   j      h, branch buffers moved toward their loads                  280.7   327.6    68.5
   l      j with ICGx4 SLVT clock gates (placement of the next pass)  257.3   302.4    63.7
   n      l with spine buffers for the late leaves                    258.3   288.1    46.5
   =====  ==========================================================  ======  =======  ======

Keeping the builder's own balance (a) took the gated branches onto the mean
but put the delay-buffer chain, six BUFx12f in a row from the clock pin, on
every sink. SLVT buffers (b) took 45 ps off everything. The chain exists
because each ICGx2 drove its branch through 35 to 45 ps. The ICGx4 SLVT gates
(l) shortened the gated branches, the builder then needed fewer delay
buffers, and the mean fell by 23 ps.

What was left was a tail of 260 sinks, 20 to 45 ps after the mean, all at the
west edge and in the channels between the ingress-store columns, among them
the falling-edge write-data flops of the memories, which also lose about
16 ps to the rise and fall difference of the buffers. Their leaves hung at
the end of zig-zag branches with 30 to 85 um wires. Three repairs that kept
the builder's structure failed there: hanging late leaves one or two levels
higher (spread 122 ps, the upper nets slowed for everyone), re-parenting each
late leaf to a nearby net by a wire-length estimate (spread 61 to 70 ps, not
converging) and sizing every leaf by trial (spread 60 ps). A spine buffer for
each group of late leaves, placed at the group's centre and hung on the
nearby register-tree net that brings the group nearest the mean (n), brought
the tail in.

Fix
---

``flow/cts.tcl`` now sizes the clock gates to ``ICGx4_ASAP7_75t_SL``, builds
the tree with SLVT buffers, clusters of 10 flops within 25 um and no dummy
loads, keeps the builder's delay buffers, moves branch buffers toward their
loads, hangs the late leaves on spine buffers, hangs the macro clock pins at
a matched level and size, and sizes the leaves by trial. The figures of the
routed pass follow in the record of that pass.

Not done
--------

The trials were judged with placement parasitics at SS only; the own clock
script and sign-off's ``clocks`` check read the extracted routed database at
every corner.

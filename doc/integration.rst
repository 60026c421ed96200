.. ============================================================================
.. integration.rst : hand-off views and chip integration of hdlc_mapper
.. ============================================================================

===================================================
hdlc_mapper Transmit Mapper: Integration Notes
===================================================

1. Design
=========

``hdlc_mapper`` is handed to the chip as one hardened ASAP7 block with an
outline of 175.392 x 118.800 um. The origin is the lower-left corner of the
die, and the core lies 2.16 um inside every edge. The chip places twelve of
these blocks, one for each client port. Its ports, protocols and registers
are given in the interface document (hdlc_mapper Transmit Mapper: Interface),
and its structure in the plan (hdlc_mapper Transmit Mapper: Plan).

The block comes in two revisions, base and final, and in a 1.2 GHz speed
grade of the base (section 10). The final revision keeps the base's outline,
pin placement, macro placement and power grid, so the chip
floorplan, pin assignment and grid connection made for the base serve the
final unchanged. ``make identity`` compares the two routed databases (die and
core area, every pin with its order, layer and shapes, every macro's master,
location and orientation, the M7 band obstructions, and every wire and via of
VDD and VSS) and fails on any difference.

2. Views
========

2.1 Files
---------

``make views`` writes the views of the revision in ``BUILD`` to
``$(BUILD)/views``, for example ``make views BUILD=build/final`` for the final
revision. It reads only the routed database, its GDS and its netlist, and
never reruns the flow. The table gives the files.

.. table:: Hand-off views

   ===============================  ============================================================
   File                             Contents
   ===============================  ============================================================
   ``hdlc_mapper.gds``              Layout as streamed by the flow. The memory macros are empty
                                    cells, as in the PDK, which ships no layout for them
   ``hdlc_mapper.lef``              Abstract: pins, M7 obstructions around the reserved bands,
                                    and the other layers as the block draws them
   ``hdlc_mapper.v``                Flat routed netlist. Taps, fill and decap cells are left
                                    out, and the nine memory macros are kit cells
   ``hdlc_mapper_SS.lib``           Timing model at SS (0.63 V, 100 C), functional mode
   ``hdlc_mapper_FF.lib``           Timing model at FF, functional mode
   ``hdlc_mapper_<corner>.spef``    Parasitics of the routed block, for SS, TT and FF. The kit
                                    gives one set of RC rules for every corner, so the three
                                    files are identical (manifest)
   ``hdlc_mapper_func.sdc``         Functional constraints, as read on the built clock tree
   ``hdlc_mapper_shift.sdc``        Scan shift constraints, as read on the built clock tree
   ``manifest.txt``                 SHA-256 of every view and of the database they came from
   ===============================  ============================================================

2.2 How the views are made
--------------------------

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own, in which only that corner's cell Liberty and the macros' Liberty
are loaded, with the block's extracted parasitics and the functional
constraints after the clock tree. The ``set_driving_cell`` lines of those
constraints are left out, because the chip drives the pins itself, so every
setup and hold check in a model is a single value for an ideal input edge.
The models hold nominal delays. The derates of the block's constraints are not
in them (a model written without those derates is identical), so the chip
applies its own derates to the models. ``scan_en`` has no arcs in the models,
since it is held low in functional mode. VDD and VSS appear in the models as
signal inputs without capacitance, while the netlist has no such ports.

The parasitics come from one OpenRCX extraction of the routed database with
the kit's rules (``rcx_patterns.rules``) and the platform's via resistances.
The kit's rules hold a single process corner, so the SS, TT and FF files are
the same extraction under three names. They equal the flow's own extraction of
the routed database.

The constraint files are the committed constraints of each mode, read with the
clock tree built and written back by ``write_sdc``, with SS, TT and FF loaded
together. They need no script of the project to be read. Each port delay in
them names its reference register (``-reference_pin``), which section 4.2
explains.

2.3 Views by analysis
---------------------

The table gives the views to use for each analysis at the chip.

.. table:: Views by analysis and corner

   ============================  ========  ==========================================================
   Analysis                      Corner    Views
   ============================  ========  ==========================================================
   Placement and routing         -         ``hdlc_mapper.lef``
   Setup, functional             SS        ``hdlc_mapper_SS.lib``, or flat: netlist, SS parasitics,
                                           the kit's SS cell Liberty, ``hdlc_mapper_func.sdc``
   Hold, functional              SS, FF    ``hdlc_mapper_SS.lib`` and ``hdlc_mapper_FF.lib``, or flat
                                           as for setup at each corner
   Typical timing and power      TT        Flat only: netlist, TT parasitics, the kit's TT Liberty
   Scan shift                    SS, FF    Flat only, with ``hdlc_mapper_shift.sdc``
   DRC, LVS, stream-out          -         ``hdlc_mapper.gds`` and ``hdlc_mapper.v``
   ============================  ========  ==========================================================

In a flat analysis the memory macros are read from the kit's views. They have
only a typical view, so they take a derate of 10% early and late, which the
constraint files apply.

3. Pin Map
==========

Every signal pin is a rectangle of 0.024 x 0.240 um at the die edge, on a
routing track, with its long side across the edge. West and east pins are on
M4, north pins on M5. No pin is on the south edge. Coordinates below are pin
centres in um from the die origin. Within a bus the bits run in index order,
bit 0 at the first coordinate, spread evenly about 0.84 um apart on the west
and east edges.

3.1 West edge, packet ingress
-----------------------------

The west pins lie on M4 between x = 0 and 0.240. The table gives them from
south to north.

.. table:: West edge pins (M4)

   ==================  ====  =====================
   Port                Bits  y (um)
   ==================  ====  =====================
   ``in_data``         128   2.556 to 108.684
   ``in_valid``        1     109.548
   ``in_sop``          1     110.364
   ``in_eop``          1     111.228
   ``in_empty``        4     112.044 to 114.540
   ``in_err``          1     115.404
   ``in_ready``        1     116.220
   ==================  ====  =====================

3.2 East edge, framer
---------------------

The east pins lie on M4 between x = 175.152 and 175.392. The request and
answer strobes sit between the two halves of ``odu_data``. The table gives them
from south to north.

.. table:: East edge pins (M4)

   =====================  ====  =====================
   Port                   Bits  y (um)
   =====================  ====  =====================
   ``odu_data[63:0]``     64    2.508 to 49.068
   ``odu_slot_req``       1     49.788
   ``odu_frame_start``    1     50.556
   ``odu_data_valid``     1     51.276
   ``odu_data[127:64]``   64    51.996 to 98.556
   ``odu_jc``             24    99.276 to 116.268
   =====================  ====  =====================

3.3 North edge, register port, clocks, resets and scan
------------------------------------------------------

The north pins lie on M5 between y = 118.560 and 118.800. ``clk_core`` stands
at the centre of the edge, above the root of its tree. The scan pins take the
outer fifths of the edge, a scan input and its scan output side by side. The
table gives the pins from west to east.

.. table:: North edge pins (M5)

   =====================================  ====  =====================
   Port                                   Bits  x (um)
   =====================================  ====  =====================
   ``scan_in[3:0]``, ``scan_out[3:0]``    8     4.284 to 34.044
   ``cfg_wdata``                          32    36.972 to 72.972
   ``cfg_addr``                           8     74.172 to 82.284
   ``cfg_write``                          1     83.436
   ``cfg_req``                            1     84.588
   ``rst_cfg_n``                          1     85.788
   ``clk_cfg``                            1     86.940
   ``clk_core``                           1     87.708
   ``rst_core_n``                         1     88.620
   ``scan_en``                            1     90.108
   ``cfg_ack``                            1     91.548
   ``cfg_rdata``                          32    92.988 to 138.300
   ``scan_in[7:4]``, ``scan_out[7:4]``    8     141.324 to 171.084
   =====================================  ====  =====================

The scan pins of each chain are given in section 6.

4. Timing at the Ports
======================

4.1 Clocks
----------

``clk_core`` runs at 888.88 ps (1.125 GHz) and ``clk_cfg`` at 5 ns (200 MHz),
and the two are asynchronous. In scan shift both run at 10 ns on the same edge.
Both trees are built inside the block from their pins. The chip delivers each
clock to its pin and balances its own registers on each interface against the
block's register arrival (section 8). The block is timed with 27 ps of setup and
8 ps of hold uncertainty on both clocks.

``clk_core`` is timed at a 50% duty cycle. The inputs of the nine macros are
launched on its falling edge, so a high phase longer than half the period
takes time from those paths, and a shorter one from the paths captured on the
falling edge. The chip holds the duty cycle at the pin within the limits of
the table, which are the worst half-cycle setup slacks at SS of the signed-off
databases as a share of the period (``make half_cycle``, run r21, and run
r22 for the speed grade).

.. table:: Duty cycle of ``clk_core`` at the pin

   =====================  ===========  ============================  ==========================
   Levels                 Period (ps)  High phase at most            High phase at least
   =====================  ===========  ============================  ==========================
   Every level but the    888.88       52.6% (23.2 ps of slack,      34.2% (141.2 ps of slack,
   speed grade                         ``hdlc_mapper_metal``)        ``hdlc_mapper_final``)
   ``hdlc_mapper_1200``   833.33       51.9% (15.9 ps of slack)      33.3% (139.4 ps of slack)
   =====================  ===========  ============================  ==========================

4.2 Port budgets
----------------

Every port delay counts from the mean clock arrival at the block's registers
of its clock, not from the clock pin. The constraint files set each delay
against the register whose clock arrival lies nearest that mean at SS, TT and
FF at once (``-reference_pin``). A chip register that is clocked at the
block's mean arrival therefore has the input delay for its clock-to-output time
and the wire to the pin, and the output delay for the wire from the pin and its
own setup. The block takes the rest of the cycle. The minimum of 0 means that
the block meets hold for input data that changes no earlier than its mean
clock arrival, and that the chip's capture register needs no hold time beyond
that arrival. A chip register clocked earlier than the block's mean uses up
that hold margin.

The table gives the budgets that the block is timed to. The block's
constraints may be tighter than these, never looser. Each input is timed as
driven by a ``BUFx2_ASAP7_75t_L`` and each output with a load of 10 fF, so a
weaker driver or a heavier load must be timed flat.

.. table:: Port budgets

   ===============================  =====  =========  ==============  ==============
   Ports                            Mode   Clock      Input delay     Output delay
   ===============================  =====  =========  ==============  ==============
   ``in_*``                         func   clk_core   0 to 400 ps     0 to 400 ps
   ``odu_*``                        func   clk_core   0 to 320 ps     0 to 320 ps
   ``cfg_*``                        func   clk_cfg    0 to 2.5 ns     0 to 2.5 ns
   ``scan_in``, ``scan_out`` 0-6    func   clk_core   0               0
   ``scan_in``, ``scan_out`` 7      func   clk_cfg    0               0
   ``in_*``, ``odu_*``, chains 0-6  shift  clk_core   0 to 2.0 ns     0 to 2.0 ns
   ``cfg_*``, chain 7               shift  clk_cfg    0 to 2.0 ns     0 to 2.0 ns
   ===============================  =====  =========  ==============  ==============

The scan ports are idle in functional mode and have no budget there. They are
constrained with a delay of 0, the whole cycle, so that their inputs get hold
repair. ``scan_en`` is held by case analysis in each mode and is not timed.
The resets are asynchronous and have no budget (section 5).

5. Resets
=========

``rst_core_n`` and ``rst_cfg_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its own
clock domain (``u_core_reset_sync`` and ``u_cfg_reset_sync``), so the chip may
drive them from any source, with no timing relation to either clock. Inside the
block the path from each reset pin to its synchronizer is bounded to one period
of its own clock and has no hold check. Each reset acts on its own domain only.
The interface document, section 6.2, gives the effect of each, and section 3.3
the first cycle in which ``in_ready`` can rise after the core reset ends.

The reset nets have no buffer between the north pins and the synchronizers, so
their slew at the synchronizers follows the chip's driver directly. Section 8
gives the figure of the base revision.

6. Scan
=======

The block is fully scanned on eight chains, stitched by placement after the
flops were swapped for scan flops. ``scan_en`` high selects shift. It must be
held low in functional operation, and it also enables every clock gate, so all
gated clocks run in shift. Chains 0 to 6 are clocked by ``clk_core`` and chain 7
by ``clk_cfg``, so no chain crosses between the clocks. The two reset
synchronizers are not on any chain.

Every stage of a chain takes the inverted output of the stage before it,
because the ASAP7 scan flop has only an inverted output. With an odd number of
flops, which every chain of the base revision has, ``scan_out`` gives the
complement of the bit shifted in. The falling-edge flops in front of the
memories lead their chains, so those chains take their first bit on a falling
edge. The table gives the chains of the base revision, which will change with
the final revision's netlist.

.. table:: Scan chains of the base revision (run r06)

   =====  ========  ===========  ============  =====  ============  ============
   Chain  Clock     scan_in x    scan_out x    Flops  Falling edge  Shift cycles
   =====  ========  ===========  ============  =====  ============  ============
   0      clk_core  4.284        8.556         773    91            773
   1      clk_core  12.780       17.052        773    158           773
   2      clk_core  21.276       25.548        773    49            773
   3      clk_core  29.820       34.044        773    0             774
   4      clk_core  141.324      145.596       773    0             774
   5      clk_core  149.820      154.092       773    121           773
   6      clk_core  158.364      162.588       773    160           773
   7      clk_cfg   166.860      171.084       85     0             86
   =====  ========  ===========  ============  =====  ============  ============

7. Routing and Power
====================

7.1 Layers
----------

The block routes signals on M1 to M7 and uses M8 and M9 for power only. The
chip may route over the block on M7 only inside the reserved bands of section
7.2, and on M8 and above only where the abstract leaves room.

7.2 Reserved M7 bands
---------------------

A third of the M7 tracks over the block is kept free for the chip's line-side
buses, as six vertical bands across the full height of the die (y = 0 to
118.800). Each band holds 153 tracks at the M7 pitch of 0.064 um, 918 of the
2,741 M7 tracks over the block (33.5%). The bands are obstructions in the
block's database, so the block draws no M7 inside them. In the abstract the
bands are open and the M7 area between them is obstructed, so that the chip
router uses only the reserved tracks. The table gives the bands.

.. table:: Reserved M7 bands

   ====  ===================
   Band  x (um)
   ====  ===================
   1     9.712 to 19.504
   2     38.960 to 48.752
   3     68.208 to 78.000
   4     97.392 to 107.184
   5     126.640 to 136.432
   6     155.888 to 165.680
   ====  ===================

Each band edge lies half a track pitch outside its outer track. Between the
bands the block has its M7 power straps, in pairs of VSS and VDD, and a few
signal wires.

7.3 Supply pins
---------------

VDD and VSS have their pins on M9 alone, as 16 vertical straps each, 1.6 um
wide at a pitch of 10.8 um, from y = 2.151 to 116.649. The table gives the
first and last strap of each net. The block's M8 straps run east to west under
them at the same pitch.

.. table:: Supply pins (M9)

   =====  ===============  ===================  =====
   Net    First strap x    Last strap x         Count
   =====  ===============  ===================  =====
   VSS    3.360 to 4.960   165.360 to 166.960   16
   VDD    6.560 to 8.160   168.560 to 170.160   16
   =====  ===============  ===================  =====

7.4 Supply feed and IR drop
---------------------------

The chip must feed the block from its grid above M9, landing on each of the
block's M9 supply straps at least every 21.6 um along its length (two M8
pitches, starting 0.8 um above the strap's south end). The block's static IR
figure takes those landings as its only sources, 96 points on each rail, and
covers the drop from the M9 straps down to the cell rails. The chip's own drop
down to the landings adds to the block's, and the chip budgets it so that the
two together stay within its supply tolerance. A sparser feed gives the block
a larger drop.

The block's drop in the figures of section 8 is at the workload's power, with
each ``fakeram_256x64`` at 3 mW, each ``fakeregfile_128x64`` at 4 mW and the
``fakeram7_256x32`` at 2 mW. It is highest beside the elastic-store register
files, at the centre east.

8. Figures of Both Revisions
============================

The figures below are of the signed-off base revision, taken from the routed
database of run r12. The clock arrival is the mean over the registers of each
clock, midway between early and late. From the pin it is measured with an
ideal edge at the clock pin, in the sessions that write the models. With the
driver it is measured with the ``BUFx2_ASAP7_75t_L`` of the constraints
driving the clock pin, as sign-off reports it. The top balances its own
registers on each interface to the arrival with the driver.

.. table:: Figures of the base revision

   ==================================================  ========================================  =====
   Figure                                              Value                                     Run
   ==================================================  ========================================  =====
   ``clk_core`` register arrival, from the pin         SS 221.2 ps, FF 148.4 ps                  r12
   ``clk_cfg`` register arrival, from the pin          SS 76.4 ps, FF 47.8 ps                    r12
   ``clk_core`` register arrival, with the driver      SS 232.0 ps, TT 180.9 ps, FF 154.1 ps     r12
   ``clk_cfg`` register arrival, with the driver       SS 81.3 ps, TT 60.9 ps, FF 50.0 ps        r12
   ``clk_core`` insertion, latest sink, SS             267.1 ps, macro clock pins included       r12
   ``clk_core`` skew, SS                               37.1 ps                                   r12
   Port registers against the mean, ``clk_core``, SS   at most 13.2 ps                           r12
   Static IR drop, fed as in section 7.4               VDD 2.11%, VSS 1.91%                      r12
   Power on the workload                               89.4 mW                                   r12
   Worst slack, both modes                             setup +9.8 ps, hold +3.2 ps               r12
   ==================================================  ========================================  =====

The final revision's figures below are of its routed database of run r13,
taken the same way. Its registers arrive 3 to 6 ps later than the base's, so
a top that takes the final revision balances to the final's figures.

.. table:: Figures of the final revision

   ==================================================  ========================================  =====
   Figure                                              Value                                     Run
   ==================================================  ========================================  =====
   ``clk_core`` register arrival, from the pin         SS 227.3 ps, FF 152.1 ps                  r13
   ``clk_cfg`` register arrival, from the pin          SS 71.3 ps, FF 44.8 ps                    r13
   ``clk_core`` register arrival, with the driver      SS 238.1 ps, TT 185.4 ps, FF 157.8 ps     r13
   ``clk_cfg`` register arrival, with the driver       SS 76.2 ps, TT 57.3 ps, FF 47.0 ps        r13
   ``clk_core`` insertion, latest sink, SS             275.0 ps, macro clock pins included       r13
   ``clk_core`` skew, SS                               38.6 ps                                   r13
   Port registers against the mean, ``clk_core``, SS   at most 18.9 ps                           r13
   Static IR drop, fed as in section 7.4               VDD 2.11%, VSS 1.91%                      r13
   Power on the workload                               90.5 mW                                   r13
   Worst slack, both modes                             setup +8.8 ps, hold +1.6 ps               r13
   ==================================================  ========================================  =====

9. Release 1.1
==============

Release 1.1 of each revision is an ECO on the routed database of release 1.0
of that revision (interface, section 10; plan, section 10). It adds three
registers and about 40 gates beside the elastic store, moves no cell of
release 1.0, and keeps the outline, pins, macros and power grid, which
``scripts/identity.py`` confirms against release 1.0. Its views are built
from its own routed database by ``make views`` with ``BUILD`` set to the
release 1.1 folder, in the same way as release 1.0's, and replace them at
the chip. The table gives the figures of the release 1.1 views that a top
balances to (run r15), which lie within 0.1 ps of release 1.0's.

.. table:: Register arrivals of release 1.1, from the pin

   ==========================  ======================  ======================
   Figure                      Base, release 1.1       Final, release 1.1
   ==========================  ======================  ======================
   ``clk_core``, mean          SS 221.3 ps, FF 148.4   SS 227.4 ps, FF 152.1
   ``clk_cfg``, mean           SS 76.4 ps, FF 47.8     SS 71.3 ps, FF 44.8
   Abstract check              pass                    pass
   ==========================  ======================  ======================

The other figures of release 1.1 are given in the run record of r15.

The new registers join the scan chain of ``es_fill[0]``, chain 4 of the base
(774 flops in release 1.0, 777 in release 1.1) and chain 5 of the final (868,
then 871). Since each stage inverts, the chain's ``scan_out`` then gives the
complement of what it gave before for the same pattern. A test program must
take the chain lengths and polarities from the release 1.1 netlist.

10. Speed Grade
===============

The speed grade ``hdlc_mapper_1200`` is release 1.1 of the base with
``clk_core`` at 833.33 ps (1.2 GHz), built again from the base's floorplan
database (plan, section 11). It keeps the base's outline, pin placement,
macro placement and power grid, which ``scripts/identity.py`` confirms
against release 1.0 of the base, so the chip can place either grade in the
same slot with the same floorplan, pin assignment and grid connection. Its
views are built by ``make grade_views`` into ``build/base_1200/views``, with
the names of the base's views. The timing models and the functional SDC are
written from the grade's constraints, so the clock in them is 833.33 ps.

The port budgets are the same absolute times as the base's, so the chip's
side of each interface is unchanged. The block's own part of each port path
is shorter, as the table gives.

.. table:: Port timing of the speed grade

   ============  ===========  =================  =====================  ======
   Interface     Budget       Left in the block  Worst slack            Run
   ============  ===========  =================  =====================  ======
   ``in_`` in    400 ps       406 ps             +128.4 ps              r22
   ``in_`` out   400 ps       406 ps             +200.6 ps              r22
   ``odu_`` in   320 ps       486 ps             +41.4 ps               r22
   ``odu_`` out  320 ps       486 ps             +223.0 ps              r22
   ============  ===========  =================  =====================  ======

The tree is built again for the grade, so its register arrivals differ from
the base's, and a chip that takes the grade must balance to the grade's own
views.

.. table:: Register arrivals of the speed grade, from the pin

   ==============================  ======================  ======================
   Figure                          Base 1.1 (r17)          Speed grade (r22)
   ==============================  ======================  ======================
   ``clk_core``, mean              SS 221.3 ps, FF 148.4   SS 218.9 ps, FF 145.1
   ``clk_cfg``, mean               SS 76.4 ps, FF 47.8     SS 71.6 ps, FF 45.6
   ``clk_core`` insertion          267.3 ps                271.4 ps
   ``clk_core`` skew               37.4 ps                 38.3 ps
   Port registers, ``clk_core``    13.3 ps                 18.6 ps
   Abstract check                  pass                    pass
   ==============================  ======================  ======================

The grade's clock trunk and branch nets are routed at twice the minimum
spacing on the clock layers (plan, section 11.4). The leaf nets to the
registers, clock gates and macros keep the default rule. Eleven of the
grade's clock cells are LVT, set on the routed tree to balance it; the rest
of its tree is SLVT.

11. Release 1.3
===============

Release 1.3 keeps the base's outline, pins, macros and grid, which
``scripts/identity.py`` confirms for both of its levels against release 1.0
of the base. Its views are built by ``make spare_views`` and ``make
metal_views`` into ``build/base_spare/views`` and ``build/base_metal/views``,
with the names of the base's views. The spares and the change move the
register arrivals by no more than 0.2 ps, as the table gives.

.. table:: Register arrivals of release 1.3, from the pin (run r20)

   ==============================  ======================  ======================  ======================
   Figure                          Base, release 1.1       ``hdlc_mapper_spare``   ``hdlc_mapper_metal``
   ==============================  ======================  ======================  ======================
   ``clk_core``, mean              SS 221.3 ps, FF 148.4   SS 221.3 ps, FF 148.5   SS 221.2 ps, FF 148.4
   ``clk_cfg``, mean               SS 76.4 ps, FF 47.8     SS 76.4 ps, FF 47.8     SS 76.6 ps, FF 47.9
   Abstract check                  pass                    pass                    pass
   ==============================  ======================  ======================  ======================

11.1 Spare cells
----------------

The spare level ``hdlc_mapper_spare`` holds clusters of spare cells in its
base layers (plan, section 12). Each cluster is one tie-high and one tie-low
cell with the gates of the table below, all LVT. Their inputs are tied and
their outputs are open, so they carry no function, and a chip netlist sees
them as instances named ``spare_NNN_KIND_N``.

.. table:: Spare cells of one cluster

   ==========  =====  ===============================
   Master      Count  Input tie
   ==========  =====  ===============================
   NAND3x1     2      high
   NOR3x1      2      low
   NAND2x1     2      high
   NOR2x1      2      low
   AOI21x1     1      low
   OAI21x1     1      high
   XOR2x1      1      low
   INVx1       2      low
   BUFx2       1      low
   TIEHIx1     1      -
   TIELOx1     1      -
   ==========  =====  ===============================

A later metal change takes a spare by disconnecting its inputs from the tie
net and joining them and its output to the nets of the change. The base
layers stay as they are, and every layer from M1 up may change. On this
block the detailed router had to route every signal net again, the clocks
aside, to clear the pins that the changed nets share with unchanged ones
(plan, section 12.5), so a metal change costs every metal and via mask that
holds signal wires. ``scripts/spares.py`` lists the free spares by kind
and the two-input functions within 20 um of each unit's registers on any
database, and with ``--used`` the spares that a change took.

11.2 Metal level
----------------

The metal level ``hdlc_mapper_metal`` makes the five counters stop at
0xFFFFFFFF and reads ``ID`` 0x484D0101, with bits 15 to 8 as the metal
revision (interface document, section 11). A chip that takes it changes only
the masks listed in the record of its run, and uses the metal level's timing
views, since the changed paths inside the register block have new delays.

12. Not Checked
===============

The following were not checked with these views:

* The timing models were not correlated with flat timing of the netlist and
  parasitics at the chip, and their setup and hold checks carry no derate.
* The abstract was not used in a trial placement and route of the chip. A
  router that keeps the M7 spacing (0.032 um, 0.072 um beside wide metal) to an
  obstruction may not use the outer track on either side of a band, which would
  leave 151 usable tracks in each band, 906 in all (33.1%).
* The abstract obstructs M9 over each pair of supply straps and the gap between
  them, as the tool writes it. A chip grid connecting onto the straps was not
  tried.
* The written constraints name one reference register for each clock at all
  three corners. How far its arrival lies from the mean at each corner was
  not measured.
* There is no timing model at TT and none of the shift mode.
* The models and the abstract hold no power and no antenna data. ASAP7 has no
  antenna rules.
* The memory macros have no layout in the GDS, so DRC and LVS at the chip do
  not see inside them.
* Signal integrity was not checked in any revision. The extraction keeps
  coupling capacitance, but no crosstalk delay or noise analysis was run. The
  clock nets of the base and final revisions are routed without a
  non-default rule of wider spacing or shielding. The speed grade's trunk and
  branch nets have twice the minimum spacing, which halves their coupling to
  neighbouring wires but was not judged by a crosstalk analysis either, and
  its leaf nets have the default rule.
* Electromigration was not checked. The kit's technology LEF carries no
  current-density limits, so neither the signal and clock wires nor the
  supply straps and vias were checked against any.

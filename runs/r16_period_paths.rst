.. ============================================================================
.. r16_period_paths.rst : release 1.1 of the base timed at 833.33 ps
.. ============================================================================

r16: Release 1.1 at 833.33 ps
=============================

The 1.2 GHz speed grade starts from release 1.1 of the base. Run r16 timed
both of that release's databases at 833.33 ps with nothing else changed, to
find what the grade needs before anything is rebuilt. It is static timing at
SS only, with the functional SDC's derates, uncertainty and port budgets and
the period set to 833.33 ps (``scripts/period_paths.tcl``).

.. table:: Databases timed

   ================  =======================================  =====================
   Database          Parasitics                               At 888.88 ps
   ================  =======================================  =====================
   Routed, 6_final   sign-off's SS extraction of release 1.1  +9.42 ps (sign-off)
   After the tree    placement estimate, clock on M5          +10.76 ps (flow)
   ================  =======================================  =====================

At 888.88 ps the script gives the same figures as sign-off and the flow.
Each of the 11,893 setup endpoints of the routed database equals sign-off's
timing report within 0.005 ps.

Results
-------

.. code-block:: text

   database         period   WNS       TNS          failing  self loops  hold SS
   routed           833.33   -46.1 ps  -3,480.6 ps  193      5           +13.8 ps
   after the tree   833.33   -44.8 ps  -8,024.4 ps  343      4           +14.2 ps

Every full-cycle endpoint loses exactly 55.55 ps and each of the 1,247
half-cycle endpoints (falling-edge flops and the macro inputs that they feed)
27.78 ps. Clock latencies, port reference pins and path delays are those of
release 1.1. The routed database fails on fewer endpoints because the ECO
stages swapped Vt on its worst paths after the tree.

The failures are register-to-register paths, with a few half-cycle paths
into the macros. Input, output, macro-access and clock-gate paths pass. The
tables by group and unit and the reading of the loops are in the plan
(hdlc_mapper Transmit Mapper: Plan, section 11.2). Among the failing
endpoints, only the elastic store's ``write_pointer`` closes a loop on itself,
from bit 0 to bits 4 to 7 through 19 to 23 cells. The synchronous reset from
``u_core_reset_sync`` starts 40 of the routed failures and 53 of those after
the tree.

.. code-block:: text

   slack    start                                           end
   -46.1    u_stuffer.u_accumulator.g_group[0].fill_select[5]  es_word1[10]          9 cells
   -40.9    u_elastic_store.write_pointer[0]                 write_pointer[7]      23 cells
   -38.9    u_core_reset_sync.reset                          scrambler_state[13]   19 cells
   -44.8    u_front.u_head_scheduler.threshold_met           front_side[8]         10 cells (after the tree)

Not checked
-----------

Hold at FF, the shift mode and the clock-tree figures at the new period were
not timed here. No repair was run at 833.33 ps, so the figures are a
projection of netlists repaired for 888.88 ps, not of the grade.

# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/4_1_cts.odb
source flow/libs.tcl

# Port budgets follow the tree once it is built
set ::clock_tree_built 1
source flow/constraints.tcl

# The scan enable is left free here, so that the shift paths through the
# scan inputs get their hold repair too
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/report_figures.tcl

# ============================================================================
# Repair
# ============================================================================
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# Cells that synthesis and placement sized up beyond what their paths need
# are sized down again, for the area that the final revision needs
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)
# Hold repair may use the kit's delay cells, which give several times the
# delay of a BUFx2 for less area; they stay out of every other repair
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================
estimate_parasitics -placement
source flow/report_figures.tcl
report_clock_latency -clock clk_core

write_db $::env(BUILD)/4_cts.odb

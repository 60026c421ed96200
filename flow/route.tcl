# ============================================================================
# route.tcl : global and detailed routing, fill
# ============================================================================

read_db $::env(BUILD)/4_cts.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
file mkdir $::env(BUILD)/reports

# ============================================================================
# Global route
# ============================================================================
# The M7 bands kept for the chip's buses are obstructions in the database
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $::env(BUILD)/reports/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
source flow/report_figures.tcl

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Delay cells for hold, as after the tree
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(BUILD)/reports/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
source flow/report_figures.tcl
write_db $::env(BUILD)/5_1_grt.odb

# ============================================================================
# Detailed route
# ============================================================================
detailed_route \
    -output_drc $::env(BUILD)/reports/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ASAP7 carries no antenna rules, so the check is expected to find nothing
check_antennas -report_file $::env(BUILD)/reports/5_2_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas
    detailed_route -output_drc $::env(BUILD)/reports/5_2_route_drc_antenna.rpt -verbose 1
}

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD)/5_route.odb

# ============================================================================
# place.tcl : timing- and routability-driven global placement
# ============================================================================

read_db $::env(BUILD)/3_1_scan.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/constraints.tcl

# Every endpoint constrained before anything is placed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    utl::error FLW 1 "constraints leave endpoints unconstrained or unclocked"
}

source $::env(FLOW_DIR)/supply.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
# Timing-driven buffering stays virtual, so the placed netlist is the one the
# floorplan was sized for; repair follows in its own stage
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
write_db $::env(BUILD)/3_2_gpl.odb

# ============================================================================
# detail_place.tcl : legal placement and the placed timing report
# ============================================================================

read_db $::env(BUILD)/3_3_resized.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/constraints.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
write_db $::env(BUILD)/3_place.odb

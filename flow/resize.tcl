# ============================================================================
# resize.tcl : electrical and setup repair on the global placement
# ============================================================================

read_db $::env(BUILD)/3_2_gpl.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/constraints.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(REPAIR_UTILISATION)

source $::env(FLOW_DIR)/supply.tcl
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
write_db $::env(BUILD)/3_3_resized.odb

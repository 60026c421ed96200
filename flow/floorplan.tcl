# ============================================================================
# floorplan.tcl : link the netlist and buffer its ports
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN)
source $::env(FLOW_DIR)/libs.tcl

# Synthesis buffers are removed so that repair buffers by placement, and
# every port gets a buffer of its own
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

write_db $::env(BUILD)/2_1_netlist.odb

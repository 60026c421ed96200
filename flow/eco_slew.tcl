# ============================================================================
# eco_slew.tcl : slew misses left after the ECO's area recovery
# ============================================================================

read_db $::env(BUILD)/5_3_eco.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
file mkdir $::env(BUILD)/reports

read_spef -corner ss $::env(BUILD)/5_3_eco.spef
read_spef -corner ff $::env(BUILD)/5_3_eco.spef
source flow/report_figures.tcl

set slew_misses [sta::max_slew_violation_count]
puts "Slew misses on extracted parasitics: $slew_misses"
if {$slew_misses == 0} {
    puts "Nothing to repair"
    file copy -force $::env(BUILD)/5_3_eco.odb $::env(BUILD)/5_4_eco_slew.odb
    file copy -force $::env(BUILD)/5_3_eco.spef $::env(BUILD)/5_4_eco_slew.spef
    exit
}

# The ECO's area recovery can size a repair buffer down below what its load
# needs after the ECO's own slew repair. Slew is repaired again here on
# the extracted parasitics, and only new and resized cells move.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set slew_margin 10
repair_design -slew_margin $slew_margin

set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# As in the ECO stage, every signal net is routed again from fresh guides
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $::env(BUILD)/reports/5_4_eco_slew_congestion.rpt
detailed_route -output_drc $::env(BUILD)/reports/5_4_eco_slew_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(BUILD)/5_4_eco_slew.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_4_eco_slew.spef
read_spef -corner ss $::env(BUILD)/5_4_eco_slew.spef
read_spef -corner ff $::env(BUILD)/5_4_eco_slew.spef
source flow/report_figures.tcl
puts "Slew misses after the repair: [sta::max_slew_violation_count]"

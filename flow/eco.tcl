# ============================================================================
# eco.tcl : last setup and hold repair on the routed layout
# ============================================================================

read_db $::env(BUILD)/5_route.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
file mkdir $::env(BUILD)/reports

define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

extract $::env(BUILD)/5_route.spef
source flow/report_figures.tcl

# ============================================================================
# Repair, when anything is left
# ============================================================================
set block [ord::get_db_block]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts "Slew misses on extracted parasitics: $slew_misses"
# Extraction drops the router's patches, so an unrepaired database is the
# routed one, copied as it was written
if {$worst_setup >= 0 && $worst_hold >= $::env(HOLD_MARGIN) && $slew_misses == 0} {
    puts "Nothing to repair"
    file copy -force $::env(BUILD)/5_route.odb $::env(BUILD)/5_3_eco.odb
    exit
}

# Hold endpoints short of the margin on extracted parasitics, with the delay
# that each lacks
set hold_misses {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $::env(HOLD_MARGIN)] {
    set pin [get_full_name [[$path_end path] pin]]
    set lacking [expr {$::env(HOLD_MARGIN) - [sta::time_sta_ui [$path_end slack]]}]
    if {![dict exists $hold_misses $pin] || [dict get $hold_misses $pin] < $lacking} {
        dict set hold_misses $pin $lacking
    }
}
puts "Hold endpoints short of the margin: [dict size $hold_misses]"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair runs on placement estimates, since the resizer cannot update
# extracted parasitics. On a routed database its rebuffering reads global
# routes that reach only some pins (RSZ-0074, or a crash), so setup is
# repaired by sizing and Vt swaps alone. The figures after the round are
# extracted again.
remove_fillers

# Slews that only the extracted parasitics put over the limit are repaired
# while those parasitics are still loaded, with a margin for the new wires
set slew_margin 10
repair_design -slew_margin $slew_margin

# Cells sized beyond what their extracted paths need are sized down, for the
# area of the final revision
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)

estimate_parasitics -placement
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Endpoints that miss hold only on extracted parasitics get delay buffers in
# front of them, one for each 8 ps lacking
set hold_buffers 0
dict for {pin lacking} $hold_misses {
    for {set count 0} {$count < ceil($lacking / 8.0)} {incr count} {
        insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [get_pins $pin] \
            -buffer_name eco_hold_buffer -net_name eco_hold_net
        incr hold_buffers
    }
}
puts "Hold buffers from extracted slack: $hold_buffers"

# Only new and resized cells move
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { continue }
    if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# Global routes made on the routed database miss pins that the old wires
# reach, and the router then stops on broken guides. Every signal net is
# routed again from fresh guides, on the placement that the repair left.
global_route -end_incremental
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -congestion_report_file $::env(BUILD)/reports/5_3_eco_congestion.rpt
detailed_route -output_drc $::env(BUILD)/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(BUILD)/5_3_eco.odb

extract $::env(BUILD)/5_3_eco.spef
source flow/report_figures.tcl

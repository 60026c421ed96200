# ============================================================================
# eco_fix_repair.tcl : setup, hold and slew left after the start rule's ECO
# ============================================================================

read_db $::env(BUILD)/7_1_fix.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

read_spef -corner ss $::env(BUILD)/7_1_fix.spef
read_spef -corner ff $::env(BUILD)/7_1_fix.spef
source flow/report_figures.tcl

set block [ord::get_db_block]
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "After the ECO: setup %.2f ps, hold %.2f ps, %d slew misses" $worst_setup $worst_hold $slew_misses]
if {$worst_setup >= $::env(VT_SWAP_MARGIN) && $worst_hold >= 0 && $slew_misses == 0} {
    puts "Nothing to repair"
    file copy -force $::env(BUILD)/7_1_fix.odb $::env(BUILD)/7_2_repair.odb
    file copy -force $::env(BUILD)/7_1_fix.spef $::env(BUILD)/7_2_repair.spef
    exit
}

# ============================================================================
# Setup: Vt swaps, which keep every wire
# ============================================================================
# As in release 1.0's last stage, every LVT cell on a path short of the swap
# margin takes its SLVT twin
set swapped 0
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $::env(VT_SWAP_MARGIN)]
    if {[llength $paths] == 0} { break }
    set count 0
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_L $master]} { continue }
            set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
            if {[get_lib_cells -quiet */$twin] eq ""} { continue }
            replace_cell $cell $twin
            incr count
        }
    }
    incr swapped $count
    if {$count == 0} { break }
}
puts "Cells swapped to SLVT for setup: $swapped"
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0 && [sta::max_slew_violation_count] == 0} {
    source flow/report_figures.tcl
    write_db $::env(BUILD)/7_2_repair.odb
    file copy -force $::env(BUILD)/7_1_fix.spef $::env(BUILD)/7_2_repair.spef
    exit
}

# ============================================================================
# Hold and slew: local buffers, then routing of the touched nets only
# ============================================================================
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Each endpoint that misses gets one delay buffer for each 8 ps that it lacks
# to the margin
set hold_buffers 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [[$path_end path] pin]
    set lacking [expr {$::env(HOLD_MARGIN) - [sta::time_sta_ui [$path_end slack]]}]
    for {set count 0} {$count < ceil($lacking / 8.0)} {incr count} {
        insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [get_pins [get_full_name $pin]] \
            -buffer_name eco_start_hold_buffer -net_name eco_start_hold_net
        incr hold_buffers
    }
}
puts "Hold buffers: $hold_buffers"
if {$slew_misses > 0} {
    repair_design -slew_margin 10
}

# Only new and changed cells move, and only their nets are routed again
set unchanged {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/7_2_repair_congestion.rpt
detailed_route -output_drc $::env(BUILD)/reports/7_2_repair_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so the database is written first
write_db $::env(BUILD)/7_2_repair.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/7_2_repair.spef
read_spef -corner ss $::env(BUILD)/7_2_repair.spef
read_spef -corner ff $::env(BUILD)/7_2_repair.spef
source flow/report_figures.tcl

# ============================================================================
# grade_hold.tcl : hold misses left by the speed grade's Vt swaps
# ============================================================================

read_db $::env(BUILD)/5_5_eco_vt.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The wires of the last route, which a swap keeps
read_spef -corner ss $::env(BUILD)/5_4_eco_slew.spef
read_spef -corner ff $::env(BUILD)/5_4_eco_slew.spef
source flow/report_figures.tcl

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}

# The Vt stage swaps every cell of a short setup path, launching registers
# included, and a faster launch can then miss hold on a short scan path. An
# SLVT cell ahead of the endpoint of a hold miss goes back to its LVT twin,
# and back again if the worst setup slack falls.
set restored 0
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
    if {[llength $paths] == 0} { break }
    set count 0
    foreach path_end $paths {
        set endpoint [get_full_name [get_cells -of_objects [$path_end pin]]]
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {$name eq $endpoint || ![string match *_ASAP7_75t_SL $master]} { continue }
            if {[regexp {^(clkbuf|delaybuf|clkload)} $name] || [string match ICG* $master]} { continue }
            set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
            if {[get_lib_cells -quiet */$twin] eq ""} { continue }
            set setup [sta::worst_slack_cmd max]
            replace_cell $cell $twin
            if {[sta::worst_slack_cmd max] < $setup} {
                replace_cell $cell $master
                continue
            }
            puts "Restored $name to $twin"
            incr count
        }
    }
    incr restored $count
    if {$count == 0} { break }
}
puts "Cells restored to LVT: $restored"

set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst_hold < 0} {
    utl::error FLW 5 [format "hold still misses by %.2f ps" [expr {-$worst_hold}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} {
        utl::error FLW 6 "the hold stage changed the size or place of $name"
    }
}
if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
    utl::error FLW 7 "the hold stage removed cells"
}

source flow/report_figures.tcl
write_db $::env(BUILD)/5_6_hold.odb

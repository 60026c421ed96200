# ============================================================================
# eco_vt.tcl : last setup misses mended by Vt swaps, with no new routing
# ============================================================================

read_db $::env(BUILD)/5_4_eco_slew.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The routed wires, extracted after the last route
read_spef -corner ss $::env(BUILD)/5_4_eco_slew.spef
read_spef -corner ff $::env(BUILD)/5_4_eco_slew.spef
source flow/report_figures.tcl

# A cell that swaps to its SLVT twin keeps its size and pins, so the wires
# and their parasitics stand. Nothing else is changed here.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}

# Every LVT cell on a path short of the margin takes its SLVT twin, worst
# paths first, until none is short or nothing is left to swap. The resizer's
# own Vt move stops with a crash on extracted parasitics here.
set swapped 0
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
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
    puts [format "Vt round %d: %d paths short, %d cells swapped" $round [llength $paths] $count]
    if {$count == 0} { break }
}
puts "Cells swapped to SLVT: $swapped"

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 2 "the Vt swap added $name"
    }
    if {[dict get $before $name] ne [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} {
        utl::error FLW 3 "the Vt swap changed the size or place of $name"
    }
}
if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
    utl::error FLW 4 "the Vt swap removed cells"
}

source flow/report_figures.tcl
write_db $::env(BUILD)/5_5_eco_vt.odb

# ============================================================================
# half_cycle.tcl : clk_core half-cycle setup slack and duty-cycle limit
# ============================================================================
# Environment: HALF_DB (routed database), HALF_SDC, and the flow's library
# and extraction settings. Writes one line per direction to stdout.

read_db $::env(HALF_DB)
source flow/libs.tcl

# Extraction of the routed database, as the flow's stages do it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(HALF_DB)] half_cycle.spef]
write_spef $spef

set ::clock_tree_built 1
read_sdc $::env(HALF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner ss $spef
read_spef -corner ff $spef

set clock  [get_clocks clk_core]
set period [get_property $clock period]

# A duty-cycle error of d moves the falling edge by d x period: a shorter
# high phase costs the rise-to-fall paths, a longer one the fall-to-rise
# paths
foreach {name from to} {rise_to_fall rise fall fall_to_rise fall rise} {
    set paths [find_timing_paths -path_delay max -corner ss \
                   -${from}_from $clock -${to}_to $clock -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "HALF_CYCLE FAIL $name: no path"
        exit 1
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "HALF_CYCLE %s slack %.2f ps period %.2f ps limit %.2f %% from %s to %s" \
              $name $slack $period [expr {100.0 * $slack / $period}] $start $end]
}

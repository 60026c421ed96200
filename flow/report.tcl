# ============================================================================
# report.tcl : slow-corner timing, size and Vt mix of a stage
# ============================================================================

set report_file $::env(BUILD)/reports/$::env(STAGE).rpt
file mkdir [file dirname $report_file]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by kind and by Vt
set counts [dict create cells 0 flops 0 buffers 0 taps 0 LVT 0 SLVT 0 cell_area 0.0 macro_area 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { dict incr counts flops }
    if {[regexp {^BUF} $name]} { dict incr counts buffers }
    dict incr counts [expr {[string match *_SL $name] ? "SLVT" : "LVT"}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilisation [expr {100 * ([dict get $counts cell_area] + [dict get $counts macro_area]) / $core_area}]

set report [open $report_file w]
puts $report [format "cells        %d (flops %d, buffers %d) and %d taps" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts buffers] [dict get $counts taps]]
puts $report [format "vt           LVT %d, SLVT %d (%.1f %%)" [dict get $counts LVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
puts $report [format "utilisation  %.2f %% of %.1f um2" $utilisation $core_area]

# Setup at SS with derates and uncertainty
set slow [sta::find_scene ss]
puts $report [format "setup ss     worst %.1f ps, total %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

# Worst endpoints with their logic depth, counted in cells from the startpoint
foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins [lreverse [$path pins]]
    set depth 0
    set start_cell [expr {[$start is_top_level_port] ? "" : [$start instance]}]
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
        if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" && [$pin instance] ne $start_cell} {
            incr depth
        }
    }
    puts $report [format "path         %8.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] \
        $depth [get_full_name $start] [get_full_name [lindex $pins end]]]
}
close $report
puts [exec cat $report_file]

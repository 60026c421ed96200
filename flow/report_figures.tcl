# ============================================================================
# report_figures.tcl : setup and hold by corner, cells and area
# ============================================================================

foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "slack %s      setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

set physical 0
set instances [[ord::get_db_block] getInsts]
foreach inst $instances {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr physical }
}
puts [format "instances     %d placed, %d taps and fill" [expr {[llength $instances] - $physical}] $physical]
report_design_area

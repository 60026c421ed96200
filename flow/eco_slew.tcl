# ============================================================================
# eco_slew.tcl : slew and hold misses left after the ECO's reroute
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

# The ECO's area recovery can size a repair buffer down below what its load
# needs after the ECO's own slew repair, and the ECO's reroute can leave a
# hold endpoint a fraction of a picosecond short. Each round repairs both on
# the extracted parasitics, routes every signal net again and extracts. Only
# endpoints that miss get a delay buffer, one for each 8 ps that they lack to
# the margin, so that the area stays within the final revision's limit. A
# round's reroute can leave a new miss, so up to three rounds are run, and a
# miss after the last one is left to sign-off, which reports it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rounds 3

proc cell_area {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Cells, taps and macros, as the utilisation limit counts them
proc used_area {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
        set used [expr {$used + [cell_area $inst]}]
    }
    return $used
}
define_process_corner -ext_model_index 0 X
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 0} {$round <= $rounds} {incr round} {
    set slew_misses [sta::max_slew_violation_count]
    set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "Round %d: %d slew misses, worst hold %.2f ps on extracted parasitics" $round $slew_misses $worst_hold]
    if {$slew_misses == 0 && $worst_hold >= 0} { break }
    if {$round == $rounds} {
        puts "Misses left after $rounds rounds"
        break
    }

    set hold_misses {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max 0] {
        set pin [get_full_name [[$path_end path] pin]]
        set lacking [expr {$::env(HOLD_MARGIN) - [sta::time_sta_ui [$path_end slack]]}]
        if {![dict exists $hold_misses $pin] || [dict get $hold_misses $pin] < $lacking} {
            dict set hold_misses $pin $lacking
        }
    }
    puts "Hold endpoints that miss: [dict size $hold_misses]"

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    set slew_margin 10
    repair_design -slew_margin $slew_margin
    set hold_buffers 0
    dict for {pin lacking} $hold_misses {
        for {set count 0} {$count < ceil($lacking / 8.0)} {incr count} {
            insert_buffer -buffer_cell $::env(HOLD_BUFFER) -load_pins [get_pins $pin] \
                -buffer_name eco_slew_hold_buffer -net_name eco_slew_hold_net
            incr hold_buffers
        }
    }
    puts "Hold buffers from extracted slack: $hold_buffers"

    # Area back under the utilisation limit
    # The final revision ends its ECO within a few um2 of its limit, so what
    # this round adds is taken back from repair buffers sized for slew alone.
    # A BUFx16f whose output slew and setup slack leave ample room becomes a
    # BUFx12f, those with the lowest slew first, until the cells, taps and
    # macros fit the limit with 1 um2 to spare for a later round.
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set used [used_area $block]
    set allowed [expr {$::env(UTILISATION_LIMIT_PCT) / 100.0 * $core_area - 1.0}]
    set candidates {}
    if {$used > $allowed} {
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^BUFx16f_ASAP7_75t_(S?L)$} $master -> vt]} { continue }
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} { continue }
            set pin [get_pins [$inst getName]/Y]
            set slew [get_property $pin slew_max]
            if {$slew < 100 && [get_property $pin slack_max] > 50} {
                lappend candidates [list $slew $inst BUFx12f_ASAP7_75t_$vt]
            }
        }
    }
    set downsized 0
    foreach entry [lsort -real -index 0 $candidates] {
        if {$used <= $allowed} { break }
        lassign $entry slew inst smaller
        set before_area [cell_area $inst]
        replace_cell [$inst getName] $smaller
        set used [expr {$used - $before_area + [cell_area $inst]}]
        incr downsized
    }
    puts [format "Buffers sized down for area: %d, utilisation %.3f%%" $downsized [expr {100.0 * $used / $core_area}]]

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

    # Extraction drops the router's patches, so the database is written first
    write_db $::env(BUILD)/5_4_eco_slew.odb
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(BUILD)/5_4_eco_slew.spef
    read_spef -corner ss $::env(BUILD)/5_4_eco_slew.spef
    read_spef -corner ff $::env(BUILD)/5_4_eco_slew.spef
    source flow/report_figures.tcl
}

if {$round == 0} {
    puts "Nothing to repair"
    file copy -force $::env(BUILD)/5_3_eco.odb $::env(BUILD)/5_4_eco_slew.odb
    file copy -force $::env(BUILD)/5_3_eco.spef $::env(BUILD)/5_4_eco_slew.spef
}

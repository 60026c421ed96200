# ============================================================================
# period_paths.tcl : clk_core setup paths by group, unit and loop
# ============================================================================
# Static timing at SS, at the period that the SDC sets. Environment:
# PERIOD_DB, PERIOD_SDC, PERIOD_OUT, PERIOD_SPEF (empty for placement
# parasitics), SS_LIBS, MACRO_LIBS, SETRC_TCL, CLOCK_WIRE_LAYER.

# Limits and budgets
set threads        4
set uncertainty    27
set worst_count    15
set ingress_budget 400
set framer_budget  320
set everything     100000000

set_thread_count $threads
read_db $::env(PERIOD_DB)
define_corners ss
foreach library [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $library
}

# Extracted parasitics go in before the SDC, whose port budgets read the
# clock arrivals, and again after it, as sign-off reads them
set spef ""
if {[info exists ::env(PERIOD_SPEF)]} { set spef $::env(PERIOD_SPEF) }
if {$spef ne ""} {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(PERIOD_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $::env(SETRC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "estimate_parasitics -placement"
}

# Output folder and clock
set out $::env(PERIOD_OUT)
file mkdir $out
set clock  [get_clocks clk_core]
set period [get_property $clock period]
set half   [expr {$period / 2.0}]

# ============================================================================
# Names
# ============================================================================
# Unit of a register
proc unit_of {name} {
    regsub {\$_.*$} $name {} name
    set levels {}
    foreach level [lrange [split $name .] 0 end-1] {
        if {![string match g_* $level]} { lappend levels $level }
    }
    if {[llength $levels] == 0} { return top }
    return [join [lrange $levels 0 1] .]
}

# Register without bit index
proc word_of {name} {
    regsub {\$_.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

# Port, macro or register
proc kind_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return macro }
    return register
}

# Picoseconds from seconds
proc picoseconds {seconds} { sta::time_sta_ui $seconds }

# ============================================================================
# Delay split of one path
# ============================================================================
# A query of pin arrivals drops the path ends that the timer has found, so
# each path is first copied out, and split only once all are copied
proc path_record {end} {
    set points [get_property $end points]
    set first  [get_property [lindex $points 0] pin]
    regexp {^\S+ \S+ \S+ \S+ ([v^])} [[lindex $points 0] tag] -> mark

    # Launching clock pin
    set clock_pin ""
    if {![$first is_top_level_port]} {
        set iterator [[lindex [$first vertices] 0] in_edge_iterator]
        while {[$iterator has_next]} {
            set edge [$iterator next]
            if {[$edge role] eq "Reg Clk to Q"} { set clock_pin [get_full_name [$edge from_pin]] }
        }
        $iterator finish
    }

    # Arrival at each pin
    set steps {}
    foreach point $points {
        set pin [get_property $point pin]
        set cell_output [expr {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"}]
        lappend steps [list $cell_output [get_property $point arrival]]
    }
    set target_edge [expr {[$end is_path_delay] ? "" : [picoseconds [[$end target_clk_edge] time]]}]
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    return [list mark $mark clock_pin $clock_pin steps $steps target_edge $target_edge \
        setup [picoseconds [$end margin]] required [picoseconds [$end data_required_time]] text $text]
}

# Launch is the clock latency at the launching pin (at a port, its external
# arrival), capture the capture latency with reconvergence credit, cells
# include clock-to-output: slack = edges - uncertainty - setup + capture
# - launch - cells - wires
proc path_split {record} {
    global period half uncertainty
    dict with record {}
    set launch_edge [expr {$mark eq "^" ? 0.0 : $half}]
    set arrival [lindex $steps 0 1]
    set clock_arrival $arrival
    if {$clock_pin ne ""} {
        set clock_arrival [get_property [get_pins $clock_pin] [expr {$mark eq "^" ? "arrival_max_rise" : "arrival_max_fall"}]]
    }

    # Cells and wires
    set cells [expr {$arrival - $clock_arrival}]
    set wires 0.0
    set depth 0
    set previous $arrival
    foreach step [lrange $steps 1 end] {
        lassign $step cell_output time
        if {$cell_output} {
            set cells [expr {$cells + $time - $previous}]
            incr depth
        } else {
            set wires [expr {$wires + $time - $previous}]
        }
        set previous $time
    }

    # Capture side
    set launch [expr {$clock_arrival - $launch_edge}]
    if {$target_edge eq ""} {
        set capture ""
        set edges ""
    } else {
        set capture_edge [expr {$target_edge > $launch_edge ? $target_edge : $target_edge + $period}]
        set capture [expr {$required + $setup + $uncertainty - $capture_edge}]
        set edges [expr {$capture_edge - $launch_edge}]
    }
    return [list depth $depth launch $launch capture $capture cells $cells wires $wires setup $setup edges $edges]
}

# ============================================================================
# Setup endpoints
# ============================================================================
# Path report format
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 2 > $out/worst_by_group.rpt

# Worst path per endpoint
set worst {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count $everything -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [picoseconds [$end slack]]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} { continue }
    dict set worst $endpoint [list $slack $end]
}

set rows {}
set ends_by_name {}
dict for {endpoint entry} $worst {
    lassign $entry slack end
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set start_kind [kind_of $start_pin]
    set end_kind   [kind_of $end_pin]
    set target [$end target_clk]
    set capture_clock [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    set start_clock [get_property $end startpoint_clock]
    set launch_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
    set role [$end check_role]
    set start_name [expr {$start_kind eq "port" ? [get_full_name $start_pin] : [get_full_name [$start_pin instance]]}]
    set end_name   [expr {$end_kind eq "port" ? [get_full_name $end_pin] : [get_full_name [$end_pin instance]]}]
    set end_cell   [expr {$end_kind eq "port" ? "" : [get_property [get_cells $end_name] ref_name]}]

    # Group, first match
    if {[$end is_path_delay]} {
        set group "max_delay bound"
    } elseif {$role in {recovery removal}} {
        set group "reset recovery"
    } elseif {[string match ICG* $end_cell]} {
        set group "clock gate enable"
    } elseif {$end_kind eq "macro"} {
        set group "macro setup"
    } elseif {$start_kind eq "macro"} {
        set group "macro access"
    } elseif {$start_kind eq "port" && $end_kind eq "port"} {
        set group "input to output"
    } elseif {$start_kind eq "port"} {
        set group "input to register"
    } elseif {$end_kind eq "port"} {
        set group "register to output"
    } else {
        set group "register to register"
    }

    set unit [expr {$end_kind eq "port" ? "(output ports)" : [unit_of $end_name]}]
    set loop [expr {$start_kind eq "register" && $end_kind eq "register" && [word_of $start_name] eq [word_of $end_name]}]
    lappend rows [list $slack $endpoint $start_name $end_name $group $unit $loop $capture_clock $launch_clock $role]
    dict set ends_by_name $endpoint $end
}
set rows [lsort -real -index 0 $rows]

# Endpoint table
set table [open $out/endpoints.tsv w]
puts $table [join {slack_ps endpoint start_instance end_instance group unit self_loop capture_clock launch_clock check} \t]
foreach row $rows {
    puts $table [join [lreplace $row 0 0 [format %.2f [lindex $row 0]]] \t]
}
close $table

# clk_core endpoints only
set core_rows  [lmap row $rows { if {[lindex $row 7] ne "clk_core"} { continue }; set row }]
set other_rows [lmap row $rows { if {[lindex $row 7] eq "clk_core"} { continue }; set row }]
set failing    [lmap row $core_rows { if {[lindex $row 0] >= 0} { continue }; set row }]

# ============================================================================
# Report
# ============================================================================
set report [open $out/tables.md w]
puts $report "Database: $::env(PERIOD_DB)"
puts $report "Parasitics: $parasitics"
puts $report "SDC: $::env(PERIOD_SDC) (clk_core period [format %.2f $period] ps)"
puts $report "Corner: SS only, [llength $rows] setup endpoints, [llength $core_rows] captured by clk_core"
puts $report ""

# Figures by group
set groups {}
foreach row $core_rows {
    lassign $row slack endpoint start_name end_name group
    if {![dict exists $groups $group]} { dict set groups $group [list 0 0 "" 0.0] }
    lassign [dict get $groups $group] count failures worst_slack negative_total
    incr count
    if {$slack < 0} { incr failures; set negative_total [expr {$negative_total + $slack}] }
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
    dict set groups $group [list $count $failures $worst_slack $negative_total]
}
set total_negative 0.0
foreach row $failing { set total_negative [expr {$total_negative + [lindex $row 0]}] }
puts $report "### Setup of clk_core by group"
puts $report ""
puts $report "| Group | Endpoints | Failing | WNS (ps) | TNS (ps) |"
puts $report "|---|---:|---:|---:|---:|"
puts $report [format "| **all clk_core** | %d | %d | %.1f | %.1f |" [llength $core_rows] [llength $failing] [lindex $core_rows 0 0] $total_negative]
foreach group {"register to register" "input to register" "register to output" "input to output" "macro access" "macro setup" "clock gate enable" "reset recovery" "max_delay bound"} {
    if {![dict exists $groups $group]} {
        puts $report "| $group | 0 | 0 | - | - |"
        continue
    }
    lassign [dict get $groups $group] count failures worst_slack negative_total
    puts $report [format "| %s | %d | %d | %.1f | %.1f |" $group $count $failures $worst_slack $negative_total]
}
if {[llength $other_rows]} {
    set other_failures [llength [lmap row $other_rows { if {[lindex $row 0] >= 0} { continue }; set row }]]
    puts $report [format "| other captures (clk_cfg, unclocked) | %d | %d | %.1f | - |" [llength $other_rows] $other_failures [lindex $other_rows 0 0]]
}
puts $report ""

# Figures by unit
set units {}
foreach row $failing {
    lassign $row slack endpoint start_name end_name group unit loop
    if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack 0.0 0] }
    lassign [dict get $units $unit] count worst_slack negative_total loops
    dict set units $unit [list [incr count] [expr {min($worst_slack, $slack)}] [expr {$negative_total + $slack}] [expr {$loops + $loop}]]
}
set ranked [lsort -real -index 3 [lmap {unit figures} $units { list $unit {*}$figures }]]
puts $report "### Failing clk_core endpoints by unit"
puts $report ""
puts $report "| Unit | Failing | Worst (ps) | TNS (ps) | Self loops |"
puts $report "|---|---:|---:|---:|---:|"
set loop_count 0
foreach entry $ranked {
    lassign $entry unit count worst_slack negative_total loops
    incr loop_count $loops
    puts $report [format "| %s | %d | %.1f | %.1f | %d |" $unit $count $worst_slack $negative_total $loops]
}
puts $report [format "| **all** | %d | %s | %.1f | %d |" [llength $failing] \
    [expr {[llength $failing] ? [format %.1f [lindex $failing 0 0]] : "-"}] $total_negative $loop_count]
puts $report ""

# Worst paths and loops
set loops [lmap row $failing { if {![lindex $row 6]} { continue }; set row }]
set selections [list "Worst $worst_count clk_core endpoints" [lrange $core_rows 0 [expr {$worst_count - 1}]] \
                     "Worst $worst_count self loops" [lrange $loops 0 [expr {$worst_count - 1}]]]
set records {}
foreach {title selection} $selections {
    foreach row $selection {
        set endpoint [lindex $row 1]
        if {![dict exists $records $endpoint]} {
            dict set records $endpoint [path_record [dict get $ends_by_name $endpoint]]
        }
    }
}
foreach {title selection} $selections {
    puts $report "### $title"
    puts $report ""
    puts $report "| # | Start | End | Group | Loop | Slack | Depth | Edges | Launch | Capture | Skew | Cells | Wires | Setup |"
    puts $report "|---:|---|---|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|"
    set index 0
    foreach row $selection {
        lassign $row slack endpoint start_name end_name group unit loop
        set split [path_split [dict get $records $endpoint]]
        dict with split {}
        set skew [expr {$capture eq "" ? "-" : [format %.1f [expr {$capture - $launch}]]}]
        puts $report [format "| %d | %s | %s | %s | %s | %.1f | %d | %s | %.1f | %s | %s | %.1f | %.1f | %.1f |" \
            [incr index] $start_name $endpoint $group [expr {$loop ? "yes" : "no"}] $slack $depth \
            [expr {$edges eq "" ? "-" : [format %.1f $edges]}] $launch \
            [expr {$capture eq "" ? "-" : [format %.1f $capture]}] $skew $cells $wires $setup]
    }
    puts $report ""
}

# Port budgets
puts $report "### Port paths"
puts $report ""
puts $report "| Ports | Paths | Failing endpoints | Worst slack (ps) | Available inside (ps) | Used inside (ps) | Worst path |"
puts $report "|---|---:|---:|---:|---:|---:|---|"
foreach {label direction pattern budget} [list "in_* inputs"   input  in_*  $ingress_budget \
                                               "in_* outputs"  output in_*  $ingress_budget \
                                               "odu_* inputs"  input  odu_* $framer_budget \
                                               "odu_* outputs" output odu_* $framer_budget] {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    set available [expr {$period - $uncertainty - $budget}]
    if {[llength $ports] == 0} {
        puts $report [format "| %s | 0 | - | - | %.1f | - | no ports |" $label $available]
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [sta::find_timing_paths -path_delay max $side $ports -group_path_count $everything -endpoint_path_count 1]
    set ends [lmap end $ends { if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "clk_core"} { continue }; set end }]
    if {[llength $ends] == 0} {
        puts $report [format "| %s | 0 | - | - | %.1f | - | no clk_core path |" $label $available]
        continue
    }
    set failures 0
    set first ""
    foreach end $ends {
        set slack [picoseconds [$end slack]]
        if {$slack < 0} { incr failures }
        if {$first eq "" || $slack < [picoseconds [$first slack]]} { set first $end }
    }
    set slack [picoseconds [$first slack]]
    puts $report [format "| %s | %d | %d | %.1f | %.1f | %.1f | %s -> %s |" $label [llength $ends] $failures $slack $available \
        [expr {$available - $slack}] [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
}
puts $report ""

# Hold at SS
set hold_ends [sta::find_timing_paths -path_delay min -group_path_count $everything -endpoint_path_count 1 -slack_max 0]
set hold_names {}
foreach end $hold_ends { dict set hold_names [get_full_name [get_property $end endpoint]] 1 }
puts $report "### Hold at SS"
puts $report ""
puts $report [format "Worst hold slack %.1f ps, %d endpoints below zero (SS corner, hold uncertainty from the SDC)" \
    [picoseconds [sta::worst_slack_cmd min]] [dict size $hold_names]]
puts $report ""
close $report

# ============================================================================
# Full paths
# ============================================================================
set paths [open $out/worst_paths.rpt w]
dict for {endpoint record} $records {
    puts $paths [dict get $record text]
}
close $paths

puts [format "period %.2f ps  wns %.2f ps  tns %.1f ps  failing %d  self loops %d" \
    $period [lindex $core_rows 0 0] $total_negative [llength $failing] $loop_count]

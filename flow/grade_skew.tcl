# ============================================================================
# grade_skew.tcl : clk_core skew of the speed grade, balanced by Vt
# ============================================================================
# flow/cts.tcl builds the tree on placement estimates, and the grade's
# routed tree has its early tail in whole gated branches (the head
# scheduler's pair registers, the segmenter, the FCS unit's first stage,
# the pair buffer and the ingress port's hold register), 15 to 20 ps before
# the mean, with its latest sinks 28 ps after it. Every clock buffer and gate
# is SLVT. This stage reads the last routed database with the extraction of
# its last route, which a swap between Vt twins keeps, since the twins share
# their layout but the implant. While the skew exceeds SKEW_TARGET, the
# earliest sink's clock path gives one cell back to its LVT twin: the one
# nearest the root whose sinks all lie at least 12 ps before the latest
# sink. A swap stays only if the latest sink is not later, no more sinks lie
# outside the target and either fewer do or the earliest is later, and setup
# and hold at both corners keep SKEW_SLACK_FLOOR ps, or their slack before the
# stage if that is less; a cell whose swap fails is not tried again. No cell
# moves, changes size or is added, and no wire changes.

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/5_6_hold.odb
source flow/libs.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# The wires of the last route, which the Vt and hold stages keep
read_spef -corner ss $::env(BUILD)/5_4_eco_slew.spef
read_spef -corner ff $::env(BUILD)/5_4_eco_slew.spef
source flow/report_figures.tcl

set block  [ord::get_db_block]
set target $::env(SKEW_TARGET)
set floor  $::env(SKEW_SLACK_FLOOR)
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# ============================================================================
# Sink latencies, counted as the own clock check counts them
# ============================================================================
# A falling-edge flop counts from the falling edge. The macros' clock pins
# count with the registers.
proc sink_latency {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDFL|DFFL)} $cell]} {
        return [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    }
    return [get_property $pin arrival_max_rise]
}

# Sinks are named as the database names them, "instance/pin", and
# ::sink_pins keeps the timer's pin of each
proc db_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc all_sinks {} {
    set ::sink_pins {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        dict set ::sink_pins [db_name $pin] $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input"} { continue }
            if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} { continue }
            dict set ::sink_pins [db_name $pin] $pin
        }
    }
    return [dict keys $::sink_pins]
}

proc latencies {names} {
    set result {}
    foreach name $names { dict set result $name [sink_latency [dict get $::sink_pins $name]] }
    return $result
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_spread {label latencies} {
    set values [dict values $latencies]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set first ""
    set last ""
    dict for {pin latency} $latencies {
        if {$latency == $earliest && $first eq ""} { set first $pin }
        if {$latency == $latest && $last eq ""} { set last $pin }
    }
    puts [format "%s: %d sinks, earliest %.1f ps (%s), mean %.1f ps, latest %.1f ps (%s), skew %.1f ps" \
        $label [llength $values] $earliest $first [mean $values] $latest $last [expr {$latest - $earliest}]]
    return [expr {$latest - $earliest}]
}

# ============================================================================
# Clock paths
# ============================================================================
proc clock_output {inst} {
    foreach name {Y GCLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

proc sinks_below {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[regexp {^(BUF|ICG)} [$master getName]] && [clock_output $inst] ne "NULL"} {
            lappend pins {*}[sinks_below [clock_output $inst]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

# Nets from this one up to the clock port's, that one left out
proc nets_above {net} {
    set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
    set nets {}
    for {set depth 0} {$depth < 40 && $net ne "NULL" && $net ne $port_net} {incr depth} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { break }
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    return $nets
}

proc worst {kind} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# ============================================================================
# Swaps
# ============================================================================
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]
}

set sinks [all_sinks]
set now [latencies $sinks]
set skew_before [report_spread "Before" $now]
set latest [tcl::mathfunc::max {*}[dict values $now]]
set setup_floor [expr {min($floor, [worst max])}]
set hold_floor [expr {min($floor, [worst min])}]
puts [format "Floors: setup %.1f ps, hold %.1f ps" $setup_floor $hold_floor]

proc outside {latencies low} {
    set count 0
    foreach value [dict values $latencies] { if {$value < $low} { incr count } }
    return $count
}

set tried {}
set swaps {}
set rejected 0
for {set step 0} {$step < 400} {incr step} {
    set values [dict values $now]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$latest - $earliest <= $target} { break }
    set low [expr {$latest - $target}]
    set first ""
    dict for {pin latency} $now {
        if {$latency == $earliest} { set first $pin; break }
    }

    # Cells on the earliest sink's clock path, from the root down
    set path [lreverse [nets_above [[sta::sta_to_db_pin [dict get $::sink_pins $first]] getNet]]]
    set chosen ""
    foreach net $path {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [dict exists $tried [$inst getName]]} { continue }
        set below [sinks_below $net]
        set highest [tcl::mathfunc::max {*}[lmap pin $below {dict get $now $pin}]]
        if {$highest > $latest - 12.0} { continue }
        set chosen $inst
        break
    }
    if {$chosen eq ""} {
        puts [format "No cell left to swap on the path of %s (%.1f ps)" $first $earliest]
        break
    }
    set name [$chosen getName]
    set master [[$chosen getMaster] getName]
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    dict set tried $name 1
    if {[get_lib_cells -quiet */$twin] eq ""} { continue }

    set count [outside $now $low]
    replace_cell $name $twin
    set trial [latencies $sinks]
    set trial_latest [tcl::mathfunc::max {*}[dict values $trial]]
    set setup [worst max]
    set hold [worst min]
    set trial_earliest [tcl::mathfunc::min {*}[dict values $trial]]
    set trial_count [outside $trial $low]
    if {$trial_latest > $latest + 0.05 || $trial_count > $count
        || ($trial_count == $count && $trial_earliest <= $earliest + 0.05)
        || $setup < $setup_floor || $hold < $hold_floor} {
        replace_cell $name $master
        incr rejected
        puts [format "Kept   %-64s SLVT: latest %.1f ps, %d sinks early, setup %.1f ps, hold %.1f ps" \
            $name $trial_latest [outside $trial $low] $setup $hold]
        continue
    }
    set now $trial
    lappend swaps $name
    puts [format "Swapped %-63s to %s: earliest %.1f ps, %d sinks early, setup %.1f ps, hold %.1f ps" \
        $name $twin [tcl::mathfunc::min {*}[dict values $now]] [outside $now $low] $setup $hold]
}
puts "Clock cells returned to LVT: [llength $swaps], swaps kept back: $rejected"
set skew_after [report_spread "After" [latencies $sinks]]
source flow/report_figures.tcl

# ============================================================================
# Checks
# ============================================================================
if {[worst max] < $setup_floor || [worst min] < $hold_floor} {
    utl::error FLW 9 [format "setup %.1f ps or hold %.1f ps under the floors" [worst max] [worst min]]
}
if {$skew_after > $skew_before} {
    utl::error FLW 10 [format "skew %.1f ps is more than %.1f ps before the stage" $skew_after $skew_before]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getWidth] {*}[$inst getLocation]]} {
        utl::error FLW 11 "the skew stage changed the size or place of $name"
    }
}
if {[llength [dict keys $before]] != [llength [$block getInsts]]} {
    utl::error FLW 12 "the skew stage added or removed cells"
}
write_db $::env(BUILD)/5_7_skew.odb

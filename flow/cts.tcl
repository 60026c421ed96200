# ============================================================================
# cts.tcl : clock trees, macro clock pins, repair after the tree
# ============================================================================

# The tree builder finds no layout for its dummy loads with a second corner
# loaded (CTS-0118), so this session reads the slow corner alone
set_thread_count $::env(THREADS)
read_db $::env(BUILD)/3_5_stitch.odb
define_corners ss
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE)
source flow/constraints.tcl

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# The tree builder gives macros a tree of their own, clocked well ahead of the
# flops. Their clock pins are taken off before the tree and hung on its
# register leaves after it.
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] >= 0} {
            set iterm [$inst findITerm [get_property $pin lib_pin_name]]
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "Macro clock pins: [llength $macro_clock_pins]"

# ============================================================================
# Clock trees
# ============================================================================
# The clock port's own buffer drives the whole tree, so it gets the root size
foreach iterm [$core_clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] BUFx16f_ASAP7_75t_L
    }
}

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

# The builder delays the register tree to meet the gated branches. The gated
# branches are balanced below by moving their clock gates instead, so its
# delay buffers are taken out.
foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} { continue }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} { continue }
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}

set_propagated_clock [all_clocks]

# ============================================================================
# Macro clock pins and clock gates on the register tree
# ============================================================================
# The builder roots the gated branches at the clock pin, away from the
# register leaves. Each clock gate is moved, and each macro clock pin hung
# through a buffer of its own, onto the net on the path to its nearest
# ungated leaf that brings its sinks closest to the mean leaf arrival.
proc ungated_core_net {net core_clock_net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $core_clock_net} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

proc clock_pins_below {net} {
    set pins {}
    if {$net eq "NULL"} { return $pins }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend pins {*}[clock_pins_below [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

# Nets from this one up to the clock port's buffer, the port net left out
proc nets_above {net core_clock_net} {
    set nets {}
    while {$net ne $core_clock_net} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { break }
        set net [$input getNet]
    }
    return $nets
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set leaf_buffers {}
set leaf_pins {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clknet* [$net getName]]} { continue }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            lappend pins "[[$iterm getInst] getName]/CLK"
        }
    }
    if {[llength $pins] > 0 && [ungated_core_net $net $core_clock_net]} {
        lappend leaf_buffers $inst
        lappend leaf_pins {*}$pins
    }
}

proc nearest_leaf {x y leaf_buffers} {
    set best ""
    foreach inst $leaf_buffers {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    return [lindex $best 1]
}

# Hung inputs: {input pin, sinks measured, candidate nets from the leaf up}
set hung {}
set dbu [$block getDbUnitsPerMicron]
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf [nearest_leaf $pin_x $pin_y $leaf_buffers]
    set branch [[$leaf findITerm A] getNet]
    $iterm connect $branch
    lassign [$leaf getLocation] x y
    set location [list [expr {($x + $pin_x) / 2.0 / $dbu}] [expr {($y + $pin_y) / 2.0 / $dbu}]]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set index [llength $hung]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -location $location -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index
    set buffer [$block findInst [get_full_name [get_cells macro_clock_buffer_$index*]]]
    lappend hung [list [$buffer findITerm A] [list $pin_name] [lrange [nets_above $branch $core_clock_net] 0 3]]
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set clock_input [$inst findITerm CLK]
    if {![ungated_core_net [$clock_input getNet] $core_clock_net]} { continue }
    lassign [$inst getLocation] x y
    set leaf [nearest_leaf $x $y $leaf_buffers]
    set sinks [clock_pins_below [[$inst findITerm GCLK] getNet]]
    lappend hung [list $clock_input $sinks [nets_above [[$leaf findITerm Y] getNet] $core_clock_net]]
}
puts "Hung on the register tree: [llength $macro_clock_pins] macro clock pins, [expr {[llength $hung] - [llength $macro_clock_pins]}] clock gates"
detailed_placement

estimate_parasitics -placement
set target [mean_arrival $leaf_pins]
puts [format "Register leaf arrival: mean %.1f ps over %d pins" $target [llength $leaf_pins]]

# Clock gates: every depth below the clock port's buffer is tried on all of
# them at once, and each keeps the depth that brings its flops nearest the
# target
set gate_entries [lrange $hung [llength $macro_clock_pins] end]
set trials {}
for {set depth 0} {$depth < 4} {incr depth} {
    foreach entry $gate_entries {
        lassign $entry input sinks candidates
        set from_root [lreverse $candidates]
        $input disconnect
        $input connect [lindex $from_root [expr {min($depth, [llength $from_root] - 1)}]]
    }
    estimate_parasitics -placement
    foreach entry $gate_entries {
        set arrival [mean_arrival [lindex $entry 1]]
        dict lappend trials [lindex $entry 0] [list [expr {abs($arrival - $target)}] $depth]
    }
}
foreach entry $gate_entries {
    lassign $entry input sinks candidates
    set from_root [lreverse $candidates]
    set depth [lindex [lsort -real -index 0 [dict get $trials $input]] 0 1]
    $input disconnect
    $input connect [lindex $from_root [expr {min($depth, [llength $from_root] - 1)}]]
}

# Macro buffers: every level and size is tried on all of them at once, and
# each keeps the pair that brings its pin nearest the target
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_entries [lrange $hung 0 [expr {[llength $macro_clock_pins] - 1}]]
set trials {}
for {set level 0} {$level < 4} {incr level} {
    foreach size $sizes {
        foreach entry $macro_entries {
            lassign $entry input sinks candidates
            $input disconnect
            $input connect [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
            replace_cell [[$input getInst] getName] $size
        }
        estimate_parasitics -placement
        foreach entry $macro_entries {
            set arrival [mean_arrival [lindex $entry 1]]
            dict lappend trials [lindex $entry 0] [list [expr {abs($arrival - $target)}] $level $size]
        }
    }
}
foreach entry $macro_entries {
    lassign $entry input sinks candidates
    lassign [lindex [lsort -real -index 0 [dict get $trials $input]] 0] error level size
    $input disconnect
    $input connect [lindex $candidates [expr {min($level, [llength $candidates] - 1)}]]
    replace_cell [[$input getInst] getName] $size
}
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry input sinks
    puts [format "%-44s %-20s %-32s %.1f ps" [lindex $sinks 0] [[[$input getInst] getMaster] getName] \
        [[$input getNet] getName] [mean_arrival $sinks]]
}

# Tree buffers left without loads by the moves go
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} { continue }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
        }
    }
}
detailed_placement

estimate_parasitics -placement
report_clock_latency -clock clk_core
report_cts
write_db $::env(BUILD)/4_1_cts.odb

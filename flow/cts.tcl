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
        replace_cell [$inst getName] BUFx16f_ASAP7_75t_SL
    }
}

# The clock gates are sized up to SLVT ICGx4 before the tree. The ICGx2 of
# synthesis drove each gated branch through 35 to 45 ps, and the builder then
# delayed the whole register tree by as much to balance it.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] $::env(CLOCK_GATE_CELL)
    }
}

# SLVT buffers take about 45 ps off the insertion delay. The builder balances
# the gated branches against the register tree with delay buffers of its own,
# and adds no dummy loads, which cost area and balance nothing here.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_max_diameter 25 \
    -sink_clustering_size 10 \
    -balance_levels \
    -dont_use_dummy_load \
    -apply_ndr none

# ============================================================================
# Branch buffers toward their loads
# ============================================================================
# The builder leaves some branch buffers far from the leaves they drive, with
# several long wires fanning out at the end (the west edge beside the ingress
# store). Such a buffer is moved most of the way to its loads, so that one
# wire runs out to it and its own wires stay short.
set dbu [$block getDbUnitsPerMicron]
set move_distance 25
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} { continue }
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$output_net eq "NULL" || $input_net eq "NULL"} { continue }
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$output_net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
    if {$loads == 0} { continue }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set load_x [expr {$sum_x / $loads}]
    set load_y [expr {$sum_y / $loads}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
    if {$distance < $move_distance} { continue }
    set new_x [expr {int($load_x + 0.25 * ($driver_x - $load_x))}]
    set new_y [expr {int($load_y + 0.25 * ($driver_y - $load_y))}]
    $inst setLocation $new_x $new_y
    incr moved
}
puts "Branch buffers moved toward their loads: $moved"
detailed_placement

# The builder hangs a few flops straight on branch nets, a level above the
# leaves and 20 ps early. Each moves to the nearest leaf of its branch.
set moved_flops 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set leaves {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend leaves [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
            lappend flops $iterm
        }
    }
    if {[llength $leaves] == 0 || [llength $flops] == 0} { continue }
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
        }
        $iterm disconnect
        $iterm connect [[[lindex $best 1] findITerm Y] getNet]
        incr moved_flops
    }
}
puts "Flops moved from branch nets to leaves: $moved_flops"

set_propagated_clock [all_clocks]

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================
# Each macro clock pin is hung through a buffer of its own onto the path to
# its nearest ungated leaf, at the level and size that bring it closest to
# the mean register arrival.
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

# A falling-edge flop counts from the falling edge
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
proc sink_latency {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDFL|DFFL)} $cell]} {
        return [expr {[get_property $pin arrival_max_fall] - $::half_period}]
    }
    return [get_property $pin arrival_max_rise]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [sink_latency [get_pins $pin]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk_core -clock_pins] { lappend pins [get_full_name $pin] }
    return $pins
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

# ============================================================================
# Late leaves on spine buffers
# ============================================================================
# The leaves at the west edge and between the ingress-store columns sit at the
# end of the builder's longest branches, 30 to 45 ps after the mean. Late
# ungated leaves are grouped by place, and each group gets a spine buffer of
# its own at its centre, hung on whichever nearby register-tree net brings
# the group nearest the mean register arrival.
set spine_lateness 15
set spine_radius   45
set spine_choices  12
estimate_parasitics -placement
set target [mean_arrival [register_pins]]

set late_leaves {}
foreach inst $leaf_buffers {
    if {![string match clkbuf_leaf* [$inst getName]]} { continue }
    set pins [clock_pins_below [[$inst findITerm Y] getNet]]
    if {[llength $pins] > 0 && [mean_arrival $pins] > $target + $spine_lateness} {
        lappend late_leaves [list $inst $pins]
    }
}

set groups {}
set remaining $late_leaves
while {[llength $remaining] > 0} {
    lassign [[lindex $remaining 0 0] getLocation] seed_x seed_y
    set members {}
    set rest {}
    foreach leaf $remaining {
        lassign [[lindex $leaf 0] getLocation] x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $spine_radius * $dbu} {
            lappend members $leaf
        } else {
            lappend rest $leaf
        }
    }
    lappend groups $members
    set remaining $rest
}

set tree_buffers {}
foreach inst $leaf_buffers {
    set tree_net [[$inst findITerm A] getNet]
    while {$tree_net ne "NULL" && $tree_net ne $core_clock_net} {
        set driver [$tree_net getFirstOutput]
        if {$driver eq "NULL"} { break }
        set driver_inst [$driver getInst]
        if {[string match clkbuf* [$driver_inst getName]]} { dict set tree_buffers [$driver_inst getName] $driver_inst }
        set input [$driver_inst findITerm A]
        if {$input eq "NULL"} { break }
        set tree_net [$input getNet]
    }
}
set tree_buffers [dict values $tree_buffers]

set spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spine_index 0
foreach members $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach leaf $members {
        lassign [[lindex $leaf 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins {*}[lindex $leaf 1]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]

    set parent [[[lindex $members 0 0] findITerm A] getNet]
    set spine [odb::dbInst_create $block $spine_master clock_spine_$spine_index]
    $spine setLocation $centre_x $centre_y
    $spine setPlacementStatus PLACED
    set spine_net [odb::dbNet_create $block clock_spine_net_$spine_index]
    $spine_net setSigType CLOCK
    [$spine findITerm Y] connect $spine_net
    foreach leaf $members {
        set leaf_input [[lindex $leaf 0] findITerm A]
        $leaf_input disconnect
        $leaf_input connect $spine_net
    }
    set spine_input [$spine findITerm A]
    $spine_input connect $parent

    set nearest {}
    foreach driver $tree_buffers {
        lassign [$driver getLocation] x y
        lappend nearest [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] [[$driver findITerm Y] getNet]]
    }
    set best [list 1e9 $parent]
    foreach net [concat [list $parent] [lmap entry [lrange [lsort -real -index 0 $nearest] 0 $spine_choices-1] {lindex $entry 1}]] {
        $spine_input disconnect
        $spine_input connect $net
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $pins] - $target)}]
        if {$error < [lindex $best 0]} { set best [list $error $net] }
    }
    $spine_input disconnect
    $spine_input connect [lindex $best 1]
    puts [format "Spine %d: %d leaves on %s, %.1f ps from the mean" $spine_index [llength $members] [[lindex $best 1] getName] [lindex $best 0]]
    incr spine_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Late clock gates on earlier taps
# ============================================================================
# The builder balances a gated branch by delay buffers ahead of its gate,
# sized on its own estimate. Where the gate's registers still arrive late
# (the final revision's word gates in the inserter, 25 to 30 ps after the
# mean), the gate's clock input is tried on each net above it, past the
# delay buffers, and on the nearest register-tree nets. Each late gate keeps
# the net that brings its registers nearest the mean register arrival.
set gate_lateness 10
set gate_choices  8
set target [mean_arrival [register_pins]]
set late_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set pins [clock_pins_below [[$inst findITerm GCLK] getNet]]
    if {[llength $pins] == 0} { continue }
    set lateness [expr {[mean_arrival $pins] - $target}]
    if {$lateness <= $gate_lateness} { continue }
    set input [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set nearest {}
    foreach driver $tree_buffers {
        lassign [$driver getLocation] driver_x driver_y
        lappend nearest [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] [[$driver findITerm Y] getNet]]
    }
    set candidates [nets_above [$input getNet] $core_clock_net]
    foreach entry [lrange [lsort -real -index 0 $nearest] 0 $gate_choices-1] {
        if {[lsearch -exact $candidates [lindex $entry 1]] < 0} { lappend candidates [lindex $entry 1] }
    }
    lappend late_gates [list $input $pins $candidates]
    puts [format "Late gate %s: %d registers %.1f ps after the mean" [$inst getName] [llength $pins] $lateness]
}

# Every candidate index is tried on all late gates at once
set trials {}
set most 0
foreach entry $late_gates { set most [expr {max($most, [llength [lindex $entry 2]])}] }
for {set index 0} {$index < $most} {incr index} {
    foreach entry $late_gates {
        lassign $entry input pins candidates
        if {$index >= [llength $candidates]} { continue }
        $input disconnect
        $input connect [lindex $candidates $index]
    }
    estimate_parasitics -placement
    foreach entry $late_gates {
        lassign $entry input pins candidates
        if {$index >= [llength $candidates]} { continue }
        dict lappend trials [[$input getInst] getName] [list [expr {abs([mean_arrival $pins] - $target)}] $index]
    }
}
foreach entry $late_gates {
    lassign $entry input pins candidates
    set index [lindex [lsort -real -index 0 [dict get $trials [[$input getInst] getName]]] 0 1]
    $input disconnect
    $input connect [lindex $candidates $index]
}
estimate_parasitics -placement
foreach entry $late_gates {
    lassign $entry input pins
    puts [format "Gate %-50s on %-36s %.1f ps from the mean" [[$input getInst] getName] [[$input getNet] getName] \
        [expr {[mean_arrival $pins] - $target}]]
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
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] macro_clock_buffer_$index]
    $buffer setLocation [expr {int([lindex $location 0] * $dbu)}] [expr {int([lindex $location 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block macro_clock_net_$index]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm Y] connect $buffer_net
    [$buffer findITerm A] connect $branch
    lappend hung [list [$buffer findITerm A] [list $pin_name] [lrange [nets_above $branch $core_clock_net] 0 3]]
}

global_connect
puts "Hung on the register tree: [llength $macro_clock_pins] macro clock pins"
detailed_placement

estimate_parasitics -placement
set target [mean_arrival [register_pins]]
puts [format "Register arrival: mean %.1f ps" $target]

# Macro buffers: every level and size is tried on all of them at once, and
# each keeps the pair that brings its pin nearest the target
set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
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

# ============================================================================
# Leaf sizes
# ============================================================================
# Every size is tried on all leaf buffers at once, and each leaf keeps the
# size that brings its flops nearest the mean register arrival
set leaf_entries {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} { continue }
    set pins [clock_pins_below [[$inst findITerm Y] getNet]]
    if {[llength $pins] > 0} { lappend leaf_entries [list $inst $pins] }
}
estimate_parasitics -placement
set target [mean_arrival [register_pins]]
set trials {}
foreach size {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} {
    foreach entry $leaf_entries { replace_cell [[lindex $entry 0] getName] $size }
    estimate_parasitics -placement
    foreach entry $leaf_entries {
        dict lappend trials [[lindex $entry 0] getName] [list [expr {abs([mean_arrival [lindex $entry 1]] - $target)}] $size]
    }
}
foreach entry $leaf_entries {
    set name [[lindex $entry 0] getName]
    replace_cell $name [lindex [lsort -real -index 0 [dict get $trials $name]] 0 1]
}

# Tree and delay buffers left without loads by the moves go
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} { continue }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
        }
    }
}
detailed_placement

# ============================================================================
# Spacing rule on trunk and branch nets
# ============================================================================
# Where the build sets CLOCK_NDR_SPACING, every clock net above the leaves is
# routed at that multiple of the minimum spacing on the clock layers. A net
# counts as a leaf once it drives a register, a clock gate or a macro.
if {$::env(CLOCK_NDR_SPACING) ne ""} {
    set tech [ord::get_db_tech]
    lassign [split $::env(CLOCK_ROUTING_LAYERS) -] bottom top
    set spacing {}
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        lappend spacing [[$tech findRoutingLayer $level] getName] "*$::env(CLOCK_NDR_SPACING)"
    }
    create_ndr -name clock_spacing -spacing $spacing
    set rule [$block findNonDefaultRule clock_spacing]

    set trunk_nets 0
    set leaf_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && $net ne $core_clock_net} { continue }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} { set leaf 1 }
        }
        if {$leaf} {
            incr leaf_nets
        } else {
            $net setNonDefaultRule $rule
            incr trunk_nets
        }
    }
    puts "Clock nets at $::env(CLOCK_NDR_SPACING) times the spacing on $spacing: $trunk_nets, leaf nets on the default rule: $leaf_nets"
}

estimate_parasitics -placement
report_clock_latency -clock clk_core
report_cts
write_db $::env(BUILD)/4_1_cts.odb

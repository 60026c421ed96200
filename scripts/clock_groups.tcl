# ============================================================================
# clock_groups.tcl : clk_core sink arrivals by group at SS
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(CLOCK_DB)
define_corners ss
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(SETRC_TCL)
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# ============================================================================
# Sinks
# ============================================================================
# A falling-edge flop counts from the falling edge
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDFL|DFFL)} $cell]} {
        dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_fall] - $half_period}]
    } else {
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} { continue }
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} { continue }
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
        lappend macro_pins [get_full_name $pin]
    }
}

# ============================================================================
# Groups
# ============================================================================
# Port registers: first flops behind each west input group, last flops ahead
# of each east output group
set port_groups {}
foreach {name pattern} {ingress in_ready odu_data {odu_data odu_data_valid} odu_jc odu_jc*} {
    set ports [get_ports $pattern -filter "direction == output"]
    if {[llength $ports] == 0} { continue }
    foreach cell [get_fanin -to $ports -startpoints_only -only_cells] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
            dict set port_groups [get_full_name $pin] "port $name"
        }
    }
}
foreach cell [get_fanout -from [get_ports {in_valid in_data* in_sop in_eop in_empty* in_err odu_frame_start odu_slot_req}] -endpoints_only -only_cells] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "name == CLK"] {
        dict set port_groups [get_full_name $pin] "port ingress inputs"
    }
}

# The clock gate or inverter above a sink, if any
proc branch_of {pin_name block} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm eq "NULL"} { return "ungated" }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} { return "ungated" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "ungated" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return "gate [$inst getName]" }
        if {[string match INV* $master]} { return "inverted" }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "ungated" }
        set net [$input getNet]
    }
    return "ungated"
}

set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]

set groups {}
set distance_groups {}
dict for {pin latency} $latencies {
    if {[lsearch -exact $macro_pins $pin] >= 0} {
        set group "macro pins"
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
    } else {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        set group [branch_of $pin $block]
        if {[string match "gate *" $group]} { set group "gated" }
        if {[dict exists $port_groups $pin]} { set group "[dict get $port_groups $pin] ($group)" }
    }
    dict lappend groups $group $latency
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]
        set bucket [expr {int($distance / 40) * 40}]
        dict lappend distance_groups [format "%03d-%03d um" $bucket [expr {$bucket + 40}]] $latency
    }
}

proc summary {label values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    puts [format "%-34s %6d  %7.1f %7.1f %7.1f %7.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

puts [format "%-34s %6s  %7s %7s %7s %7s" group sinks min mean max spread]
set all {}
foreach group [lsort [dict keys $groups]] {
    summary $group [dict get $groups $group]
    lappend all {*}[dict get $groups $group]
}
summary "all" $all
puts ""
puts [format "%-34s %6s  %7s %7s %7s %7s" "distance from clk_core pin" sinks min mean max spread]
foreach group [lsort [dict keys $distance_groups]] {
    summary $group [dict get $distance_groups $group]
}

# Clock gates one by one
puts ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set values {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $latencies $name]} { lappend values [dict get $latencies $name] }
    }
    if {[llength $values] > 0} {
        summary "[$inst getName]" $values
    }
}

# Units
puts ""
set units {}
dict for {pin latency} $latencies {
    set parts [split $pin .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2} { set unit [join [lrange $parts 0 1] .] }
    regsub {\[.*$} $unit {} unit
    dict lappend units $unit $latency
}
foreach unit [lsort [dict keys $units]] {
    summary $unit [dict get $units $unit]
}

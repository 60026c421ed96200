# ============================================================================
# clock_skew.tcl : clk_core insertion delay and skew at SS, extracted
# ============================================================================

set insertion_limit 300
set skew_limit      40
set macro_pins      13

set_thread_count $::env(THREADS)
read_db $::env(BUILD)/6_final.odb
define_corners ss
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir $::env(BUILD)/checks
write_spef $::env(BUILD)/checks/clock_skew.spef
read_spef $::env(BUILD)/checks/clock_skew.spef

# ============================================================================
# Latency of each sink at its active edge
# ============================================================================
# A falling-edge flop counts from the falling edge. Macro clock pins are the
# macros' pins that carry clk_core.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDFL|DFFL)} $cell]} {
        dict set latencies [get_full_name $pin] [expr {[get_property $pin arrival_max_fall] - $half_period}]
    } else {
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}

set found_macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk_core]] < 0} { continue }
        if {[get_property $pin direction] ne "input"} { continue }
        dict set latencies [get_full_name $pin] [get_property $pin arrival_max_rise]
        incr found_macro_pins
    }
}

# ============================================================================
# Verdict
# ============================================================================
set earliest ""
set latest ""
dict for {pin latency} $latencies {
    if {$earliest eq "" || $latency < [lindex $earliest 1]} { set earliest [list $pin $latency] }
    if {$latest eq "" || $latency > [lindex $latest 1]} { set latest [list $pin $latency] }
}
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
puts [format "sinks          %d, of which %d macro clock pins" [dict size $latencies] $found_macro_pins]
puts [format "earliest       %6.1f ps  %s" [lindex $earliest 1] [lindex $earliest 0]]
puts [format "latest         %6.1f ps  %s" [lindex $latest 1] [lindex $latest 0]]
puts [format "insertion      %6.1f ps  limit %d ps" $insertion $insertion_limit]
puts [format "skew           %6.1f ps  limit %d ps" $skew $skew_limit]
dict for {pin latency} $latencies {
    if {[string match */clk $pin] || [string match */wclk $pin] || [string match */rclk $pin]} {
        puts [format "macro pin      %6.1f ps  %s" $latency $pin]
    }
}

if {$found_macro_pins != $macro_pins} {
    puts "CLOCK SKEW FAIL: $found_macro_pins macro clock pins on clk_core, $macro_pins expected"
    exit 1
}
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "CLOCK SKEW FAIL"
    exit 1
}
puts "CLOCK SKEW PASS"

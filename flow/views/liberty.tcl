# ============================================================================
# liberty.tcl : timing model of the routed block at one corner
# ============================================================================

set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

# This corner's Liberty alone: with a second corner loaded, the model takes
# clock-to-output times from the slow one
define_corners $corner
foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_spef $::env(VIEWS)/$::env(DESIGN)_$corner.spef

set ::clock_tree_built 1
source flow/constraints.tcl

# ============================================================================
# Clock arrival at the registers
# ============================================================================
foreach clock {clk_core clk_cfg} {
    puts [format "clock %-9s %s  mean register arrival %6.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
report_clock_latency -clock clk_core

# ============================================================================
# Model
# ============================================================================
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $::env(VIEWS)/$::env(DESIGN)_$corner.lib

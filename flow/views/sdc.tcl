# ============================================================================
# sdc.tcl : constraints of one mode, as read on the built tree
# ============================================================================

set mode $::env(VIEW_MODE)
set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

# Every corner is loaded, so that the reference register of each port
# budget is the one nearest the mean arrival at all of them
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $::env(VIEWS)/$::env(DESIGN)_$corner.spef
}

set ::clock_tree_built 1
source flow/constraints.tcl
write_sdc -no_timestamp $::env(VIEWS)/$::env(DESIGN)_$mode.sdc

# ============================================================================
# spef.tcl : extracted parasitics of the routed block
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

# Extraction takes the via resistances from the database, which the
# platform's RC script sets in the units of the cell Liberty
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
source $::env(SETRC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules hold one process corner, so every corner gets this
# extraction
set spef $::env(VIEWS)/$::env(DESIGN)_SS.spef
write_spef $spef
foreach corner {TT FF} {
    file copy -force $spef $::env(VIEWS)/$::env(DESIGN)_$corner.spef
}

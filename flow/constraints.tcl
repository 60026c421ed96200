# ============================================================================
# constraints.tcl : read the functional SDC, stopping on any warning
# ============================================================================

# OpenSTA only warns on a name that matches nothing, so every STA warning
# raised while the constraints are read is made an error here
rename ::sta::sta_warn ::sta::sta_warn_relaxed
proc ::sta::sta_warn {id message} {
    utl::error STA $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_relaxed ::sta::sta_warn

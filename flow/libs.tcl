# ============================================================================
# libs.tcl : corners, Liberty, parasitic estimates and cell limits
# ============================================================================

set_thread_count $::env(THREADS)

# Corners: the macros' one typical view serves both
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

# Wire estimates
source $::env(SETRC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Cells kept out of repair
set_dont_use $::env(DONT_USE)

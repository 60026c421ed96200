# ============================================================================
# func_1200.sdc : functional constraints of the 1.2 GHz speed grade
# ============================================================================
# Units are the ASAP7 Liberty's: ps and fF. Only the period of clk_core
# differs from the base's functional constraints.
set core_period 833.33
source [file join [file dirname [info script]] func.sdc]

# ============================================================================
# hdlc_mapper_modes.toml : modes of both revisions at 1.125 GHz
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

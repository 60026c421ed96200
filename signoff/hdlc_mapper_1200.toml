# ============================================================================
# hdlc_mapper_1200.toml : sign-off configuration of the 1.2 GHz speed grade
# ============================================================================
include = ["signoff/hdlc_mapper_1200.limits.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/base_1200/src/design_1200.json"

# The grade is release 1.1 of the base, built again from the base's floorplan
# database at 833.33 ps. Its sources and bench are written to
# build/base_1200/src by eco/apply_grade.sh.
[vars]
database = "6_final"

[files]
synth = "build/base_1200/1_synth.v"
odb   = "build/base_1200/$database.odb"
gds   = "build/base_1200/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Frozen against the routed base
# ============================================================================
[frozen]
start  = "build/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the same slot as the base, so it keeps the base's ports, pin placement and outline; macros and grid are compared by scripts/identity.py"

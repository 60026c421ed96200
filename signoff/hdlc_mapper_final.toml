# ============================================================================
# hdlc_mapper_final.toml : sign-off configuration of the final revision
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/final/src/design_final.json"

# The final revision's sources are the frozen RTL and bench with the patches
# of eco/ applied, written to build/final/src by eco/apply.sh
[vars]
database = "6_final"

[files]
synth = "build/final/1_synth.v"
odb   = "build/final/$database.odb"
gds   = "build/final/6_final.gds"

# ============================================================================
# Frozen against the routed base
# ============================================================================
[frozen]
start  = "build/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision keeps the base's ports, pin placement and outline; macros and grid are compared by scripts/identity.py"

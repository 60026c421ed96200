# ============================================================================
# hdlc_mapper_spare.toml : sign-off configuration of the spare level
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/base_eco/src/design_eco.json"

# The spare level is release 1.1's routed database of the base with spare
# clusters added in free sites (flow/spare.py). Its function is release
# 1.1's, so files.synth is release 1.1's synthesis.
[vars]
database = "6_final"

[files]
synth = "build/base_eco/1_synth.v"
odb   = "build/base_spare/$database.odb"
gds   = "build/base_spare/6_final.gds"

# ============================================================================
# Frozen against release 1.1
# ============================================================================
[frozen]
start  = "build/base_eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spares go into free sites of release 1.1, whose cells, ports, pins, outline and clock tree stay as they are; macros and grid are compared by scripts/identity.py"

# ============================================================================
# hdlc_mapper_metal.toml : sign-off configuration of the metal level
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/base_metal/src/design_metal.json"

# The metal level is the spare level's routed database with the counter
# stop and the new ID mapped onto spare cells in wires and vias alone
# (flow/metal.py). Its sources are release 1.1's RTL and bench with the
# patches of eco/metal_*, written to build/base_metal/src by
# eco/apply_metal.sh. files.synth is the changed RTL synthesised by the
# flow's own synthesis stage, so that equiv pairs the layout with it.
[vars]
database = "6_final"

[files]
synth = "build/base_metal/1_synth.v"
odb   = "build/base_metal/$database.odb"
gds   = "build/base_metal/6_final.gds"

# ============================================================================
# Frozen against the spare level
# ============================================================================
[frozen]
start  = "build/base_spare/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "the change is made in wires and vias alone: every cell, fill cell and tap of the spare level keeps its master and place, and its ports, pins, outline and clock tree stay as they are"

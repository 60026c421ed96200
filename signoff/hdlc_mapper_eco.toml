# ============================================================================
# hdlc_mapper_eco.toml : sign-off configuration of release 1.1 of the base
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/base_eco/src/design_eco.json"

# Release 1.1 is release 1.0's routed database with the start rule added by
# the ECO stage (flow/eco_fix.py). Its sources are the frozen RTL and bench
# with the patches of eco/fix_*, written to build/base_eco/src by
# eco/apply_fix.sh. files.synth is the changed RTL synthesised by the flow's
# own synthesis stage, so that equiv pairs the ECO netlist with it.
[vars]
database = "6_final"

[files]
synth = "build/base_eco/1_synth.v"
odb   = "build/base_eco/$database.odb"
gds   = "build/base_eco/6_final.gds"

# ============================================================================
# Frozen against release 1.0
# ============================================================================
[frozen]
start  = "build/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO keeps release 1.0's ports, pins and outline and moves or removes no cell of it; macros and grid are compared by scripts/identity.py"

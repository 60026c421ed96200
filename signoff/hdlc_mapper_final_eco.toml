# ============================================================================
# hdlc_mapper_final_eco.toml : sign-off configuration of release 1.1 of the final revision
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "build/final_eco/src/design_eco.json"

# Release 1.1 is release 1.0's routed database with the start rule added by
# the ECO stage (flow/eco_fix.py). Its sources are the final's RTL and bench
# (eco/apply.sh) with the patches of eco/fix_*, written to build/final_eco/src by
# eco/apply_fix.sh. files.synth is the changed RTL synthesised by the flow's
# own synthesis stage, so that equiv pairs the ECO netlist with it.
[vars]
database = "6_final"

[files]
synth = "build/final_eco/1_synth.v"
odb   = "build/final_eco/$database.odb"
gds   = "build/final_eco/6_final.gds"

# ============================================================================
# Frozen against release 1.0
# ============================================================================
[frozen]
start  = "build/final/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO keeps release 1.0's ports, pins and outline and moves or removes no cell of it; macros and grid are compared by scripts/identity.py"

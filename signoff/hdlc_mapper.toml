# ============================================================================
# hdlc_mapper.toml : sign-off configuration of the base revision
# ============================================================================
include = ["signoff/hdlc_mapper.limits.toml", "signoff/hdlc_mapper_modes.toml", "signoff/hdlc_mapper_common.toml"]
design  = "design.json"

# The routed database is the default; a stage's database can be judged with
# -D database=3_place
[vars]
database = "6_final"

[files]
synth = "build/base/1_synth.v"
odb   = "build/base/$database.odb"
gds   = "build/base/6_final.gds"


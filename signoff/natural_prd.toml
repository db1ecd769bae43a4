# =====================================================================
# natural_prd.toml   Sign-off configuration of the block
# =====================================================================

include = ["signoff/natural_prd.limits.toml", "signoff/natural_prd_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/natural_prd.v"
def   = "build/flow/final/natural_prd.def"
gds   = "build/flow/final/natural_prd.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/natural_prd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/natural_prd_shift.sdc"]

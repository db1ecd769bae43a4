# =====================================================================
# natural_prd.toml   Sign-off of the block at 941 ps
# =====================================================================

# The layout of the 1.15 GHz grade, judged at the specification's 941 ps
include = ["signoff/natural_prd.limits.toml", "signoff/natural_prd_common.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/fast/synth/natural_prd.v"
def   = "build/fast/final/natural_prd.def"
gds   = "build/fast/final/natural_prd.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/natural_prd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/natural_prd_shift.sdc"]

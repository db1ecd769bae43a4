# =====================================================================
# natural_prd_fast.toml   Sign-off configuration of the 1.15 GHz grade
# =====================================================================

include = ["signoff/natural_prd_fast.limits.toml", "signoff/natural_prd_common.toml"]
design  = "build/fast/design.json"

[files]
synth = "build/fast/synth/natural_prd.v"
def   = "build/fast/final/natural_prd.def"
gds   = "build/fast/final/natural_prd.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/natural_prd_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/natural_prd_shift.sdc"]

# ---------------------------------------------------------------------
# Drop-in
# ---------------------------------------------------------------------

# The grade takes the slot of release 1.1, so its ports, pin shapes, pin
# order and outline are those of release 1.1's final layout.
[frozen]
start  = "build/eco/final/natural_prd.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.1 in the same slot: same ports, pin shapes, pin order and outline"

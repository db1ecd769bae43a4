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

# The floorplan places release 1.1's pin shapes from flow/frozen_pins.tcl
# (make check-frozen-pins compares the final DEF with that file), and the
# layout keeps them, the ports, their order and the outline to the end.
[frozen]
start  = "build/fast/floorplan/natural_prd.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the block is a drop-in for releases 1.1 and 1.2 in the same slot: same ports, pin shapes, pin order and outline"

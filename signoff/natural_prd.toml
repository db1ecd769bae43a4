# =====================================================================
# natural_prd.toml   Sign-off configuration of the block
# =====================================================================

include = "signoff/natural_prd.limits.toml"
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

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ---------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------

[power]
workload = "test=workload"

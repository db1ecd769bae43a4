# =====================================================================
# natural_prd_eco.toml   Sign-off configuration of the step D ECO
# =====================================================================

include = ["signoff/natural_prd.limits.toml", "signoff/natural_prd_common.toml",
           "signoff/natural_prd_eco.frozen.toml"]
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/natural_prd.v"
def   = "build/eco/final/natural_prd.def"
gds   = "build/eco/final/natural_prd.gds"


# ---------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------
# Set before the first run from the patch of a trial RTL (1,321 cells
# added, 353 removed, 2,136 nets touched). Only new and resized cells may
# move, and the block must keep release 1.0's clocks, outline, cycle
# counts and latency.

[[goal]]
figure = "cells_added"
max    = 1800

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_resized"
max    = 100

[[goal]]
figure = "cells_moved_beyond_resized"
value  = "cells_moved - cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 4000

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "period_clk_ns"
max    = 0.941

[[goal]]
figure = "die_area_um2"
min    = 42367
max    = 42368

[[goal]]
figure = "bench_root_cycles"
min    = 36672
max    = 36672

[[goal]]
figure = "bench_max_latency_per_root"
min    = 18494
max    = 18494

[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/natural_prd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/natural_prd_shift.sdc"]

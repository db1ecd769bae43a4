# ------------------------------------------------------------------
# natural_prd_fast.limits.toml   Natural-PRD 1.15 GHz grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # grid on M8 and M9

[power]
macro_mw.fakeram_256x128 = 4.0      # each SRAM taken at 4 mW

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.869              # 1.15 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ------------------------------------------------------------------
# Ports in functional mode
# ------------------------------------------------------------------

# sample stream, west, from the abutting front end
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# detection stream, east, to the L1 controller across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# AHB-Lite, north
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# clocks, resets and test ports
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Ports in scan shift
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# one root per 40,000 cycles, from the workload run
[[goal]]
figure = "bench_root_cycles"
max    = 40000

# last input beat to first output beat, per root in the occasion
[[goal]]
figure = "bench_max_latency_per_root"
max    = 40000

# identical latency on every occasion with the same root count
[[goal]]
figure = "bench_max_latency_spread_cycles"
max    = 0

# ten 256x128 SRAMs of 16.72 x 84 um
[[goal]]
figure = "macro_area_um2"
min    = 14044

# outline at RTL freeze: 54% starting utilization, about 2.2:1
[[goal]]
figure = "die_area_um2"
max    = 42400

# the grade's core clock, as the constraints set it
[[goal]]
figure = "period_clk_ns"
max    = 0.869

# =====================================================================
# global_place.tcl   Timing-driven global placement and scan stitch
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# The placer would give scan_en a deep tree of its own, although the
# port is held by case analysis, so the net is kept from it until the
# stitch builds a tree by location.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets $scan_enable_port]

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------

source flow/checks.tcl
check_macros
check_supplies floorplan
check_constraints $out_dir/check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
report_design_area >> $out_dir/timing.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def
write_verilog -remove_cells [list $tap_master] $out_dir/natural_prd.v

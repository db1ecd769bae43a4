# =====================================================================
# global_route.tcl   Global routing and repair on its wires
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# The port budgets count from the built tree from here on.
set ::clock_tree_built 1

source flow/corners.tcl
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
source flow/reports.tcl
source flow/checks.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
unset_dont_use $hold_cells

# ---------------------------------------------------------------------
# First routes
# ---------------------------------------------------------------------

file delete $out_dir/timing.rpt
global_route -verbose -congestion_iterations $route_iterations -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners $out_dir/timing.rpt routed

# ---------------------------------------------------------------------
# Repair on the routed wires
# ---------------------------------------------------------------------

repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $routed_hold_margin -max_utilization $repair_utilization
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

# ---------------------------------------------------------------------
# Routes of the repaired placement
# ---------------------------------------------------------------------

global_route -verbose -congestion_iterations $route_iterations \
    -congestion_report_file $out_dir/congestion.rpt -guide_file $out_dir/natural_prd.guide
estimate_parasitics -global_routing
report_corners $out_dir/timing.rpt repaired
report_clock_skew -digits 1 > $out_dir/clock.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_design_area >> $out_dir/timing.rpt
report_cell_mix $out_dir/cells.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

# =====================================================================
# shift_hold.tcl   Hold and removal repair in scan shift
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# Shift mode times the scan inputs and both resets against the tree with
# a hold check, which functional mode leaves out (a bound of one period
# only). The paths it adds are repaired here, in a session of their own
# with the shift constraints, before the functional repair goes on.
set ::clock_tree_built 1
set func_sdc $shift_sdc

source flow/corners.tcl
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
source flow/reports.tcl
source flow/checks.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_wire_rc -clock -layer $clock_rc_layer

file delete $out_dir/timing.rpt
estimate_parasitics -placement
report_corners $out_dir/timing.rpt shift
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/hold_before.rpt

# ---------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_corners $out_dir/timing.rpt repaired
report_checks -corner slow -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_cell_mix $out_dir/cells.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

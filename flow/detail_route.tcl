# =====================================================================
# detail_route.tcl   Detailed routing on M1 to M7
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

set ::clock_tree_built 1

source flow/corners.tcl
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment

# ---------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------

# The guides are not kept in the database, so those of the stage before
# are read back.
read_guides $::env(STAGE_IN)/natural_prd.guide

# ---------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------

detailed_route -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/route_drc.rpt \
    -droute_time_limit $route_time_limit \
    -verbose 1

# The patches that the router leaves are lost at extraction, so the
# database and DEF are written first.
write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

# ---------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------

file delete $out_dir/timing.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/natural_prd.spef
read_spef $out_dir/natural_prd.spef
report_corners $out_dir/timing.rpt extracted
report_checks -corner slow -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_cell_mix $out_dir/cells.rpt

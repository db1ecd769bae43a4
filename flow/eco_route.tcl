# =====================================================================
# eco_route.tcl   Functional ECO: reroute the touched nets
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir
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

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------
# Only the nets whose pins changed lose their wires. The global router
# routes them among the others, and the detailed router connects them
# and mends what they disturb.

set names [split [string trim [read [open $::env(STAGE_IN)/touched_nets.txt]]] "\n"]
global_route -start_incremental
set cut 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cut
    }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
puts "ECO route: [llength $names] touched nets, $cut wires removed"

detailed_route -top_routing_layer $top_signal_layer \
    -output_drc $out_dir/route_drc.rpt \
    -droute_time_limit $route_time_limit \
    -verbose 1

check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

file delete $out_dir/timing.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/natural_prd.spef
read_spef $out_dir/natural_prd.spef
report_corners $out_dir/timing.rpt extracted
report_checks -corner slow -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_cell_mix $out_dir/cells.rpt

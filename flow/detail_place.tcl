# =====================================================================
# detail_place.tcl   Legal placement and the placement reports
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

source flow/checks.tcl
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

# ---------------------------------------------------------------------
# Timing at SS, ideal clocks
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1 >  $out_dir/timing.rpt
report_tns -digits 1               >> $out_dir/timing.rpt
report_worst_slack -min -digits 1  >> $out_dir/timing.rpt
report_design_area                 >> $out_dir/timing.rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt

# ---------------------------------------------------------------------
# Cell mix
# ---------------------------------------------------------------------

set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
}
set mix [open $out_dir/cells.rpt w]
puts $mix [format "%-10s %8d" cells $cells]
dict for {flavour count} $flavours {
    puts $mix [format "%-10s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $mix

# ---------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

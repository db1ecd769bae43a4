# =====================================================================
# repair.tcl   Electrical and setup repair on the global placement
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Slew, load and fanout
# ---------------------------------------------------------------------

repair_design -max_utilization $repair_utilization

# ---------------------------------------------------------------------
# Setup
# ---------------------------------------------------------------------

repair_timing -setup -max_utilization $repair_utilization

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
report_design_area >> $out_dir/timing.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

# =====================================================================
# final.tcl   Filler cells, supplies and the final views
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

# ---------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------

# Plain fillers only: their metal is the M1 rails, so they go in after
# routing without touching a wire.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros
check_supplies

# ---------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/natural_prd.v

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

file delete $out_dir/timing.rpt
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/natural_prd.spef
read_spef $out_dir/natural_prd.spef
report_corners $out_dir/timing.rpt final
report_clock_skew -digits 1 > $out_dir/clock.rpt
report_design_area >> $out_dir/timing.rpt
report_cell_mix $out_dir/cells.rpt

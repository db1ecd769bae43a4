# =====================================================================
# views_out.tcl   Block views of one mode and corner
# =====================================================================

source flow/config.tcl
set stage_in $::env(STAGE_IN)
set out_dir  $::env(STAGE_OUT)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
file mkdir $out_dir

set ::clock_tree_built 1

# ---------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------

# Only this corner's libraries are read. With both loaded, the FF model
# takes the SS clock-to-output, which hides hold misses at the top.
switch -- $corner {
    ss      { set corner_libs $slow_libs }
    ff      { set corner_libs $fast_libs }
    default { error "VIEW_CORNER is $corner, not ss or ff" }
}
foreach lib $corner_libs { read_liberty $lib }
read_db $stage_in/natural_prd.odb
set_thread_count $threads

# ---------------------------------------------------------------------
# Constraints and wires
# ---------------------------------------------------------------------

read_spef $out_dir/natural_prd.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------

write_timing_model -library_name natural_prd_${mode}_$corner -cell_name $top_module $out_dir/natural_prd_${mode}_$corner.lib

# ---------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------

if {$mode eq "func" && $corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/natural_prd.lef
    write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out_dir/natural_prd.v
}

# =====================================================================
# views.tcl   Constraints and wire values for a loaded design
# =====================================================================

read_sdc $func_sdc
source $rc_script

# The platform leaves M8 and M9 without resistance, which stops the
# grid analysis (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
set_thread_count $threads

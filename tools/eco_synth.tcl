# =====================================================================
# eco_synth.tcl   gatesyn script for ECO synthesis of natural_prd
# =====================================================================

# gatesyn tools/eco_synth.tcl OUT_DIR FILE_LIST SDC CHOICES [LIKE]
#
# Runs synth.tcl unchanged, writes the operator choices of the build to
# CHOICES, and with LIKE builds the operators as that earlier build did.
# Without LIKE on the frozen sources it must give release 1.0's netlist
# byte for byte; with LIKE on the patched copy the multipliers and adders
# that the change leaves keep their structure, so the equivalence proof
# of the routed ECO netlist against this one can pair them.
lassign $argv out_dir file_list sdc_file choices_file like_file

rename synthesize synthesize_plain
proc synthesize {args} {
    if {$::like_file ne ""} { lappend args -like $::like_file }
    synthesize_plain {*}$args
    report_choices > $::choices_file
}

set argv [list $out_dir $file_list $sdc_file]
source [file join [file dirname [info script]] synth.tcl]

# =====================================================================
# synth.tcl   gatesyn script for natural_prd
# =====================================================================

# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [TOP]
lassign $argv out_dir file_list sdc_file top
if {$top eq ""} { set top natural_prd }
file mkdir $out_dir

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir  $platform/lib/NLDM
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
set_thread_count $threads

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------

# The first file sets the units (ps, fF). The SRAM view comes last, as it
# is written in ns and pF.
foreach vt {R L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set pattern [format "%s/asap7sc7p5t_%s_%sVT_SS_nldm_*.lib*" $lib_dir $group $vt]
        foreach file [lsort [glob $pattern]] { read_liberty $file }
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# DFFHQx4 has no scan twin and the scan cells are placed by the flow. The
# fractional-drive cells are barred as in the platform, to ease routing.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------

set sources {}
set include_dirs {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend include_dirs [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $handle

set rtl_options [list -top $top]
foreach dir $include_dirs { lappend rtl_options -include $dir }
read_rtl {*}$rtl_options {*}$sources

# ---------------------------------------------------------------------
# Registers and design rules
# ---------------------------------------------------------------------

# Registers keep their names, count and polarity, so that the sign-off
# RTL check and eqcheck pair every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n hresetn}

# ---------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# The effort comes from make (SYNTH_EFFORT): medium for the releases
# built at 941 ps, high for the grade at 869 ps.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out_dir/stages

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

report_results              > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check           > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# SLVT share of the standard cells, from the cell report
set handle [open $out_dir/cells.txt]
set counts [dict create R 0 L 0 SL 0]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavour]} {
        dict incr counts $flavour $count
    }
}
close $handle
set total 0
dict for {flavour count} $counts { incr total $count }
set share [open $out_dir/flavours.txt w]
dict for {flavour count} $counts {
    puts $share [format "%-3s %7d %6.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $share
write_netlist -flat $out_dir/natural_prd.v

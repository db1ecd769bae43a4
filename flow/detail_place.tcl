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
set dbu   [$block getDbUnitsPerMicron]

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
# Kernel tables and lanes
# ---------------------------------------------------------------------

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set tables [dict create]
set lanes  [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $kernel_table_patterns {
        if {[regexp $pattern $name -> index]} { dict lappend tables $index $inst }
    }
    if {[regexp $lane_pattern $name -> index] && [regexp {^S?DF} [[$inst getMaster] getName]]} {
        dict lappend lanes $index $inst
    }
}
if {![dict size $tables] || ![dict size $lanes]} { error "no kernel table or lane registers found" }

set handle [open $out_dir/tables.rpt w]
puts $handle [format "%-16s %9s %19s %13s %8s" group registers "region x um" "median x um" outside]
set faults {}
dict for {table members} $tables {
    set region [$block findRegion kernel_table_$table]
    if {$region eq "NULL"} { error "kernel table $table has no region" }
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    set places {}
    foreach inst $members {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
            incr outside
        }
        lappend places [centre_x $inst]
    }
    if {$outside} { lappend faults "kernel table $table: $outside registers outside its region" }
    puts $handle [format "%-16s %9d %9.3f-%-9.3f %13.3f %8d" "kernel table $table" [llength $members] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [median $places] $outside]
}
dict for {lane members} $lanes {
    set places {}
    foreach inst $members { lappend places [centre_x $inst] }
    puts $handle [format "%-16s %9d %19s %13.3f %8s" "lane $lane" [llength $members] -- [median $places] --]
}
close $handle
if {[llength $faults]} { error [join $faults \n] }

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

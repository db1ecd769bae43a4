# =====================================================================
# global_place.tcl   Timing-driven global placement and scan stitch
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ---------------------------------------------------------------------
# Kernel table regions
# ---------------------------------------------------------------------

# Left free, the placer drew both kernel tables east of PB2, next to the
# fit, and lane 0 then reached its own table across the lane pair
# boundary. Each table's registers are therefore held to a box in the
# channel of its lane, between the halos of the lane's two profile banks
# and across their north edge, where the channel opens onto the rows
# above the banks. The placer keeps other cells out of an inclusive
# region as well, so the box is kept small.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set depth [expr {round($kernel_table_rows * 0.27 * $dbu / 2)}]

set banks  [dict create]
set tables [dict create]
foreach pattern $kernel_table_patterns { set matched($pattern) 0 }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $profile_bank_pattern $name -> index]} { dict set banks $index [$inst getBBox] }
    foreach pattern $kernel_table_patterns {
        if {[regexp $pattern $name -> index]} {
            dict lappend tables $index $inst
            incr matched($pattern)
        }
    }
}
foreach pattern $kernel_table_patterns {
    if {!$matched($pattern)} { error "no kernel table register matches $pattern" }
}

dict for {table members} $tables {
    set pair {}
    foreach index [list [expr {2 * $table}] [expr {2 * $table + 1}]] {
        if {![dict exists $banks $index]} { error "kernel table $table: no profile bank $index" }
        lappend pair [dict get $banks $index]
    }
    lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $pair] west_bank east_bank
    set west  [expr {[$west_bank xMax] + $halo}]
    set east  [expr {[$east_bank xMin] - $halo}]
    set north [$west_bank yMax]
    if {$east <= $west} { error "kernel table $table: no channel between its profile banks" }

    set region [odb::dbRegion_create $block kernel_table_$table]
    if {$region eq "NULL"} { error "kernel table $table: region exists already" }
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [expr {$north - $depth}] $east [expr {$north + $halo + $depth}]
    set group [odb::dbGroup_create $region kernel_table_$table]
    foreach inst $members { $group addInst $inst }
    puts [format "kernel table %d: %d registers held to x = %.3f to %.3f um, y = %.3f to %.3f um" \
        $table [llength $members] [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
        [expr {double($north - $depth) / $dbu}] [expr {double($north + $halo + $depth) / $dbu}]]
}

# ---------------------------------------------------------------------
# Kernel table gates
# ---------------------------------------------------------------------

# Synthesis builds one gate cone for both tables, from the index register
# to the lookup registers, so the cone stays free and settles between the
# lane pairs, among the fit and decision cells. Its cells are padded so
# that it spreads out there instead of packing.
proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

set lookup_pattern [lindex $kernel_table_patterns 0]
set pending {}
foreach inst [$block getInsts] {
    if {[regexp $lookup_pattern [$inst getName]]} { lappend pending [$inst findITerm D] }
}
set gates [dict create]
while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $gates [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
        dict set gates [$inst getName] 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { lappend pending $input }
        }
    }
}
if {![dict size $gates]} { error "no gates ahead of the kernel lookup registers" }
set_placement_padding -instances [get_cells [dict keys $gates]] \
    -left $kernel_gate_padding -right $kernel_gate_padding
puts "kernel table gates: [dict size $gates] cells padded by $kernel_gate_padding sites a side"

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

# The placer would give scan_en a deep tree of its own, although the
# port is held by case analysis, so the net is kept from it until the
# stitch builds a tree by location.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density -random_seed $place_seed
unset_dont_touch [get_nets $scan_enable_port]

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------

source flow/checks.tcl
check_macros
check_supplies floorplan
check_constraints $out_dir/check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/timing.rpt
report_tns -digits 1 >> $out_dir/timing.rpt
report_design_area >> $out_dir/timing.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def
write_verilog -remove_cells [list $tap_master] $out_dir/natural_prd.v

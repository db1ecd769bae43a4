# =====================================================================
# floorplan.tcl   Outline, SRAM row, taps, pins, grid and scan swap
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top_module
source flow/views.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# ---------------------------------------------------------------------
# Cell and macro areas
# ---------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set srams      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} { lappend srams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The outline is locked at the size that the frozen synthesis gave at
# the starting utilization, so logic added later raises the utilization.
set core_width  $locked_core_width
set core_height $locked_core_height

# ---------------------------------------------------------------------
# SRAM roles
# ---------------------------------------------------------------------

# Each SRAM is named by the wrapper that holds it, so its role (IB0 to
# PB3) is read from the first instance name that carries one.
set sram_by_role [dict create]
foreach inst $srams {
    set name [$inst getName]
    if {![regexp -nocase {(?:^|[^a-z])(ib|wb|pb)[^a-z0-9]{0,3}([0-9])(?:[^0-9]|$)} $name -> kind index]} {
        error "no SRAM role in the instance name $name"
    }
    set role [string toupper $kind]$index
    if {[dict exists $sram_by_role $role]} { error "two SRAMs for $role" }
    dict set sram_by_role $role $inst
}
foreach role $macro_order {
    if {![dict exists $sram_by_role $role]} { error "no SRAM found for $role" }
}
if {[dict size $sram_by_role] != [llength $macro_order]} { error "SRAMs beyond $macro_order" }

set sram_width  [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------

# Pairs of macros abut back to back, and the east margin takes what the
# row leaves. A margin under the narrowest tapped row would be a sliver,
# so it is shared out over the channels instead, less one site for each
# macro that is snapped up to the site grid.
set row_width 0.0
dict for {role width} $channel_width { set row_width [expr {$row_width + $width}] }
set row_width [expr {$row_width + [llength $macro_order] * $sram_width}]
if {$core_width < $row_width} { error "SRAM row of $row_width um is wider than the core" }
set east_margin [expr {$core_width - $row_width}]
set channel_extra 0.0
if {$east_margin < $min_row_width} {
    set spare [expr {$east_margin - [llength $macro_order] * 0.054}]
    set channel_extra [expr {floor($spare / [dict size $channel_width] / 0.054) * 0.054}]
}

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin}]
set die_ury  [expr {$core_ury + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $tracks_script

# ---------------------------------------------------------------------
# SRAM row
# ---------------------------------------------------------------------

# Left of a pair in MY (pins east), right in R0 (pins west), so that the
# pin edges of a pair face one channel. The south edge is flush with the
# core, where rows, M4 tracks and the macro's pins line up.
# Pairs that stand back to back keep the wide-metal spacing of the SRAMs'
# M1 to M4 obstructions apart, which the site grid would otherwise cut to
# as little as 0.02 um.
set x $core_llx
set placed {}
foreach pair $macro_pairs {
    lassign $pair left right
    set channel [expr {[dict get $channel_width $left] + $channel_extra}]
    if {[llength $placed]} { set x [expr {$x + $macro_gap}] }
    set left_x  [expr {$core_llx + [snap_up [expr {$x - $core_llx}] 0.054]}]
    set right_x [expr {$core_llx + [snap_up [expr {$left_x + $sram_width + $channel - $core_llx}] 0.054]}]
    place_macro -macro_name [[dict get $sram_by_role $left] getName] \
        -location [list $left_x $core_lly] -orientation MY -exact
    place_macro -macro_name [[dict get $sram_by_role $right] getName] \
        -location [list $right_x $core_lly] -orientation R0 -exact
    set x [expr {$right_x + $sram_width}]
    lappend placed $left $left_x MY $right $right_x R0
}
dict for {role inst} $sram_by_role { $inst setPlacementStatus LOCKED }

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-24s %10.3f um2" "standard cells" $cell_area]
puts $report [format "%-24s %10.3f um2" "macros" $macro_area]
puts $report [format "%-24s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "die" $die_urx $die_ury]
puts $report [format "%-24s %10.3f um" "east margin" [expr {$core_urx - $x}]]
puts $report [format "%-24s %10.3f um" "channel extra" $channel_extra]
foreach {role position orient} $placed {
    puts $report [format "%-6s %-40s x %8.3f  %s" $role [[dict get $sram_by_role $role] getName] $position $orient]
}

# ---------------------------------------------------------------------
# Taps and keep-outs
# ---------------------------------------------------------------------

# Rows are cut back by the halo around every macro, and a placement
# blockage over macro and halo keeps the global placer out of it too.
foreach inst $srams {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
        [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
}
tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------

set sram_top [expr {$core_lly + $sram_height + $macro_halo}]
set west_ports {}
set east_ports {}
set north_ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name eq "clk"} continue
    if {[string match s_axis_* $name]} {
        lappend west_ports $name
    } elseif {[string match m_axis_* $name]} {
        lappend east_ports $name
    } else {
        lappend north_ports $name
    }
}

# Stream pins stay above the SRAM row, whose M4 obstruction covers the
# lower part of both side edges.
set side_low  [format %.3f [expr {$sram_top + 2.0}]]
set side_high [format %.3f [expr {$die_ury - 4.0}]]
# A drop-in grade places the pin shapes of the release that it replaces,
# which its settings name, instead of placing pins afresh.
if {[info exists frozen_pins_script]} {
    source $frozen_pins_script
} else {
    set_io_pin_constraint -pin_names $west_ports  -region left:$side_low-$side_high
    set_io_pin_constraint -pin_names $east_ports  -region right:$side_low-$side_high
    set_io_pin_constraint -pin_names $north_ports -region top:*
    place_pin -pin_name clk -layer $pin_layer_ver \
        -location [list [expr {$die_urx / 2.0}] $die_ury] -force_to_die_boundary
    place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------

source flow/pdn.tcl

# ---------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------

source flow/scan_swap.tcl

# ---------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------

source flow/checks.tcl
check_macros
check_supplies floorplan

set taps 0
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set std_area [expr {$std_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
}
set utilization [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]
puts $report [format "%-24s %10d" "taps" $taps]
puts $report [format "%-24s %10.3f um2" "cells and taps (scan)" $std_area]
puts $report [format "%-24s %10.2f %%" "utilization (scan)" $utilization]
close $report

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

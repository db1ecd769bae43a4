# =====================================================================
# pdn.tcl   Rails, M8 and M9 mesh, SRAM connections
# =====================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------
# Rails and M9 straps
# ---------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset

# The rails reach M9 by stacked vias, so no strap is drawn on M3 to M7.
# Each stack is held to two cuts across, because a stack as wide as the
# strap would close the M3, M5 and M7 tracks under it at every rail. The
# cut pitch keeps the V6 cuts apart as the deck asks.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078} -max_columns $stack_columns

# With VDD and VSS M9 straps 2.7 um apart, every channel row of 7 um or
# more crosses both nets, and every 16.72 um wide SRAM lies under several
# straps of each. These reach the SRAM's M4 stripes by stacked vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns $stack_columns

pdngen -failed_via_report $out_dir/failed_vias.rpt

# ---------------------------------------------------------------------
# M8 straps
# ---------------------------------------------------------------------

# pdngen counts every rail under an M8 strap as cut off (PDN-0179), since
# the two layers run alike, so the M8 straps are drawn here and joined to
# M9 by a second pass on the existing wires. Each strap is narrow and lies
# on a rail of its own net, so the stacks of the neighbouring rails pass
# beside it. It stops short of the SRAMs, whose M4 stripes of both nets
# rise to M9 every 0.384 um and would short to it.
set m8_layer   [[ord::get_db_tech] findLayer M8]
set core_box   [$block getCoreArea]
set m8_width   [um $m8_strap_width]
set m8_step    [um [expr {$m8_strap_pitch / 2.0}]]
set halo_dbu   [um $macro_halo]
set keep_out   {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                           [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

set m8_pieces 0
set centre [expr {[$core_box yMin] + [um $m8_first_centre]}]
for {set index 0} {$centre + $m8_width / 2 <= [$core_box yMax]} {incr index} {
    set net  [$block findNet [expr {$index % 2 ? "VDD" : "VSS"}]]
    set low  [expr {$centre - $m8_width / 2}]
    set high [expr {$low + $m8_width}]
    set spans [list [list [$core_box xMin] [$core_box xMax]]]
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$high <= $by0 || $low >= $by1} continue
        set cut {}
        foreach span $spans {
            lassign $span sx0 sx1
            if {$bx0 > $sx0} { lappend cut [list $sx0 [expr {min($sx1, $bx0)}]] }
            if {$bx1 < $sx1} { lappend cut [list [expr {max($sx0, $bx1)}] $sx1] }
        }
        set spans $cut
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach span $spans {
        lassign $span sx0 sx1
        if {$sx1 - $sx0 < [um 1.0]} continue
        odb::dbSBox_create $wire $m8_layer $sx0 $low $sx1 $high STRIPE
        incr m8_pieces
    }
    set centre [expr {$centre + $m8_step}]
}
puts "M8 straps: $m8_pieces pieces"

pdngen -reset
define_pdn_grid -existing -name mesh
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen -dont_add_pins

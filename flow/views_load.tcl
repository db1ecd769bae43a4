# =====================================================================
# views_load.tcl   Delivered netlist and SPEF at one corner
# =====================================================================

# Reads the netlist on the corner's cells and the SPEF, fails on a cell
# without Liberty or a loaded net without parasitics, and notes both in
# the open table.
switch -- $corner {
    ss      { set corner_libs $slow_libs }
    ff      { set corner_libs $fast_libs }
    default { error "views: VIEW_CORNER is $corner, not ss or ff" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $corner_libs { read_liberty $lib }
read_verilog $netlist
link_design $top_module

set cells 0
set unlinked {}
foreach inst [get_cells *] {
    incr cells
    if {[get_property $inst liberty_cell] eq ""} { lappend unlinked [get_full_name $inst] }
}
if {[llength $unlinked]} { error "views: [llength $unlinked] instances have no Liberty cell, such as [lindex $unlinked 0]" }
puts $table "netlist cells $cells ports [llength [get_ports *]]"

read_spef $spef

# Only drivers without a load may go without parasitics, such as the
# unused carry outputs of full adders.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "views: no annotation counts in: $annotation"
}
set loaded {}
foreach {line name} [regexp -all -line -inline {^\s+(\S+/\S+)\s*$} $annotation] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "views: unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
}
if {$partial || [llength $loaded]} {
    error "views: [llength $loaded] loaded and $partial partly annotated drivers lack parasitics, such as [lindex $loaded 0]"
}
puts $table "spef unannotated_drivers $unannotated loaded 0"

# =====================================================================
# path_classes.tcl   Worst setup slack by path class at SS
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

# Placed stages are timed on placement wires with ideal clocks, routed
# ones on the stage's own extraction with the built tree.
set routed [file exists $::env(STAGE_IN)/natural_prd.spef]
if {$routed} { set ::clock_tree_built 1 }

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl

if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(STAGE_IN)/natural_prd.spef
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------

# Each class is a name, -from or -to, and the register or pin patterns
# that start or end its paths. Every pattern must match.
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_inputs {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]]} { lappend sram_inputs $pin }
    }
}

set classes [list \
    [list "SRAM read to first logic" -from $srams] \
    [list "read data to logic"       -from {g_ib*rdata* u_wb*rdata* g_pb*rdata*}] \
    [list "register to SRAM input"   -to   $sram_inputs] \
    [list "correlator products"      -to   {u_correlator.product_*}] \
    [list "butterfly products"       -to   {u_fft.g_butterfly*product_*}] \
    [list "lane template products"   -to   {u_cancel.g_lane*u_lane.product_*}] \
    [list "squarers"                 -to   {u_cancel.g_lane*u_lane.square_* u_cancel.g_lane*u_lane.power*}] \
    [list "running maximum"          -to   {u_cancel.u_peak_search.peak*}] \
    [list "lane fan-out"             -from {u_cancel.template_* u_cancel.kernel_* u_cancel.token_slot*4* \
                                             u_cancel.token_phase*4* u_cancel.g_lane*u_lane.gain*}] \
    [list "input ports"              -from [all_inputs -no_clocks]] \
    [list "output ports"             -to   [all_outputs]] \
]

proc objects_of {patterns} {
    if {![string match _* [lindex $patterns 0]]} {
        set found {}
        foreach pattern $patterns {
            set cells [get_cells -quiet $pattern]
            if {![llength $cells]} { error "path class pattern $pattern matches no cell" }
            lappend found {*}$cells
        }
        return $found
    }
    return $patterns
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set handle [open $out_dir/path_classes.rpt w]
puts $handle "stage     $::env(STAGE_IN)"
puts $handle "clocks    [expr {$routed ? {propagated, extracted wires} : {ideal, placement wires}}]"
puts $handle [format "%-26s %9s  %s" class "slack ps" "worst path"]

set worst_path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
foreach class $classes {
    lassign $class name side patterns
    set objects [objects_of $patterns]
    set path [lindex [find_timing_paths $side $objects -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "path class $name has no timed path" }
    puts $handle [format "%-26s %9.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $handle [format "%-26s %9.1f  %s -> %s" "whole design" [get_property $worst_path slack] \
    [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
close $handle

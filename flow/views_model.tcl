# =====================================================================
# views_model.tcl   Port slacks of one timing model in a wrapper
# =====================================================================

source flow/config.tcl
set corner  $::env(VIEW_CORNER)
set model   $::env(VIEW_MODEL)
set library $::env(VIEW_LIBRARY)
set sdc     $::env(VIEW_SDC)
set wrapper $::env(VIEW_WRAPPER)
set table   [open $::env(VIEW_TABLE) w]

proc fail {message} {
    error "views model: $message"
}

# ---------------------------------------------------------------------
# Model and the corner's cells
# ---------------------------------------------------------------------

# The cells are read for the driving cell and the SRAM derate of the
# constraints.
switch -- $corner {
    ss      { set corner_libs $slow_libs }
    ff      { set corner_libs $fast_libs }
    default { fail "VIEW_CORNER is $corner, not ss or ff" }
}
foreach lib $corner_libs { read_liberty $lib }
read_liberty $model
set cell [get_lib_cells -quiet $library/$top_module]
if {$cell eq ""} { fail "$model holds no cell $library/$top_module" }

# ---------------------------------------------------------------------
# Wrapper with the block's ports
# ---------------------------------------------------------------------

set names        {}
set declarations {}
set connections  {}
foreach port [get_lib_pins $library/$top_module/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} continue
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} { fail "port $name is $direction" }
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set handle [open $wrapper w]
puts $handle "module ${top_module}_wrapper ([join $names {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top_module u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
link_design ${top_module}_wrapper

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The model carries its delays without derates and its checks with
# them, so the derates of the constraints stand as they are.
puts "== views model: read_sdc $sdc"
read_sdc $sdc
puts "== views model: read_sdc done"
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Slack at each port
# ---------------------------------------------------------------------

source flow/views_slack.tcl
write_port_slacks $table
close $table

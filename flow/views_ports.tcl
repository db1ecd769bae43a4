# =====================================================================
# views_ports.tcl   Port slacks under the standalone constraints
# =====================================================================

source flow/config.tcl
set corner  $::env(VIEW_CORNER)
set netlist $::env(VIEW_NETLIST)
set spef    $::env(VIEW_SPEF)
set sdc     $::env(VIEW_SDC)
set table   [open $::env(VIEW_TABLE) w]

source flow/views_load.tcl

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

# The file must stand alone: no sign-off procedure may come with it.
puts "== views ports: read_sdc $sdc"
read_sdc $sdc
puts "== views ports: read_sdc done"
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[info procs ::$name] ne ""} { error "views: $sdc brings the sign-off procedure $name" }
}
if {[namespace exists ::clock_arrival]} { error "views: $sdc brings the sign-off procedures" }
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Slack at each port
# ---------------------------------------------------------------------

source flow/views_slack.tcl
write_port_slacks $table
close $table

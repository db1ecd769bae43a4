# =====================================================================
# views_slack.tcl   Worst setup and hold slack at each port
# =====================================================================

# The worst over every path group that a port reaches, since each group
# gives its own worst path. A port with no constrained path gets a dash,
# and the clock ports are left out.
proc port_slack {port side} {
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $end $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq ""} { return "-" }
    set slacks [lmap path $paths { get_property $path slack }]
    return [format %.2f [tcl::mathfunc::min {*}$slacks]]
}

proc write_port_slacks {handle} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set names [lsort [lmap port [get_ports *] { get_full_name $port }]]
    foreach name $names {
        if {$name in $clock_ports} continue
        set port [get_ports $name]
        puts $handle [format "port %-24s %-6s %9s %9s" $name [get_property $port direction] \
            [port_slack $port max] [port_slack $port min]]
    }
}

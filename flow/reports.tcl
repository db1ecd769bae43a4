# =====================================================================
# reports.tcl   Timing and cell reports of a stage
# =====================================================================

# Worst slack, total negative slack and failing endpoints for setup and
# hold at each corner, one line each.
proc report_corners {file {label ""}} {
    set handle [open $file a]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst [find_timing_paths -corner $corner -path_delay $side -sort_by_slack -group_path_count 1]
            set failing [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
                             -group_path_count 1000000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            puts $handle [format "%-12s %-5s %-6s worst %8.1f ps  tns %10.1f ps  failing %6d" \
                $label $corner $check [get_property [lindex $worst 0] slack] $total [llength $failing]]
        }
    }
    close $handle
}

# Cells by threshold flavour, taps, fill and SRAMs left out.
proc report_cell_mix {file} {
    set flavours [dict create R 0 L 0 SL 0]
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} { dict incr flavours $flavour }
    }
    set handle [open $file w]
    puts $handle [format "%-10s %8d" cells $cells]
    puts $handle [format "%-10s %8.1f um2" area $area]
    dict for {flavour count} $flavours {
        puts $handle [format "%-10s %8d %6.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
    }
    close $handle
}

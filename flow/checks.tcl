# =====================================================================
# checks.tcl   Stage checks that stop the flow
# =====================================================================

# Every macro is placed and locked, lies in the core on the row grid,
# faces east or west, and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set site_width [expr {round(0.054 * $dbu)}]
    set row_height [expr {round(0.27 * $dbu)}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name has orientation [$inst getOrient]" }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
            lappend faults "$name is off the row grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other" }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
    puts "macro check: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance is on VDD or VSS, and both nets
# form one connected grid. Cells reach the rails only once they are
# legal, so before detailed placement only the grid itself is traced.
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { error "$open supply pins unconnected" }
    foreach net {VDD VSS} {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "supply check: every supply pin connected, grid whole"
}

# check_setup finds no unconstrained endpoint, unclocked register, loop
# or port without a delay. Once the port delays count from a register of
# the tree, the router also lists input ports that drive nothing (the
# unused AHB-Lite fields) as unconstrained endpoints. Those alone are
# let pass, and named in the report.
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set faults {}
    set unread {}
    set warning ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)} $line -> warning]} {
            if {![string match "*unconstrained endpoints*" $warning]} { lappend faults $line }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || ![string match "*unconstrained endpoints*" $warning]} continue
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input" && \
                [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            lappend unread $name
        } else {
            lappend faults "unconstrained endpoint $name"
        }
    }
    if {[llength $faults]} { error "constraints incomplete: [lindex $faults 0] (see $report)" }
    if {[llength $unread]} {
        set handle [open $report a]
        puts $handle "accepted: [llength $unread] input ports that drive nothing: [join $unread]"
        close $handle
    }
    puts "constraint check: check_setup clean, [llength $unread] unread input ports"
}

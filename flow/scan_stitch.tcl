# =====================================================================
# scan_stitch.tcl   Nine scan chains by location, scan_en tree
# =====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Clock of every scan flip-flop
# ---------------------------------------------------------------------

# The clock pin is traced back through buffers, inverters and clock
# gates to its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# The instance that drives a net, looking through buffers and inverters.
proc source_register {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_cells {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {clk hclk}} { error "[$inst getName] is clocked from '$source'" }
    dict set clock_of $inst $source
    lappend scan_cells $inst
}

# A first stage of a synchronizer takes D straight from a register of
# the other clock. It may sit inside a chain but never at its end.
set first_stage [dict create]
foreach inst $scan_cells {
    set source [source_register [[$inst findITerm D] getNet]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
    set source_clock [clock_source [$source findITerm CLK]]
    if {$source_clock ne "" && $source_clock ne [dict get $clock_of $inst]} {
        dict set first_stage $inst 1
    }
}

# ---------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A strip of cells is walked down its west half and up its east half, so
# that both ends of the chain lie near the scan ports on the north edge.
# Each half is taken in bands of ten rows, west to east and back.
proc band_order {points descending} {
    set band [expr {round(2.7 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed [lmap point $points {
        lassign $point inst x y
        set row [expr {$descending ? -($y / $band) : $y / $band}]
        list $inst $row [expr {$row % 2 ? -$x : $x}]
    }]
    lmap point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $point 0 }
}

proc strip_order {cells} {
    set points [lmap inst $cells { list $inst {*}[centre $inst] }]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    concat [band_order [lrange $points 0 [expr {$half - 1}]] 1] [band_order [lrange $points $half end] 0]
}

proc split_even {items parts} {
    set groups {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]
        lappend groups [lrange $items $first $last]
    }
    return $groups
}

set core_cells {}
set bus_cells  {}
foreach inst $scan_cells {
    if {[dict get $clock_of $inst] eq "clk"} { lappend core_cells $inst } else { lappend bus_cells $inst }
}

set by_x [lmap point [lsort -integer -index 1 [lmap inst $core_cells { list $inst {*}[centre $inst] }]] { lindex $point 0 }]
set chains {}
foreach strip [split_even $by_x $core_chains] { lappend chains [strip_order $strip] }
lappend chains [strip_order $bus_cells]

# Move a synchronizer's first stage off the end of its chain.
set fixed_chains {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![dict exists $first_stage [lindex $chain $index]]} break
    }
    if {$index < 0} { error "a chain holds only synchronizer first stages" }
    if {$index != $last} {
        set swap [lindex $chain $index]
        set chain [lreplace $chain $index $index [lindex $chain $last]]
        lset chain $last $swap
    }
    lappend fixed_chains $chain
}
set chains $fixed_chains

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $out_dir/scan_chains.rpt w]
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    set chain [lindex $chains $chain_index]
    set in_port  [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "no scan ports for chain $chain_index" }

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $in_port connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low; the tie's driver is cut off the port and
    # a buffer from the chain's last stage takes its place.
    set port_net [$out_port getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old_driver [$iterm getInst]
        $iterm disconnect
        set tie_net ""
        foreach input [$old_driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set tie_net [$input getNet] }
        }
        odb::dbInst_destroy $old_driver
        if {$tie_net ne "" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre [lindex $chain end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set clocks [lsort -unique [lmap inst $chain { dict get $clock_of $inst }]]
    set wire 0
    lassign [centre [lindex $chain 0]] last_x last_y
    foreach inst [lrange $chain 1 end] {
        lassign [centre $inst] x y
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
        lassign [list $x $y] last_x last_y
    }
    puts $report [format "chain %d  clock %-4s  length %5d  wire %6.0f um  first %s  last %s" $chain_index $clocks \
        [llength $chain] [expr {double($wire) / [$block getDbUnitsPerMicron]}] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
global_connect

# ---------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------

# scan_en reaches every scan flip-flop and clock gate. Its loads are cut
# into groups of neighbours under one buffer each, level by level, until
# the port drives one group. The placer was kept off the net, so the tree
# is built here alone.
proc serpentine {items} {
    set band [expr {round(10.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set points [lmap item $items {
        lassign $item iterm inst
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        list $item $row [expr {$row % 2 ? -$x : $x}]
    }]
    lmap point [lsort -integer -index 1 [lsort -integer -index 2 $points]] { lindex $point 0 }
}

set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_net  [$block findNet $scan_enable_port]
set loads [lmap iterm [$enable_net getITerms] { list $iterm [$iterm getInst] }]
set level 0
set tree_buffers 0
# Above the leaves the buffers lie far apart, so the upper levels may
# take fewer loads a buffer, which keeps their nets short.
if {![info exists scan_upper_fanout]} {
    set scan_upper_fanout $scan_fanout
}
set fanout $scan_fanout
while {[llength $loads] > $fanout} {
    set ordered [serpentine $loads]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        set name "scan_enable_l${level}_[expr {$first / $fanout}]"
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        set buffer [odb::dbInst_create $block $tree_master $name]
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm inst
            $iterm disconnect
            $iterm connect $leaf_net
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $leaf_net
        [$buffer findITerm A] connect $enable_net
        lappend next [list [$buffer findITerm A] $buffer]
        incr tree_buffers
    }
    set loads $next
    incr level
    set fanout $scan_upper_fanout
}
global_connect

# The tree is marked dont_touch, since setup repair would otherwise take
# its buffers out and build a deeper one of its own.
set tree_cells 0
set tree_depth 0
set widest 0
set frontier [list $enable_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        $net setDoNotTouch 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr sinks
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr tree_cells
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set widest [expr {max($widest, $sinks)}]
    }
    if {[llength $next]} { incr tree_depth }
    set frontier $next
}
set report [open $out_dir/scan_chains.rpt a]
puts $report [format "scan_en tree: %d buffers and inverters, %d levels, at most %d loads a net" $tree_cells $tree_depth $widest]
close $report
puts "scan stitch: [llength $chains] chains; scan_en tree of $tree_cells buffers in $tree_depth levels"

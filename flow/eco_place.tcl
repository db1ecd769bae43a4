# =====================================================================
# eco_place.tcl   Functional ECO: place new cells, join clock and scan
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir
set ::clock_tree_built 1

# The new logic is repaired for setup at SS alone. With the FF corner
# loaded, the repair takes its work back whenever the estimated wires
# read a hold end a little worse, and the hold ends are repaired on the
# routed wires later, at both corners.
foreach lib $slow_libs { read_liberty $lib }

read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set touched [dict create]
foreach name [split [string trim [read [open $::env(STAGE_IN)/touched_nets.txt]]] "\n"] {
    dict set touched $name 1
}

# ---------------------------------------------------------------------
# Clock peers of the new registers
# ---------------------------------------------------------------------

set clock_peers [dict create]
proc eco_clock_peers {name peers} {
    dict set ::clock_peers $name $peers
}
foreach command {eco_cell eco_register eco_new_net eco_connect eco_rewire eco_port eco_remove_register} {
    proc $command {args} {}
}
source $::env(ECO_PATCH)

# ---------------------------------------------------------------------
# Start positions
# ---------------------------------------------------------------------
# Fillers come out first. Every placed cell is locked, so that the
# legalizer moves only the new ones, and each new cell starts at the
# mean position of the placed cells it shares a signal net with. Nets
# of more than 40 pins (scan enable, resets) say little about position.

remove_fillers

set new_cells {}
set locked    {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
        lappend new_cells $inst
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $new_cells] == 0} { error "no new cell to place" }

proc neighbour_mean {inst position fanout_limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} continue
        foreach other $pins {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $position $peer]} {
                lassign [dict get $position $peer] x y
            } elseif {[$peer isPlaced]} {
                lassign [centre $peer] x y
            } else {
                continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A cell that shares only wide nets with placed cells takes them into
# account in the later passes.
set position [dict create]
foreach limit {40 40 40 40 40 40 40 40 100000 100000 100000 100000} {
    foreach inst $new_cells {
        set mean [neighbour_mean $inst $position $limit]
        if {$mean ne ""} { dict set position $inst $mean }
    }
}
foreach inst $new_cells {
    if {![dict exists $position $inst]} { error "[$inst getName] has no placed neighbour" }
    lassign [dict get $position $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------
# Scan chains as placed
# ---------------------------------------------------------------------
# Each chain is walked from its scan input through buffers to the next
# scan input pin, up to its scan output port.

proc chain_next {net} {
    set queue [list $net]
    for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set queue $next
    }
    return {}
}

proc walk_chains {} {
    set block [ord::get_db_block]
    set ::chain_of [dict create]
    set ::chain_length [dict create]
    for {set chain 0} {$chain < 9} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while 1 {
            set step [chain_next $net]
            if {$step eq ""} { error "chain $chain breaks after $length flip-flops" }
            lassign $step kind object
            if {$kind eq "port"} break
            dict set ::chain_of [$object getName] $chain
            incr length
            set net [[$object findITerm QN] getNet]
            if {$length > 20000} { error "chain $chain does not end" }
        }
        dict set ::chain_length $chain $length
    }
}

walk_chains

# ---------------------------------------------------------------------
# Clock, scan enable and scan chains of the new registers
# ---------------------------------------------------------------------
# Each new register takes the clock net of the nearest register that
# shares its clock in the netlist. Its clock and scan enable come from new
# leaves beside that register's leaves of the clock tree and the scan
# enable tree: loaded with the new registers, the existing leaves broke
# the 60 ps clock slew limit at TT at 268 clock pins and the 320 ps slew
# limit at SS at 80 scan enable pins.
#
# The new registers lie in few places, and joined to their nearest chain
# they lengthened one chain by 188 flip-flops. Each chain of a clock now
# takes as many as keep the chains within one flip-flop of each other, as
# one run that enters the chain ahead of one of its registers, so the
# chain keeps its clock and its end, and only the run's two ends reach
# across the strips of the chains.

set report [open $out_dir/place.rpt w]
set added_registers 0
set enable_loads [dict create]
set clock_loads  [dict create]

set new_registers {}
set nearest_peer [dict create]
foreach inst $new_cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set key [string map {\\[ [ \\] ]} $name]
    if {![dict exists $clock_peers $key]} { error "no clock peers for $name" }
    lappend new_registers $inst
    foreach peer_name [dict get $clock_peers $key] {
        set peer [db_inst $peer_name]
        set gap [distance $inst $peer]
        if {![dict exists $nearest_peer $inst] || $gap < [lindex [dict get $nearest_peer $inst] 1]} {
            dict set nearest_peer $inst [list $peer $gap]
        }
    }
    if {![dict exists $nearest_peer $inst]} { error "no placed clock peer for $name" }
}

# Members of each chain
set members [dict create]
dict for {member_name chain} $chain_of {
    dict lappend members $chain [list [$block findInst $member_name] {*}[centre [$block findInst $member_name]]]
}
set group_of [dict create]
foreach inst $new_registers {
    set peer [lindex [dict get $nearest_peer $inst] 0]
    if {![dict exists $chain_of [$peer getName]]} { error "[$peer getName] is in no scan chain" }
    dict lappend group_of [expr {[dict get $chain_of [$peer getName]] < 8 ? "clk" : "hclk"}] $inst
}

# Room in each chain, from the chains that share a clock
set room [dict create]
set chain_added [dict create]
set joined [dict create]
set join_order {}
foreach {clock group} {clk {0 1 2 3 4 5 6 7} hclk {8}} {
    set joining [expr {[dict exists $group_of $clock] ? [dict get $group_of $clock] : {}}]
    set total [llength $joining]
    foreach chain $group { incr total [dict get $chain_length $chain] }
    set count [llength $group]
    set index 0
    foreach chain $group {
        set target [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        dict set room $chain [expr {max(0, $target - [dict get $chain_length $chain])}]
        dict set chain_added $chain 0
        incr index
    }

    # Chains and new registers are both taken west to east, so each chain
    # takes the run of new registers nearest its strip.
    set west_to_east [lsort -real -index 1 [lmap chain $group {
        set sum 0
        foreach entry [dict get $members $chain] { incr sum [lindex $entry 1] }
        list $chain [expr {double($sum) / [llength [dict get $members $chain]]}]
    }]]
    set by_x [lmap item [lsort -integer -index 1 [lmap inst $joining { list $inst [lindex [centre $inst] 0] }]] {
        lindex $item 0
    }]
    set first 0
    foreach item $west_to_east {
        set chain [lindex $item 0]
        set run [lrange $by_x $first [expr {$first + [dict get $room $chain] - 1}]]
        incr first [llength $run]
        if {[llength $run] == 0} continue

        # The run enters the chain ahead of the chain's register nearest
        # to it, and goes on from register to nearest register.
        set successor ""
        set start ""
        set best_gap 0
        foreach inst $run {
            lassign [centre $inst] x y
            foreach entry [dict get $members $chain] {
                lassign $entry member member_x member_y
                set gap [expr {abs($x - $member_x) + abs($y - $member_y)}]
                if {$successor eq "" || $gap < $best_gap} {
                    set successor $member
                    set start $inst
                    set best_gap $gap
                }
            }
        }
        set order [list $start]
        set left [lsearch -all -inline -not -exact $run $start]
        while {[llength $left]} {
            lassign [centre [lindex $order end]] x y
            set next ""
            set next_gap 0
            foreach inst $left {
                lassign [centre $inst] other_x other_y
                set gap [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$next eq "" || $gap < $next_gap} {
                    set next $inst
                    set next_gap $gap
                }
            }
            lappend order $next
            set left [lsearch -all -inline -not -exact $left $next]
        }
        set previous $successor
        foreach inst $order {
            dict set joined $inst [list $chain $successor [distance $inst $previous]]
            lappend join_order $inst
            set previous $inst
        }
        dict set chain_added $chain [llength $order]
    }
}

foreach inst $new_registers {
    if {![dict exists $joined $inst]} { error "no chain has room for [$inst getName]" }
}
foreach inst $join_order {
    set name [$inst getName]
    lassign [dict get $joined $inst] chain successor gap
    set nearest [lindex [dict get $nearest_peer $inst] 0]
    set clock_net [[$nearest findITerm CLK] getNet]
    set enable_net [[$nearest findITerm SE] getNet]
    set chain_net [[$successor findITerm SI] getNet]
    if {$clock_net eq "NULL" || $enable_net eq "NULL" || $chain_net eq "NULL"} {
        error "[$nearest getName] or [$successor getName] lacks a clock, scan enable or scan input net"
    }
    # The scan enable tree is kept from repair by dont_touch, which also
    # bars this edit.
    set held {}
    foreach net [list $clock_net $enable_net $chain_net] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    [$inst findITerm SI] connect $chain_net
    dict lappend clock_loads [$clock_net getName] $inst
    dict lappend enable_loads [$enable_net getName] $inst
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_qn"]
        [$inst findITerm QN] connect $output
    }
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $output
    foreach net $held { $net setDoNotTouch 1 }
    foreach net [list $chain_net $output] { dict set touched [$net getName] 1 }
    puts $report [format "%-60s clock %-28s chain %d before %s (%.1f um)" $name [$clock_net getName] $chain \
        [$successor getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
    incr added_registers
}

# New leaves, each a copy of the nearest leaf's driver on the same input
# net, for at most 20 new registers in x order
proc new_leaves {loads pin prefix} {
    set block [ord::get_db_block]
    set made 0
    dict for {leaf_name sinks} $loads {
        set leaf_net [$block findNet $leaf_name]
        set driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "net $leaf_name has no buffer driver" }
        set parent [[$driver findITerm A] getNet]
        set output_pin [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]} }] 0]
        set ordered [lsort -integer -index 1 [lmap inst $sinks { list $inst [lindex [centre $inst] 0] }]]
        for {set first 0} {$first < [llength $ordered]} {incr first 20} {
            set group [lmap item [lrange $ordered $first [expr {$first + 19}]] { lindex $item 0 }]
            set index [expr {$::leaf_count}]
            set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}_$index"]
            set net [odb::dbNet_create $block "${prefix}_net_$index"]
            if {[$parent getSigType] eq "CLOCK"} { $net setSigType CLOCK }
            set parent_held [$parent isDoNotTouch]
            $parent setDoNotTouch 0
            [$buffer findITerm A] connect $parent
            if {$parent_held} { $parent setDoNotTouch 1 }
            [$buffer findITerm $output_pin] connect $net
            set sum_x 0
            set sum_y 0
            foreach inst $group {
                [$inst findITerm $pin] connect $net
                lassign [centre $inst] x y
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend ::new_cells $buffer
            foreach touched_net [list $parent $net] { dict set ::touched [$touched_net getName] 1 }
            puts $::report [format "%-60s %s leaf for %d new registers" [$buffer getName] $pin [llength $group]]
            incr ::leaf_count
            incr made
        }
    }
    return $made
}

set leaf_count 0
set clock_leaves [new_leaves $clock_loads CLK eco_clock_leaf]
set leaf_count 0
set enable_leaves [new_leaves $enable_loads SE eco_scan_enable]

global_connect

# ---------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------
# The new cells come from synthesis with no layout behind them, so they
# get the repair that the flow gives every cell after placement. Every
# cell and net of release 1.0 that the change does not touch is held, so
# only new cells are sized and only new or touched nets are buffered.

set held_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
report_worst_slack -max -digits 1
detailed_placement
check_placement -verbose
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
    if {[dict exists $before_repair [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}

# ---------------------------------------------------------------------
# Chain lengths
# ---------------------------------------------------------------------

set chains [open $out_dir/scan_chains.rpt w]
walk_chains
foreach chain [lsort -integer [dict keys $chain_length]] {
    puts $chains [format "chain %d  clock %-4s  length %5d  new %4d" $chain [expr {$chain < 8 ? "clk" : "hclk"}] \
        [dict get $chain_length $chain] [dict get $chain_added $chain]]
}
close $chains
close $report

set handle [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $handle $name }
}
close $handle

puts [format "ECO place: %d new cells, %d new registers joined to clock and scan, %d clock and %d scan enable leaves" \
    [llength $new_cells] $added_registers $clock_leaves $enable_leaves]

write_db $out_dir/natural_prd.odb

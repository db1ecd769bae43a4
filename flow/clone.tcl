# =====================================================================
# clone.tcl   Copies of shared lane registers per lane pair
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

source flow/corners.tcl
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
source flow/reports.tcl
source flow/checks.tcl

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
estimate_parasitics -placement
file delete $out_dir/timing.rpt
report_corners $out_dir/timing.rpt placed

# ---------------------------------------------------------------------
# Lane pairs
# ---------------------------------------------------------------------

# Lane 0 lies between PB0 and PB1 and lane 1 between PB2 and PB3, so the
# west edge of PB2 divides the two lane pairs.
set divider ""
foreach inst [$block getInsts] {
    if {[$inst getName] eq {g_pb\[2\].u_pb.u_macro}} { set divider [[$inst getBBox] xMin] }
}
if {$divider eq ""} { error "PB2 not found" }

proc centre_x {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

proc side_of {inst} {
    expr {[centre_x $inst] >= $::divider}
}

proc worst_through {insts} {
    set worst 1e9
    foreach inst $insts {
        set paths [find_timing_paths -corner slow -path_delay max -through [get_pins [$inst getName]/QN]]
        foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# ---------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------

# The loads of a register, through the inverter that follows a QN-only
# flip-flop or one buffer, each as {iterm inverted} with its polarity
# against QN. Loads behind deeper buffer trees stay with the tree, so
# that a copy never drives more than its source did.
proc loads_of {net {inverted 0} {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {$depth < $::clone_load_depth && [regexp {^(BUF|INV)x} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            lappend found {*}[loads_of [$output getNet] $flip [expr {$depth + 1}]]
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# Buffers and inverters left driving nothing are taken out, back to the
# register.
proc sweep_dangling {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        sweep_dangling $output
        set loads 0
        foreach load [$output getITerms] { if {[$load isInputSignal]} { incr loads } }
        if {$loads == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

# A register whose loads lie in both lane pairs gets a copy for the far
# pair, placed among those loads, with an inverter of its own where the
# loads take the inverted output. The copy enters the scan chain right
# behind its source, so its chain keeps its ends and gains one stage.
set candidates {}
foreach pattern $clone_registers {
    set found 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
            lappend candidates $inst
            incr found
        }
    }
    if {!$found} { error "no register matches $pattern" }
}

proc design_slack {} {
    get_property [lindex [find_timing_paths -corner slow -path_delay max -sort_by_slack -group_path_count 1] 0] slack
}

proc save_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lappend places [list $inst {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc restore_places {places} {
    foreach place $places {
        lassign $place inst x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
    }
}

# Each copy is tried alone, placed and timed. It stays only if the worst
# path through source and copy gains on the source alone and the design
# loses nothing. One that fails is taken back with its loads, and every
# cell returns to where it stood.
set inverter_master [[ord::get_db] findMaster $clone_inverter]
set clones 0
set undone 0
set handle [open $out_dir/clones.rpt w]
puts $handle [format "%-46s %5s %5s %9s" register near far slack]
set trials {}
foreach source $candidates {
    set name   [$source getName]
    set output [[$source findITerm QN] getNet]
    set home   [side_of $source]
    set far    {}
    set chain  {}
    set near   0
    foreach load [loads_of $output] {
        lassign $load iterm inverted
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {!$inverted} { lappend chain $iterm }
            continue
        }
        if {[side_of [$iterm getInst]] != $home} { lappend far $load } else { incr near }
    }
    set before [worst_through [list $source]]
    puts $handle [format "%-46s %5d %5d %9.1f" $name $near [llength $far] $before]

    # With every load in one pair there is nothing to split.
    if {![llength $far] || !$near} continue

    set places [save_places]
    set design_before [design_slack]
    set pair     [expr {1 - $home}]
    set copy     [odb::dbInst_create $block [$source getMaster] "${name}_pair$pair"]
    set copy_net [odb::dbNet_create $block "${name}_pair${pair}_qn"]
    foreach pin {D CLK SE} { connect_held [$copy findITerm $pin] [[$source findITerm $pin] getNet] }
    [$copy findITerm SI] connect $output
    [$copy findITerm QN] connect $copy_net
    set inverter ""
    set moved {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
        lassign $load iterm inverted
        set old_net [$iterm getNet]
        $iterm disconnect
        if {$inverted} {
            if {$inverter eq ""} {
                set inverter [odb::dbInst_create $block $inverter_master "${name}_pair${pair}_inverter"]
                set inverted_net [odb::dbNet_create $block "${name}_pair${pair}_q"]
                [$inverter findITerm A] connect $copy_net
                [$inverter findITerm Y] connect $inverted_net
            }
            $iterm connect $inverted_net
        } else {
            $iterm connect $copy_net
        }
        lappend moved [list $iterm $old_net]
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach iterm $chain {
        lappend moved [list $iterm [$iterm getNet]]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    foreach cell [list $copy $inverter] {
        if {$cell eq ""} continue
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    incr clones

    set after [worst_through [list $source $copy]]
    set design_after [design_slack]
    set kept [expr {$after > $before + $clone_least_gain && $design_after >= $design_before}]
    lappend trials [format "%-46s %-52s %9.1f %9.1f %9.1f %9.1f  %s" $name [$copy getName] $before $after \
        $design_before $design_after [expr {$kept ? "yes" : "no"}]]
    if {$kept} {
        sweep_dangling $output
        continue
    }

    foreach item $moved {
        lassign $item iterm old_net
        $iterm disconnect
        $iterm connect $old_net
    }
    set enable [[$copy findITerm SE] getNet]
    set held [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$copy findITerm SE] disconnect
    $enable setDoNotTouch $held
    foreach cell [list $inverter $copy] {
        if {$cell eq ""} continue
        set net [[$cell findITerm [expr {$cell eq $copy ? "QN" : "Y"}]] getNet]
        odb::dbInst_destroy $cell
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    restore_places $places
    estimate_parasitics -placement
    incr undone
}
puts $handle ""
puts $handle [format "%-46s %-52s %9s %9s %9s %9s  %s" source copy before after wns_before wns_after kept]
foreach line $trials { puts $handle $line }
close $handle
puts "copies: $clones tried, $undone taken back"

detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_corners $out_dir/timing.rpt cloned
report_cell_mix $out_dir/cells.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

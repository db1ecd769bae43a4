# =====================================================================
# eco_netlist.tcl   Functional ECO: patch cones into the routed database
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

read_db $::env(STAGE_IN)/natural_prd.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Patch commands
# ---------------------------------------------------------------------
# Names come from the netlists, where a register's brackets are part of
# its name; the database keeps those brackets escaped.

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [escaped $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc db_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [[ord::get_db_block] findNet [escaped $name]] }
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc db_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    return $iterm
}

set ::added_cells     {}
set ::added_registers {}
set ::touched         [dict create]
set ::cut_nets        {}
set ::rewired         0

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} { error "could not create $name" }
    lappend ::added_cells $inst
}

# New registers are scan flip-flops from the start, as the flow makes
# every register one after the floorplan.
proc eco_register {name master_name} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        error "register $name is a $master_name, which has no scan twin here"
    }
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
    if {$inst eq "NULL"} { error "could not create $name" }
    lappend ::added_registers $inst
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "could not create net $name" }
    touch $net
}

proc eco_connect {inst_name pin net_name} {
    set net [db_net $net_name]
    [db_iterm [db_inst $inst_name] $pin] connect $net
    touch $net
}

proc eco_rewire {inst_name pin net_name} {
    set iterm [db_iterm [db_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::cut_nets [$old getName]
        touch $old
    }
    set net [db_net $net_name]
    $iterm connect $net
    touch $net
    incr ::rewired
}

proc eco_port {port net_name} {
    error "the patch changes the driver of port $port, which this flow does not do"
}

set ::removed_registers {}
proc eco_remove_register {name} {
    lappend ::removed_registers [db_inst $name]
}

proc eco_clock_peers {name peers} {}

source $::env(ECO_PATCH)

# ---------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------
# A net that lost its load is followed back to its driver. A gate whose
# outputs drive nothing is removed, and its inputs are followed in turn.
# Registers, macros, clock gates, taps and ports are never removed.

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} { incr count }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(SDFH|DFF|ICG|TAPCELL)} [$master getName]]}]
}

set removed {}
proc sweep {queue} {
    set block [ord::get_db_block]
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [loads_of $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![removable $driver]} continue
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} { set used 1 }
        }
        if {$used} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { lappend outputs $pin_net } else { lappend inputs $pin_net }
        }
        lappend ::removed [list [$driver getName] [[$driver getMaster] getName]]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                dict unset ::touched [$output getName]
                odb::dbNet_destroy $output
            }
        }
        foreach input $inputs {
            touch $input
            lappend queue [$input getName]
        }
    }
}
sweep $::cut_nets

# ---------------------------------------------------------------------
# Removed registers
# ---------------------------------------------------------------------
# Once the dead gates are gone, a register that the change removes may
# only drive the rest of its scan chain, which is joined to the
# register's own scan input. Its data cone is then swept in turn.

proc chain_only {net depth} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} continue
        if {$depth > 8 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![chain_only [$output getNet] [expr {$depth + 1}]]} {
                return 0
            }
        }
    }
    return 1
}

# Their data inputs are cut first, which also sweeps the hold loop of a
# register with an enable. A removed register may feed another one, so
# they then go in rounds, each taking those that drive no logic any more.
set queue {}
foreach inst $::removed_registers {
    set iterm [$inst findITerm D]
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL"} {
        $iterm disconnect
        touch $pin_net
        lappend queue [$pin_net getName]
    }
}
sweep $queue

set pending $::removed_registers
while {[llength $pending]} {
    set queue {}
    set left {}
    foreach inst $pending {
        set output [[$inst findITerm QN] getNet]
        if {$output ne "NULL" && ![chain_only $output 0]} {
            lappend left $inst
            continue
        }
        set name [$inst getName]
        set scan_in [[$inst findITerm SI] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$scan_in eq "NULL"} { error "$name has no scan input" }
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    $iterm disconnect
                    $iterm connect $scan_in
                }
            }
            foreach bterm [$output getBTerms] {
                error "$name drives port [$bterm getName] directly"
            }
            touch $scan_in
        }
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND CLOCK}} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {D}} { lappend queue [$pin_net getName] }
            if {$pin ni {QN}} { touch $pin_net }
        }
        lappend ::removed [list $name [[$inst getMaster] getName]]

        # The scan enable tree is kept from repair by dont_touch, which also
        # bars this edit.
        set held {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net ne "NULL" && [$pin_net isDoNotTouch]} {
                $pin_net setDoNotTouch 0
                lappend held $pin_net
            }
        }
        odb::dbInst_destroy $inst
        foreach pin_net $held { $pin_net setDoNotTouch 1 }
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            dict unset ::touched [$output getName]
            odb::dbNet_destroy $output
        }

    }
    if {[llength $left] == [llength $pending]} {
        error "[[lindex $left 0] getName] still drives logic after the sweep"
    }
    sweep $queue
    set pending $left
}

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

set handle [open $out_dir/netlist.rpt w]
puts $handle [format "cells added      %6d" [llength $::added_cells]]
puts $handle [format "registers added  %6d" [llength $::added_registers]]
puts $handle [format "pins rewired     %6d" $::rewired]
puts $handle [format "cells removed    %6d" [llength $::removed]]
foreach cell $::removed {
    puts $handle [format "removed  %-40s %s" {*}$cell]
}
close $handle

set handle [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $::touched]] {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { puts $handle $name }
}
close $handle

puts [format "ECO netlist: %d cells and %d registers added, %d pins rewired, %d cells removed" \
    [llength $::added_cells] [llength $::added_registers] $::rewired [llength $::removed]]

write_db $out_dir/natural_prd.odb

# =====================================================================
# scan_swap.tcl   Plain flip-flops to scan flip-flops
# =====================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour, under the
# same name. Both have QN only, so the function is unchanged and the
# chains invert at every stage. The reset synchronizers keep their
# asynchronous-clear flip-flops, which have no scan twin.

set db          [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} { error "no net on $scan_enable_port" }

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} { incr kept }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
puts [format "scan swap: %d flip-flops to SDFH, %d asynchronous-clear flip-flops kept" $swapped $kept]
if {$swapped == 0} { error "no flip-flop was swapped" }

# =====================================================================
# clock_tree.tcl   Clock trees, SRAM clocks and repair at SS and FF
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
set_wire_rc -clock -layer $clock_rc_layer

file delete $out_dir/timing.rpt
estimate_parasitics -placement
report_corners $out_dir/timing.rpt placed

# ---------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that its load and its
# hold delay cells sit behind a cell and not on the pin. The test inputs
# under case analysis are left out by the command.
buffer_ports -inputs -outputs
detailed_placement

# ---------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own and
# clock them well before their wrapper registers. Their clock pins are
# cut off here and joined to the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    if {[[$iterm getNet] getName] ne "clk"} { error "[$inst getName] is clocked from [[$iterm getNet] getName]" }
    $iterm disconnect
    lappend srams $inst
}

# ---------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

# ---------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ---------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The register behind a net, through the inverter that follows every
# QN-only flip-flop and any buffers.
proc register_of {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The free clock net above a register: its own leaf, or the net that
# feeds the clock gate ahead of it.
proc free_clock_net {net} {
    set start $net
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return $start }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [[$driver findITerm CLK] getNet] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Most wrapper registers that drive an SRAM sit behind the wrapper's
# input gate. Each SRAM clock pin gets a buffer of its own at the pin,
# fed from the net ahead of that gate, so that the SRAM shares the tree
# with its registers down to the gate and is clocked one stage ahead of
# them, which hold at the SRAM pins needs and setup into them can spare.
# The pin takes 25 fF, which the gate's own net must not carry.
set clock_master [[ord::get_db] findMaster $sram_clock_buffer]
set handle [open $out_dir/sram_clocks.rpt w]
set index 0
foreach sram $srams {
    set votes [dict create]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        set register [register_of [$iterm getNet]]
        if {$register eq ""} continue
        set clock_net [free_clock_net [[$register findITerm CLK] getNet]]
        if {$clock_net ne ""} { dict incr votes [$clock_net getName] }
    }
    if {![dict size $votes]} { error "no clock net found for the wrapper of [$sram getName]" }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    lassign $ranked best count

    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set buffer [odb::dbInst_create $block $clock_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $best]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts $handle [format "%-26s %-34s %4d of %4d wrapper inputs" [$sram getName] $best $count \
        [tcl::mathop::+ {*}[dict values $votes]]]
    incr index
}
close $handle
global_connect
detailed_placement

# ---------------------------------------------------------------------
# Port budgets from the built tree
# ---------------------------------------------------------------------

# Read again so that every port delay counts from the mean arrival of
# the registers of its clock.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1                 >  $out_dir/clock.rpt
report_clock_latency -digits 1              >> $out_dir/clock.rpt
report_corners $out_dir/timing.rpt tree

# ---------------------------------------------------------------------
# Setup repair
# ---------------------------------------------------------------------

# The scan_en tree below its first level stays as the stitch built it,
# but the port's own net spans the die and is opened for repair.
unset_dont_touch [get_nets $scan_enable_port]

# A grade may open the upper nets of the tree too, those that feed only
# its own buffers and span the die, so that repair buffers them where
# their slew is over the limit.
if {[info exists scan_enable_open_upper] && $scan_enable_open_upper} {
    foreach net [get_nets -quiet scan_enable_l*_net] {
        if {[regexp {^scan_enable_l([1-9][0-9]*)_[0-9]+_net$} [get_full_name $net]]} {
            unset_dont_touch $net
        }
    }
}
repair_design -max_utilization $repair_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
report_corners $out_dir/timing.rpt setup

# ---------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------

# The hold delay cells are barred from synthesis with the other
# fractional drives, and are let in here for hold alone.
unset_dont_use $hold_cells

# Each SRAM input that misses hold at FF gets one delay cell in front of
# its pin first, in the channel, before the general repair.
set sram_pins {}
foreach path [find_timing_paths -corner fast -path_delay min -slack_max $hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property [get_property $pin instance] ref_name] ne $sram_master} continue
    lappend sram_pins [get_full_name $pin] [get_property $path slack]
}
set used [dict create]
set count 0
foreach {pin slack} $sram_pins {
    set need [expr {$hold_margin - $slack}]
    foreach {cell delay} $sram_hold_cells {
        if {$delay >= $need} break
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name sram_hold_$count -net_name sram_hold_net_$count
    dict incr used $cell
    incr count
}
set handle [open $out_dir/sram_hold.rpt w]
puts $handle [format "%-24s %6d" "SRAM inputs" $count]
dict for {cell number} $used { puts $handle [format "%-24s %6d" $cell $number] }
close $handle
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
set_dont_use $hold_cells

# ---------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------

detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

# ---------------------------------------------------------------------
# Trunk rule
# ---------------------------------------------------------------------

# Nets of the tree that feed only its own buffers, inverters and clock
# gates are the trunk, which gets the double rule. They are found from
# the clock ports down through those cells.
create_ndr -name clock_trunk -width $clock_ndr_width -spacing $clock_ndr_spacing
set trunk 0
set frontier [list [$block findNet clk] [$block findNet hclk]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set only_tree 1
        set outputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
                }
            } else {
                set only_tree 0
            }
        }
        if {$only_tree && [llength $outputs]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk
        }
        lappend next {*}$outputs
    }
    set frontier $next
}
puts "trunk nets under the double rule: $trunk"

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

estimate_parasitics -placement
report_corners $out_dir/timing.rpt hold
report_clock_skew -digits 1                 >> $out_dir/clock.rpt
report_clock_latency -digits 1              >> $out_dir/clock.rpt
report_checks -corner slow -path_delay max -group_path_count 40 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/paths.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out_dir/hold_paths.rpt
report_design_area >> $out_dir/timing.rpt
report_cell_mix $out_dir/cells.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

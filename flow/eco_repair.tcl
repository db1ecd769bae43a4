# =====================================================================
# eco_repair.tcl   Functional ECO: timing repair, unchanged cells held
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

set ::clock_tree_built 1

source flow/corners.tcl
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
source flow/reports.tcl
source flow/checks.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

proc extract {out_dir} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $out_dir/natural_prd.spef
    read_spef $out_dir/natural_prd.spef
}

proc misses {} {
    set count 0
    foreach corner {slow fast} {
        foreach side {max min} {
            incr count [llength [find_timing_paths -corner $corner -path_delay $side -slack_max 0 \
                                     -group_path_count 1000000 -endpoint_path_count 1]]
        }
    }
    return $count
}

# Hold ends under the margin at either corner, with their worst slack.
proc hold_ends {margin} {
    set ends [dict create]
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
        }
    }
    return $ends
}

file delete $out_dir/timing.rpt
extract $out_dir
report_corners $out_dir/timing.rpt routed
set before [misses]
set setup_misses [llength [find_timing_paths -corner slow -path_delay max -slack_max 0 \
                               -group_path_count 1000000 -endpoint_path_count 1]]
set ends [hold_ends $eco_hold_margin]

# ---------------------------------------------------------------------
# Repair and routing of the changed nets
# ---------------------------------------------------------------------

# Setup misses go to the repair with no margin. A hold end under the
# margin gets one delay cell in front of its pin, the smallest that
# covers it, unless setup at SS cannot pay for the cell. The margin
# covers the difference between this extraction and sign-off's, and the
# cells are placed by hand because the repair, asked for a margin on
# routed wires, pads thousands of ends that already meet it.
# Release 1.0 named its delay cells eco_hold_N, so these take the
# stage's name.
set cell_prefix [file tail $out_dir]_hold
set handle [open $out_dir/eco.rpt w]
set added 0
if {$setup_misses || [dict size $ends]} {
    # Every cell placed before the repair is locked from here on, because
    # buffer insertion also legalizes its neighbours. A cell that the
    # repair resizes is freed again for the legalizer.
    set masters_before [dict create]
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }
    global_route -start_incremental
    unset_dont_use $hold_cells
    if {$setup_misses} {
        repair_design -max_utilization $repair_utilization
        repair_timing -setup -setup_margin 0 -max_utilization $repair_utilization
    }
    dict for {pin slack} $ends {
        # An output port's end has no pin to pad in front of; it is
        # reported and left to the port's own budget.
        if {[llength [get_pins -quiet $pin]] == 0} {
            puts $handle [format "%-60s hold %6.1f ps  left: a port" $pin $slack]
            continue
        }
        set need [expr {$eco_hold_margin - $slack}]
        foreach {cell delay} $sram_hold_cells {
            if {$delay >= $need} break
        }
        set setup [find_timing_paths -corner slow -path_delay max -to [get_pins $pin]]
        set setup_slack [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : 1e9}]
        if {$setup_slack < $eco_setup_price * $delay} {
            puts $handle [format "%-60s hold %6.1f ps  left: setup slack %6.1f ps" $pin $slack $setup_slack]
            continue
        }
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
            -buffer_name ${cell_prefix}_$added -net_name ${cell_prefix}_net_$added
        puts $handle [format "%-60s hold %6.1f ps  %s" $pin $slack $cell]
        incr added
    }
    set_dont_use $hold_cells

    set block [ord::get_db_block]
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach name $held {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
    }
    global_route -end_incremental
    detailed_route -top_routing_layer $top_signal_layer -output_drc $out_dir/route_drc.rpt \
        -droute_time_limit $route_time_limit -verbose 1
}
puts $handle "setup misses before: $setup_misses"
puts $handle "hold ends under $eco_hold_margin ps before: [dict size $ends], delay cells added: $added"
close $handle
puts "ECO: $setup_misses setup misses, [dict size $ends] hold ends under the margin, $added delay cells"

check_placement -verbose
check_macros
check_supplies
check_constraints $out_dir/check_setup.rpt

write_db  $out_dir/natural_prd.odb
write_def $out_dir/natural_prd.def

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------

if {$setup_misses || [dict size $ends]} {
    extract $out_dir
    report_corners $out_dir/timing.rpt repaired
}
set handle [open $out_dir/eco.rpt a]
puts $handle "failing endpoints before: $before"
puts $handle "failing endpoints after:  [misses]"
close $handle
report_cell_mix $out_dir/cells.rpt

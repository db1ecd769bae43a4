# =====================================================================
# views_sdc.tcl   Standalone constraints of one mode and corner
# =====================================================================

source flow/config.tcl
set corner    $::env(VIEW_CORNER)
set netlist   $::env(VIEW_NETLIST)
set spef      $::env(VIEW_SPEF)
set mode_sdc  $::env(VIEW_MODE_SDC)
set out_sdc   $::env(VIEW_OUT_SDC)
set out_table $::env(VIEW_OUT_TABLE)
set run_label $::env(VIEW_RUN)
set table     [open $::env(VIEW_TABLE) w]

set ::clock_tree_built 1

# ---------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------

# The open timer that sign-off runs, on the delivered netlist and SPEF.
# The router's copy of the sign-off procedures picks another reference
# register in shift mode, whose arrival lies 6 ps off.
source flow/views_load.tcl

# The block's own constraints, whose port budgets the sign-off procedures
# resolve against this layout's clock arrivals.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Clock arrival at the reference registers
# ---------------------------------------------------------------------

# report_arrival writes past with_output_to_variable, so its text is
# taken by the timer's own redirection.
proc arrival_text {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    return [sta::redirect_string_end]
}

# The budgets count from the register that the sign-off procedure picks
# as nearest the mean clock arrival. The timer takes that register's late
# clock arrival for -max delays and its early one for -min delays.
set reference [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "views_sdc: $name has no reference register ($words)"
    }
    set pin [lindex $words 3]
    set text [arrival_text $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "views_sdc: no rising arrival of $name at [get_full_name $pin] in: $text"
    }
    dict set reference $name [dict create pin [get_full_name $pin] min $early max $late \
        mean [mean_clock_arrival $name]]
}

# ---------------------------------------------------------------------
# Clock arrival at the port registers
# ---------------------------------------------------------------------

# Port registers are the flip-flops that take an input port or drive an
# output port through logic alone. SRAMs and clock gates are no sinks of
# the trees and are left out, as in the sign-off procedure.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macro_masters [$master getName] } }
}

set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} continue
    if {[get_property $cell is_clock_gate]} continue
    dict set clock_pins [get_full_name $cell] $pin
}

set clock_port_names {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_port_names [get_full_name $source] }
}

# The clock and the early and late arrival of each register's clock pin.
set register_times [dict create]
proc register_time {cell pin} {
    global register_times
    if {![dict exists $register_times $cell]} {
        set text [arrival_text $pin]
        if {[regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            dict set register_times $cell [list $clock $early $late]
        } else {
            dict set register_times $cell {}
        }
    }
    return [dict get $register_times $cell]
}

# Each port with the clocks of its registers.
set port_clocks [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_port_names} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set clocks {}
    foreach pin $pins {
        if {[string first / [get_full_name $pin]] < 0} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $clock_pins $cell]} continue
        set time [register_time $cell [dict get $clock_pins $cell]]
        if {$time ne ""} { lappend clocks [lindex $time 0] }
    }
    dict set port_clocks $name [lsort -unique $clocks]
}

set register_arrivals [dict create]
dict for {cell time} $register_times {
    if {$time eq ""} continue
    lassign $time clock early late
    dict lappend register_arrivals $clock [list $early $late]
}

# ---------------------------------------------------------------------
# Port budgets as plain numbers
# ---------------------------------------------------------------------

# Words of one command as index ranges, braces and brackets kept whole,
# so that the delay can be replaced in place.
proc command_words {text} {
    set words {}
    set depth 0
    set start -1
    set index 0
    foreach char [split $text ""] {
        if {$depth == 0 && [string is space $char]} {
            if {$start >= 0} { lappend words [list $start [expr {$index - 1}]]; set start -1 }
        } else {
            if {$start < 0} { set start $index }
            if {$char eq "\[" || $char eq "\{"} { incr depth }
            if {$char eq "\]" || $char eq "\}"} { incr depth -1 }
        }
        incr index
    }
    if {$start >= 0} { lappend words [list $start [expr {$index - 1}]] }
    return $words
}

proc word {text range} {
    return [string range $text {*}$range]
}

# Port names of an SDC argument, evaluated where the constraints ran.
proc port_names {argument} {
    set names {}
    foreach object [uplevel #0 [list subst $argument]] {
        if {[catch {get_full_name $object} name]} { error "views_sdc: $argument holds no design objects" }
        lappend names $name
    }
    return $names
}

set handle [open $mode_sdc]
set lines [split [read $handle] "\n"]
close $handle

# The block's banner gives way to the generated one.
while {[llength $lines] && [string match "#*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

set commands {}
set buffer ""
foreach line $lines {
    append buffer $line
    if {![info complete $buffer] || [string index $buffer end] eq "\\"} {
        append buffer "\n"
        continue
    }
    lappend commands $buffer
    set buffer ""
}
if {$buffer ne ""} { error "views_sdc: $mode_sdc ends inside a command" }

# A bound with -ignore_clock_latency drops the clock latency at the end
# of the path, which for an output port is its reference register's, so
# the output delay under such a bound stays as written.
set unreferenced {}
set bounded_ports {}
foreach text $commands {
    set words [command_words $text]
    if {![llength $words] || [word $text [lindex $words 0]] ne "set_max_delay"} continue
    set tokens [lmap range $words { word $text $range }]
    if {"-ignore_clock_latency" ni $tokens} continue
    foreach option {-from -to} {
        set at [lsearch -exact $tokens $option]
        if {$at < 0} continue
        set argument [lindex $tokens $at+1]
        if {[regexp {get_clocks|all_clocks} $argument]} continue
        foreach name [port_names $argument] {
            lappend bounded_ports $name
            if {$option eq "-to"} { lappend unreferenced $name }
        }
    }
}

set flags   {-rise -fall -add_delay -clock_fall -source_latency_included -network_latency_included}
set options {-clock -reference_pin}

# One plain command for each of -max and -min: the budget plus the
# reference arrival for an input, less it for an output.
proc plain_delay {text edges} {
    global reference flags options unreferenced delays
    set words [command_words $text]
    set command [word $text [lindex $words 0]]
    set clock ""
    set value_range ""
    set sides {}
    set skip 0
    foreach range [lrange $words 1 end-1] {
        set token [word $text $range]
        if {$skip} { set skip 0; continue }
        if {[regexp {^\{\*\}\$(\w+)$} $token -> variable]} {
            if {![dict exists $edges $variable]} { error "views_sdc: $variable is no clock edge in: $text" }
            set clock [dict get $edges $variable]
            continue
        }
        if {$token in {-max -min}} { lappend sides [string range $token 1 end]; continue }
        if {$token in $flags} continue
        if {$token in $options} {
            if {$token eq "-reference_pin"} { error "views_sdc: a reference pin stays in: $text" }
            set skip 1
            continue
        }
        if {$value_range ne ""} { error "views_sdc: two delays in: $text" }
        set value_range $range
    }
    if {$clock eq ""} { return [list $text] }
    if {$value_range eq ""} { error "views_sdc: no delay in: $text" }
    set budget [word $text $value_range]
    if {![string is double -strict $budget]} { error "views_sdc: delay $budget is no number in: $text" }

    set ports [port_names [word $text [lindex $words end]]]
    set bounded 0
    foreach name $ports { if {$name in $unreferenced} { incr bounded } }
    if {$bounded && $bounded != [llength $ports]} {
        error "views_sdc: only some ports of this output delay end a bound without latency: $text"
    }

    set split [expr {$sides eq ""}]
    if {$split} { set sides {max min} }
    set plain {}
    foreach side $sides {
        set time [dict get $reference $clock $side]
        switch -- $command {
            set_input_delay  { set value [expr {$budget + $time}] }
            set_output_delay { set value [expr {$bounded && $side eq "max" ? $budget : $budget - $time}] }
            default          { error "views_sdc: clock edge outside a port delay in: $text" }
        }
        set value [format %.1f $value]
        foreach port $ports { lappend delays $port [string range $command 4 end-6] $side $clock $budget $value }
        lassign $value_range first last
        set gap 0
        while {[string index $text [expr {$last + 1 + $gap}]] eq " "} { incr gap }
        set width [expr {max([string length $value] + 1, $last - $first + 1 + $gap)}]
        set line [string replace $text $first [expr {$last + $gap}] [format %-*s $width $value]]
        if {$split} {
            lassign [lindex $words 0] first last
            set line [string replace $line $first $last "$command -$side"]
        }
        lappend plain $line
    }
    return $plain
}

set edges  [dict create]
set body   {}
set delays {}
foreach text $commands {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $text]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> variable clock]} {
        dict set edges $variable $clock
        lappend body [format "set %-10s {-clock %s}" $variable $clock]
        continue
    }
    set plain [list $text]
    if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $text]} { set plain [plain_delay $text $edges] }
    foreach line $plain {
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl|reference_pin} $line]} {
            error "views_sdc: a sign-off procedure is left in: $line"
        }
        lappend body $line
    }
}

# ---------------------------------------------------------------------
# Table of arrivals and delays
# ---------------------------------------------------------------------

set handle [open $out_table w]
dict for {clock times} $reference {
    puts $handle [format "reference %-5s %9.2f %9.2f %9.2f %s" $clock [dict get $times min] [dict get $times max] \
        [dict get $times mean] [dict get $times pin]]
}
dict for {clock pairs} $register_arrivals {
    set early [lmap pair $pairs { lindex $pair 0 }]
    set late  [lmap pair $pairs { lindex $pair 1 }]
    puts $handle [format "registers %-5s %5d %9.2f %9.2f %9.2f %9.2f" $clock [llength $pairs] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
foreach {port direction side clock budget value} $delays {
    puts $handle [format "delay %-24s %-6s %-3s %-5s %8s %8s" $port $direction $side $clock $budget $value]
}
foreach port [lsort -unique $bounded_ports] {
    puts $handle "bounded $port"
}
dict for {port clocks} $port_clocks {
    puts $handle [format "registers_of %-24s %s" $port [join $clocks ,]]
}
close $handle

# ---------------------------------------------------------------------
# Standalone file
# ---------------------------------------------------------------------

set name  [file tail $out_sdc]
set mode  [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set upper [string toupper $corner]
set handle [open $out_sdc w]
puts $handle "# Generated by flow/views_sdc.tcl from [file tail $mode_sdc], do not edit."
puts $handle "# $name: Natural-PRD $mode mode at $upper, standalone."
puts $handle "# $run_label"
puts $handle ""
puts $handle "# Port delays count from the clock edge at the block's clock port. Each"
puts $handle "# is the budget of the block's own constraints, which counts from the"
puts $handle "# mean clock arrival at its registers, plus the clock arrival at the"
puts $handle "# register nearest that mean on this layout at $upper for an input, or less"
puts $handle "# it for an output: the late arrival for -max, the early one for -min."
puts $handle "# An output under a bound with -ignore_clock_latency keeps its budget as"
puts $handle "# its -max delay. The comments below are those of the block's own"
puts $handle "# constraints, where every delay is a budget."
puts $handle "#"
puts $handle [format "#   %-6s %9s %9s %9s  %s" clock "early ps" "late ps" "mean ps" register]
dict for {clock times} $reference {
    puts $handle [format "#   %-6s %9.1f %9.1f %9.1f  %s" $clock [dict get $times min] [dict get $times max] \
        [dict get $times mean] [dict get $times pin]]
}
puts $handle [join $body "\n"]
close $handle

# ---------------------------------------------------------------------
# Slack at each port under the block's own constraints
# ---------------------------------------------------------------------

source flow/views_slack.tcl
write_port_slacks $table
close $table

# =====================================================================
# views_check.tcl   Read-back of the block's abstract and timing models
# =====================================================================

source flow/config.tcl
set view_dir      $::env(VIEW_DIR)
set expected_pins $::env(EXPECTED_PINS)
set die_width     $::env(DIE_WIDTH)
set die_height    $::env(DIE_HEIGHT)
set report        [open $::env(VIEW_REPORT) w]

proc fail {message} {
    error "views check: $message"
}

proc note {args} {
    puts $::report [format {*}$args]
    puts [format {*}$args]
}

# ---------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------

read_lef $tech_lef
read_lef $view_dir/natural_prd.lef

set master [[ord::get_db] findMaster $top_module]
if {$master eq "NULL"} { fail "the LEF holds no macro $top_module" }
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail "macro size $width x $height um, die $die_width x $die_height um"
}
note "%-26s %s x %s um" "abstract size" $width $height

# Every signal pin must touch exactly one die edge.
set signal_pins {}
set sides  [dict create north 0 south 0 east 0 west 0]
set layers [dict create]
set edge_layers [dict create]
set supply_layers_found [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shape_layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} { lappend shape_layers [$layer getName] }
        }
    }
    set shape_layers [lsort -unique $shape_layers]
    if {$shape_layers eq ""} { fail "pin $name has no shape" }

    if {$type in {POWER GROUND}} {
        dict set supply_layers_found $name $shape_layers
        continue
    }
    lappend signal_pins $name
    set box [$mterm getBBox]
    set edges {}
    if {[$box yMax] == [$master getHeight]} { lappend edges north }
    if {[$box yMin] == 0}                   { lappend edges south }
    if {[$box xMax] == [$master getWidth]}  { lappend edges east }
    if {[$box xMin] == 0}                   { lappend edges west }
    if {[llength $edges] != 1} { fail "pin $name touches edges {$edges}" }
    dict incr sides [lindex $edges 0]
    foreach layer $shape_layers {
        dict incr layers $layer
        dict incr edge_layers "[lindex $edges 0] $layer"
    }
}

foreach net {VDD VSS} {
    if {![dict exists $supply_layers_found $net]} { fail "no supply pin $net" }
    if {"M9" ni [dict get $supply_layers_found $net]} { fail "supply pin $net has no M9 shape" }
    note "%-26s %s" "supply pin $net" [dict get $supply_layers_found $net]
}

set lef_pins [expr {[llength $signal_pins] + [dict size $supply_layers_found]}]
if {$lef_pins != $expected_pins} { fail "$lef_pins pins in the LEF, $expected_pins in the final DEF" }
note "%-26s %d (%d signal, %d supply)" "abstract pins" $lef_pins [llength $signal_pins] [dict size $supply_layers_found]
dict for {side count} $sides   { note "%-26s %d" "signal pins $side" $count }
dict for {layer count} $layers { note "%-26s %d" "signal pins on $layer" $count }
dict for {key count} $edge_layers { note "%-26s %d" "signal pins $key" $count }

set obstructed {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { lappend obstructed [$layer getName] }
}
set obstructed [lsort -unique $obstructed]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $obstructed} { fail "no obstruction on $layer" }
}
note "%-26s %s" "obstructed layers" $obstructed

# ---------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------

# Largest first entry of the clock-to-output tables, read from the text
# because the timer keeps no table values in reach of Tcl.
proc clock_to_output {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set largest ""
    foreach {match value} [regexp -all -inline {timing_type : rising_edge;[^\}]*?cell_rise\([^)]*\) \{\s*values\("([^,"]+)[,"]} $text] {
        if {$largest eq "" || $value > $largest} { set largest $value }
    }
    if {$largest eq ""} { fail "no clock-to-output table in $file" }
    return $largest
}

# Least period of each clock pin, from the minimum_period groups.
proc least_periods {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins [regexp -all -indices -inline {pin\("(\w+)"\)} $text]
    set found {}
    foreach {group value} [regexp -all -indices -inline {timing_type : minimum_period;[^\}]*?values\("([-0-9.]+)"\)} $text] {
        set name ""
        foreach {whole pin} $pins {
            if {[lindex $whole 0] > [lindex $group 0]} break
            set name [string range $text {*}$pin]
        }
        lappend found $name [format %.0f [string range $text {*}$value]]
    }
    return [lsort -unique -stride 2 $found]
}

# Process, voltage and temperature of a Liberty file's library header.
proc conditions {file} {
    set handle [open $file rb]
    if {[string match *.gz $file]} { zlib push gunzip $handle }
    set text [read $handle 20000]
    close $handle
    set found {}
    foreach key {nom_process nom_voltage nom_temperature} {
        if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} { fail "no $key in $file" }
        lappend found [expr {double($value)}]
    }
    return $found
}

set lef_signal_pins [lsort $signal_pins]
set corner_conditions [dict create ss [conditions [lindex $slow_libs 0]] ff [conditions [lindex $fast_libs 0]]]
foreach mode {func shift} {
    foreach corner {ss ff} {
        set library natural_prd_${mode}_$corner
        set file $view_dir/$library.lib
        read_liberty $file
        set cell [get_lib_cells -quiet $library/$top_module]
        if {$cell eq ""} { fail "$file holds no cell $library/$top_module" }

        set found [conditions $file]
        if {$found ne [dict get $corner_conditions $corner]} {
            fail "$file has process, voltage and temperature {$found}, the $corner cells {[dict get $corner_conditions $corner]}"
        }

        set bits {}
        foreach port [get_lib_pins $library/$top_module/*] {
            if {![$port is_bus]} { lappend bits [get_property $port name] }
        }
        if {[lsort $bits] ne $lef_signal_pins} {
            fail "the $mode $corner model has [llength $bits] pins that differ from the [llength $lef_signal_pins] signal pins of the LEF"
        }

        set arc_sets 0
        set arcs 0
        foreach arc_set [$cell timing_arc_sets] {
            incr arc_sets
            incr arcs [llength [$arc_set timing_arcs]]
        }
        if {$arc_sets == 0} { fail "the $mode $corner model has no timing arcs" }

        set output_delay($mode,$corner) [clock_to_output $file]
        set periods [join [lmap {pin period} [least_periods $file] { format "%s %s ps" $pin $period }] ", "]
        note "%-26s %d pins, %d arc sets, %d arcs, clock-to-output up to %s ps, least period %s, %s V, %s C" \
            "model $mode $corner" [llength $bits] $arc_sets $arcs $output_delay($mode,$corner) $periods \
            [lindex $found 1] [lindex $found 2]
    }

    # A FF model that carries the SS clock-to-output hides hold at the top.
    if {$output_delay($mode,ff) >= $output_delay($mode,ss)} {
        fail "$mode clock-to-output at FF ($output_delay($mode,ff) ps) is not below SS ($output_delay($mode,ss) ps)"
    }
}

close $report

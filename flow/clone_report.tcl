# =====================================================================
# clone_report.tcl   Copy candidates on a routed database
# =====================================================================

source flow/config.tcl
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir

set ::clock_tree_built 1

foreach lib $slow_libs { read_liberty $lib }
read_db $::env(STAGE_IN)/natural_prd.odb
source flow/views.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------
# Routed wires and extraction at SS
# ---------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "$::env(STAGE_IN) holds no routed signal net" }

# The extraction reaches the timer only through a SPEF that is written
# and read back, as in the routing stage. Timed without it, the wires
# count for nothing and the slacks read about 40 ps better.
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/natural_prd.spef
read_spef $out_dir/natural_prd.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation report not understood:\n$annotation"
}
set bare_drivers {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend bare_drivers $pin }
}

# ---------------------------------------------------------------------
# Lane pairs
# ---------------------------------------------------------------------

# The west edge of PB2 divides the lane pairs, as in the copy stage.
set divider ""
foreach inst [$block getInsts] {
    if {[regexp $profile_bank_pattern [$inst getName] -> index] && $index == 2} { set divider [[$inst getBBox] xMin] }
}
if {$divider eq ""} { error "no profile bank 2 matches $profile_bank_pattern" }

proc side_of {inst} {
    set box [$inst getBBox]
    expr {([$box xMin] + [$box xMax]) / 2 >= $::divider}
}

# Loads on the register's own output or behind the inverter or buffer
# that follows it, as the copy stage counts them, scan inputs aside.
proc loads_of {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$depth < $::clone_load_depth && [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
            && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[loads_of [$output getNet] [expr {$depth + 1}]]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            lappend found $iterm
        }
    }
    return $found
}

proc worst_from {inst} {
    set pin [get_full_name [get_pins [$inst getName]/QN]]
    if {$pin in $::bare_drivers} { error "$pin has no extracted wire" }
    set worst ""
    foreach path [find_timing_paths -path_delay max -through [get_pins [$inst getName]/QN]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "no timed path from [$inst getName]" }
    return $worst
}

# ---------------------------------------------------------------------
# Candidates and copies
# ---------------------------------------------------------------------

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

set copies {}
foreach source $candidates {
    foreach pair {0 1} {
        set copy [$block findInst "[$source getName]_pair$pair"]
        if {$copy ne "NULL"} { lappend copies [list $source $copy] }
    }
}

# ---------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------

set def_file $::env(STAGE_IN)/natural_prd.def
set def_hash [expr {[file exists $def_file] ? [string range [exec sha256sum $def_file] 0 11] : "none"}]
set design_worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]

set handle [open $out_dir/clone_report.rpt w]
puts $handle "database  $::env(STAGE_IN)/natural_prd.odb"
puts $handle "DEF       $def_hash"
puts $handle [format "worst     %.1f ps at SS, propagated clocks, extracted wires" $design_worst]
puts $handle "drivers   $unannotated without extracted wires"
puts $handle ""
puts $handle [format "%-46s %5s %5s %9s  %s" register near far slack copies]
foreach source $candidates {
    set home [side_of $source]
    set near 0
    set far 0
    foreach iterm [loads_of [[$source findITerm QN] getNet]] {
        if {[side_of [$iterm getInst]] == $home} { incr near } else { incr far }
    }
    set made 0
    foreach item $copies { if {[lindex $item 0] eq $source} { incr made } }
    puts $handle [format "%-46s %5d %5d %9.1f  %d" [$source getName] $near $far [worst_from $source] $made]
}
puts $handle ""
puts $handle [format "%-46s %-52s %9s %9s" source copy source_ps copy_ps]
foreach item $copies {
    lassign $item source copy
    puts $handle [format "%-46s %-52s %9.1f %9.1f" [$source getName] [$copy getName] [worst_from $source] [worst_from $copy]]
}
close $handle
puts "copy candidates: [llength $candidates], copies: [llength $copies]"

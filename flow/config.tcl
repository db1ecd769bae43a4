# =====================================================================
# config.tcl   Natural-PRD flow settings by stage
# =====================================================================

set top_module         natural_prd
set platform_dir       [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set threads            [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# ---------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------

set tech_lef           $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs          [list \
                           $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                           $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                           $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef           $platform_dir/lef/fakeram_256x128.lef
set sram_lib           $platform_dir/lib/NLDM/fakeram_256x128.lib
set sram_master        fakeram_256x128

# SS libraries in every flavour; the first read sets ps and fF
set slow_libs {}
foreach vt {R L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
    }
}
lappend slow_libs $sram_lib

# FF libraries of the same releases, for hold from the clock tree on. The
# SRAM's typical view serves both corners.
set fast_libs {}
foreach lib [lrange $slow_libs 0 end-1] { lappend fast_libs [string map {_SS_ _FF_} $lib] }
lappend fast_libs $sram_lib

set rc_script          $platform_dir/setRC.tcl
set rcx_rules          $platform_dir/rcx_patterns.rules
set tracks_script      $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

set func_sdc           [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/natural_prd_func.sdc"}]
set shift_sdc          [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/natural_prd_shift.sdc"}]

# Scan cells are placed by the scan swap alone, DFFHQx4 has no scan twin,
# and the fractional drives stay barred as in the platform.
set dont_use_cells     {DFFHQx4_ASAP7_75t_* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# The core starts 2.16 um inside the die, where rows (0.27 um) and M4
# tracks (0.048 um) meet, so that the pins of SRAMs flush with its south
# edge lie on tracks.
set site_name          asap7sc7p5t
set target_utilization 0.54
# Locked outline: the core that 0.54 gave at the RTL freeze (W5), inside
# a die of 302.346 x 140.13 um
set locked_core_width  298.026
set locked_core_height 135.81
set max_utilization    0.70
set aspect_ratio       2.2
set core_margin        2.16
set macro_halo         2.0
set macro_gap          0.072
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set filler_cells       {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set macro_order        {IB0 IB1 IB2 IB3 WB0 WB1 PB0 PB1 PB2 PB3}
set macro_pairs        {{IB0 IB1} {IB2 IB3} {WB0 WB1} {PB0 PB1} {PB2 PB3}}
# Each channel holds its pair's contents at 55% over the 84 um height of
# the macros, plus a 2 um halo on each side. The input pairs hold the two
# wrappers and the correlator mux (266 um2 with scan, 10 um), and are
# kept at 12 um for the 274 pins that face the channel. The work-bank
# pair holds the transform (1,486 um2, 36 um). With two lanes each
# profile pair holds one lane and its two wrappers (836 um2, 23 um).
set channel_width      [dict create IB0 12.0 IB2 12.0 WB0 36.0 PB0 23.0 PB2 23.0]
set min_row_width      14.0

set pin_layer_hor      M4
set pin_layer_ver      M5

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------

set rail_width         0.018
set strap_width        1.6
set strap_pitch        5.4
set m9_offset          1.35
set stack_columns      2

# M8 straps are narrow and centred on a rail of their own net: VSS rails
# lie on even multiples of 0.27 um from the core edge, VDD on odd ones,
# and a pitch of 11.34 um (42 rows) with the VDD strap 21 rows above the
# VSS strap keeps every strap on its own rail.
set m8_strap_width     0.32
set m8_strap_pitch     11.34
set m8_first_centre    4.86
set supply_layers      {M1 M2 M8 M9}

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M6-M7
set layer_adjustment   0.25
set top_signal_layer   M7

# M6 and M7 hold no pins or rails, and the grid's stacks on them are
# counted as blockages on top of the adjustment (33% of their tracks go,
# against 25 to 29% below). Their adjustment is eased for routing, where
# two M6 edges ended one track over the adjusted capacity at 0.25 (run
# R4), and one M6 edge over IB1, with free tracks, at 0.20 (run R7, with
# M6 at 15% of its adjusted tracks over the whole block).
set upper_layers           M6-M7
set upper_layer_adjustment 0.15
set route_iterations       100

# Detailed routing stops after 45 minutes with what it has left, so that
# a run that does not converge ends and is judged.
set route_time_limit   2700

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

set place_density      0.62
set place_seed         1
set repair_utilization 80

# Kernel table registers, lane registers and profile banks, each pattern
# with the table, lane or bank index as its first group. Table t feeds
# the lane that reads banks 2t and 2t + 1, and the first table pattern
# names the lookup registers that the table's gates feed.
set kernel_table_patterns {
    {^u_cancel\.g_kernel\\\[(\d+)\\\]\.looked_(?:real|imag)\\\[}
    {^u_cancel\.kernel_(?:real|imag|sum)\\\[(\d+)\\\]\\\[}
}
set lane_pattern         {^u_cancel\.g_lane\\\[(\d+)\\\]\.}
set profile_bank_pattern {^g_pb\\\[(\d+)\\\]\.u_pb\.u_macro$}

# Height of each kernel table's region, which also takes the halo rows
# above the banks. 20 rows hold the 81 registers (30 um2) and the repair
# buffers that join them at about a third of the room.
set kernel_table_rows    20

# Sites kept free on each side of a kernel table gate in global
# placement, so that the cone that both tables share spreads out between
# the lane pairs instead of packing among the fit and decision cells.
set kernel_gate_padding  3

# ---------------------------------------------------------------------
# Register copies
# ---------------------------------------------------------------------

# Registers of the cancellation unit that feed both lanes: the kernel
# table index, the template component and phase, and the sample token
# at the lanes. Gains and kernel values are held per lane already. Each
# pattern must match, and names keep the escaped brackets of the netlist.
set clone_registers {
    {^u_cancel\.kernel_index\\\[}
    {^u_cancel\.template_component\\\[}
    {^u_cancel\.template_phase\$}
    {^u_cancel\.token_slot\\\[4\\\]}
    {^u_cancel\.token_phase\\\[4\\\]}
}
set clone_least_gain   1.0
set clone_load_depth   1
set clone_inverter     INVx2_ASAP7_75t_R

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------

# M6 and M7 have the lowest resistance of the signal layers (11.9 and
# 12.5 ohm/um against 19 to 46 on M2 to M5) and carry only the stacks of
# the grid, so the trunk of each tree is routed there under a rule of
# double width and spacing, which halves its resistance and keeps
# neighbours off it. Leaf nets, which reach register clock pins, stay on
# the signal layers (clock_layers above binds only the trunk). Wires of
# the tree are estimated at M5, between the trunk and the leaves.
set clock_rc_layer     M5
set clock_ndr_width    {M6:M7 *2}
set clock_ndr_spacing  {M6:M7 *2}
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     35
set clock_max_slew     55
set sram_clock_buffer  BUFx8_ASAP7_75t_L

# ---------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------

set setup_margin       10
set hold_margin        8
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Delay cells for SRAM inputs, each with its least FF delay in ps (light
# load, from the library). An input gets the smallest that covers its miss.
set sram_hold_cells    {HB1xp67_ASAP7_75t_R 11 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 25 HB4xp67_ASAP7_75t_R 33}

# Routed wires only shift hold a little. A margin just under 0 has the
# repair on them pad only the ends that miss, where a margin of 0 still
# strung 2,395 delay cells onto ends that met (run R1).
set routed_hold_margin -1

# On the routed database a hold end under 10 ps gets a delay cell. That
# covers the few ps by which this extraction reads hold better than the
# sign-off's (shift hold at SS: +0.6 ps here against -3.1 ps there, run
# R3; FF hold +5.1 ps here against +4.5 ps there, run W6), and leaves
# the top's flat timing, which can read a block's inner hold a few ps
# worse than the block alone, some room beyond the 8 ps uncertainty. A
# cell is left out where setup at SS has less than 2.5 times its FF
# delay to spare, since the delay cells are about twice as slow at SS.
set eco_hold_margin    10
set eco_setup_price    2.5

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

set core_chains        8
set bus_chain          8
set scan_enable_port   scan_en
set scan_fanout        24

# ---------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------

# A speed grade's own settings are read last and override the ones above.
if {[info exists ::env(GRADE_CONFIG)]} {
    source $::env(GRADE_CONFIG)
}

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

set rc_script          $platform_dir/setRC.tcl
set tracks_script      $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------

set func_sdc           [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/natural_prd_func.sdc"}]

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
set max_utilization    0.70
set aspect_ratio       2.2
set core_margin        2.16
set macro_halo         2.0
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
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
set clock_layers       M4-M7
set layer_adjustment   0.25

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------

set place_density      0.62
set place_seed         1
set repair_utilization 80

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

set core_chains        8
set bus_chain          8
set scan_enable_port   scan_en
set scan_fanout        24

# =====================================================================
# config_fast.tcl   Settings of the 1.15 GHz grade
# =====================================================================

# Read at the end of config.tcl when GRADE_CONFIG names this file. Only
# the settings that the grade changes stand here.

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------

# The transform's channel between the work banks is 8 um wider than at
# 941 ps. At 36 um, global routing of the grade left one edge over its
# capacity inside that channel, at the hot spots of the two butterflies'
# products (run K2). At 40 um its first routes filled 93% of it, and the
# routes after repair left one edge over on M4 there (run L2). The row
# keeps an east margin of 16.4 um.
set channel_width      [dict create IB0 12.0 IB2 12.0 WB0 44.0 PB0 23.0 PB2 23.0]

# The pins are those of release 1.1, whose slot the grade takes
# (scripts/frozen_pins.py writes the file from that release's final DEF).
set frozen_pins_script flow/frozen_pins.tcl

# ---------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------

# The upper nets of the scan_en tree span the die, and sign-off read
# their slew at SS at 0.40 ns with about twelve loads (run F8) and at
# 0.376 ns with 24 (run L1), against the limit of 0.32 ns. Above the
# leaves a buffer takes six loads, and those nets are opened for repair
# with the port's own net.
set scan_enable_open_upper 1
set scan_upper_fanout      6

# =====================================================================
# corners.tcl   SS and FF libraries in one session
# =====================================================================

define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

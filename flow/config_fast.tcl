# =====================================================================
# config_fast.tcl   Settings of the 1.15 GHz grade
# =====================================================================

# Read at the end of config.tcl when GRADE_CONFIG names this file. Only
# the settings that the grade changes stand here.

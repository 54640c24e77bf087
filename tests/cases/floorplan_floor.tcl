# ============================================================================
# floorplan_floor.tcl : outline at the macros' 312-row floor
# ============================================================================

# The outline of floorplan_bad.def, whose two macros leave a row fewer
# within the starting utilization
source flow/settings.tcl
set core_rows         312
set core_sites        7800
set die_width         426.600
set die_height        85.320

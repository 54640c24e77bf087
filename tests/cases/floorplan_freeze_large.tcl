# ============================================================================
# floorplan_freeze_large.tcl : freeze netlist too large for the outline
# ============================================================================

source flow/settings.tcl
set freeze_cell_area 12400.0

# ============================================================================
# floorplan_freeze_small.tcl : freeze netlist that a row fewer would hold
# ============================================================================

source flow/settings.tcl
set freeze_cell_area 12100.0

# ============================================================================
# platform_keeps_v9.lef : V9 cut layer left in the technology LEF, with no via
# ============================================================================
LAYER V9
  TYPE CUT ;
  SPACING 0.057 ;
  WIDTH 0.040 ;
END V9


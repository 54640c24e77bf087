# ============================================================================
# platform_keeps_v8.lef : V8 cut layer left in the technology LEF
# ============================================================================
LAYER V8
  TYPE CUT ;
  SPACING 0.057 ;
  WIDTH 0.040 ;
END V8


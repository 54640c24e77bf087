# ============================================================================
# platform_m7_changed.lef : M7 layer with another pitch
# ============================================================================
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.080 ;
  WIDTH 0.032 ;
  SPACING 0.032 ;
END M7

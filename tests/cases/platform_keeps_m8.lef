# ============================================================================
# platform_keeps_m8.lef : M8 layer left in the technology LEF
# ============================================================================
LAYER M8
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.080 ;
  WIDTH 0.040 ;
END M8


# ============================================================================
# views_lef_m8.lef : block abstract with a supply pin on M8
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cbr
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 445.5 BY 89.1 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.352 0.084 8.376 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 2.000 0.000 2.544 89.100 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 445.500 89.100 ;
  END
END cbr

END LIBRARY

# ============================================================================
# floorplan_bad.def : placed design that breaks the floorplan targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426600 85320 ) ;
ROW ROW_0 asap7sc7p5t 2700 540 FS DO 7800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 810 N DO 7800 BY 1 STEP 54 0 ;
TRACKS X 116 DO 5300 STEP 80 LAYER M8 ;
TRACKS X 16 DO 6600 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_patch.g_lib\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 347700 540 ) W ;
    - u_vqueue.g_bank\[0\].u_ram.u_macro fakeram7_256x34 + FIXED ( 62100 540 ) N ;
    - keep_out_violator INVx1_ASAP7_75t_L + PLACED ( 61560 540 ) FS ;
    - u_input.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 810 ) N ;
END COMPONENTS
PINS 2 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 100008 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 42 40000 ) N ;
END PINS
NETS 2 ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_input.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN

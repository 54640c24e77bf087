# ============================================================================
# scan_chains_bad.def : scan chain whose first flop feeds two scan inputs
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 426600 85320 ) ;
ROW ROW_0 asap7sc7p5t 2700 540 FS DO 7800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 810 N DO 7800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_input.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 540 ) FS ;
    - u_input.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 22000 540 ) FS ;
    - u_input.state\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 24000 540 ) FS ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 42 1020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 42 1212 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_input.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0 ( u_input.state\[0\]$_DFF_P_ QN ) ( u_input.state\[1\]$_DFF_P_ SI ) ( u_input.state\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1 ( u_input.state\[1\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain_2 ( u_input.state\[2\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN

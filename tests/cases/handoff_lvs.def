# ============================================================================
# handoff_lvs.def : placed cells of the netlist hand-off case
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 4 ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- FILLER_0_0 FILLER_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN

# ============================================================================
# floorplan_sizing.def : frozen outline with the macros and no logic
# ============================================================================
# Two rows, the 22 macros where route-15's placement has them, and the two
# synchronizer flops

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 445500 89100 ) ;
ROW ROW_0 asap7sc7p5t 2700 540 N DO 8150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2700 810 FS DO 8150 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - u_patch.g_lib\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 363204 576 ) FN ;
    - u_patch.g_lib\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 403218 576 ) FN ;
    - u_patch.g_lib\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 386046 576 ) N ;
    - u_patch.g_lib\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 426060 576 ) N ;
    - u_tilebuf.g_buffer\[0\].g_row\[0\].g_col\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 86292 54936 ) S ;
    - u_tilebuf.g_buffer\[0\].g_row\[0\].g_col\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 119070 54936 ) S ;
    - u_tilebuf.g_buffer\[0\].g_row\[0\].g_col\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 151848 54936 ) S ;
    - u_tilebuf.g_buffer\[0\].g_row\[0\].g_col\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 184626 54936 ) S ;
    - u_tilebuf.g_buffer\[0\].g_row\[1\].g_col\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 110214 54936 ) FS ;
    - u_tilebuf.g_buffer\[0\].g_row\[1\].g_col\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 142992 54936 ) FS ;
    - u_tilebuf.g_buffer\[0\].g_row\[1\].g_col\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 175770 54936 ) FS ;
    - u_tilebuf.g_buffer\[0\].g_row\[1\].g_col\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 208548 54936 ) FS ;
    - u_tilebuf.g_buffer\[1\].g_row\[0\].g_col\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 86292 576 ) FN ;
    - u_tilebuf.g_buffer\[1\].g_row\[0\].g_col\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 119070 576 ) FN ;
    - u_tilebuf.g_buffer\[1\].g_row\[0\].g_col\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 151848 576 ) FN ;
    - u_tilebuf.g_buffer\[1\].g_row\[0\].g_col\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 184626 576 ) FN ;
    - u_tilebuf.g_buffer\[1\].g_row\[1\].g_col\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 110214 576 ) N ;
    - u_tilebuf.g_buffer\[1\].g_row\[1\].g_col\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 142992 576 ) N ;
    - u_tilebuf.g_buffer\[1\].g_row\[1\].g_col\[2\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 175770 576 ) N ;
    - u_tilebuf.g_buffer\[1\].g_row\[1\].g_col\[3\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 208548 576 ) N ;
    - u_vqueue.g_bank\[0\].u_ram.u_macro fakeram7_256x34 + FIXED ( 76356 576 ) N ;
    - u_vqueue.g_bank\[1\].u_ram.u_macro fakeram7_256x34 + FIXED ( 76356 46536 ) FS ;
    - u_reset.u_sync.stage1$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 146610 37800 ) N ;
    - u_reset.u_sync.stage2$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 149850 38610 ) FS ;
END COMPONENTS
END DESIGN

# ============================================================================
# top.def : top whose own cells pass, with five partition copies
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splicer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_encoder encoder + FIXED ( 2000 30000 ) N ;
    - u_decoder_0 decoder + FIXED ( 170000 2000 ) N ;
    - u_decoder_1 decoder + FIXED ( 170000 30000 ) N ;
    - u_decoder_2 decoder + FIXED ( 170000 58000 ) N ;
    - u_decoder_3 decoder + FIXED ( 170000 86000 ) N ;
    - u_desc fakeram7_128x64 + FIXED ( 60000 30000 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) FS ;
    - u_nor NOR2xp33_ASAP7_75t_R + PLACED ( 10000 1080 ) FS ;
    - u_xor XOR2xp5_ASAP7_75t_R + PLACED ( 11000 1080 ) FS ;
    - u_hold DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
    - u_drive INVx2_ASAP7_75t_L + PLACED ( 6000 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 100000 1080 ) FS ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 100000 1350 ) N ;
END COMPONENTS
END DESIGN

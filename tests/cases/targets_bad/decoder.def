# ============================================================================
# decoder.def : decoder with 40% of its logic cells SLVT
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_ram fakeram7_64x256 + FIXED ( 2000 5000 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 4000 1080 ) FS ;
    - u_tie TIEHIx1_ASAP7_75t_SL + PLACED ( 8000 1080 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) FS ;
    - u_nor NOR2xp33_ASAP7_75t_R + PLACED ( 10000 1080 ) FS ;
    - u_xor XOR2xp5_ASAP7_75t_R + PLACED ( 11000 1080 ) FS ;
    - u_hold DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1350 ) N ;
    - u_drive INVx2_ASAP7_75t_L + PLACED ( 6000 1350 ) N ;
    - u_sum AO21x1_ASAP7_75t_L + PLACED ( 7000 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 1080 ) FS ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 12000 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 13000 1080 ) FS ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 13000 1350 ) N ;
END COMPONENTS
END DESIGN

# ============================================================================
# place.def : placed decoder that breaks the floorplan targets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 57780 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram_turned fakeram7_64x256 + FIXED ( 20000 5000 ) E ;
    - u_ram_edge fakeram7_64x256 + FIXED ( 1080 10000 ) N ;
    - u_near BUFx2_ASAP7_75t_R + PLACED ( 34600 20000 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 42000 30000 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 44000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - rd_req_valid + NET rd_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 60000 30000 ) N ;
    - vout_valid + NET vout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -18 -18 ) ( 18 18 ) + PLACED ( 60000 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -18 -18 ) ( 18 18 ) + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -18 -18 ) ( 18 18 ) + PLACED ( 31000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -18 -18 ) ( 18 18 ) + PLACED ( 32000 0 ) N ;
END PINS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - chain_0 ( u_flop0 QN ) ( PIN scan_out[0] ) ( u_plain D ) ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_plain CLK ) ;
    - rd_req_valid ( PIN rd_req_valid ) ( u_plain QN ) ;
    - vout_valid ( PIN vout_valid ) ( u_tie L ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 730 STEP 54 270 ;
COMPONENTS 5 ;
    - u_bank0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) E ;
    - u_read.r_mask_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_read.r_mask_1 SDFHx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - neighbour_1 SDFHx1_ASAP7_75t_R + PLACED ( 51350 1080 ) N ;
    - neighbour_0 SDFHx1_ASAP7_75t_R + PLACED ( 48650 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 50000 0 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -400 ) ( 16 0 )
        + PLACED ( 60000 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -400 ) ( 12 0 )
        + PLACED ( 40000 200000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -400 ) ( 12 0 )
        + PLACED ( 41000 200000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_read.r_mask_0 CLK ) ( u_read.r_mask_1 CLK ) + USE SIGNAL ;
    - enq_valid ( PIN enq_valid ) ( neighbour_1 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_read.r_mask_0 SI ) + USE SIGNAL ;
    - chain_0 ( u_read.r_mask_0 QN ) ( u_read.r_mask_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN

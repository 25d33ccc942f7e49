# written by hand: a slice floorplan that misses every target scripts/check_floorplan.py holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 core_site 2000 2000 N DO 300 BY 1 STEP 100 0 ;
ROW ROW_1 core_site 2000 37000 N DO 300 BY 1 STEP 100 0 ;
COMPONENTS 3 ;
    - u_peer.bank_0 fakeregfile_128x64 + FIXED ( 2500 3000 ) S ;
    - u_io.flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
    - u_io.flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 2000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -42 -12 ) ( 42 12 )
        + FIXED ( 39958 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 19000 39958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21000 39958 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_io.flop_0 CLK ) ( u_io.flop_1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_io.flop_0 SI ) + USE SIGNAL ;
    - link_0 ( u_io.flop_0 QN ) ( u_io.flop_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_io.flop_1 QN ) + USE SIGNAL ;
END NETS
END DESIGN

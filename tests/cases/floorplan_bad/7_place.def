VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 190000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 5400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 180000 FS DO 5400 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_linebuf_0.u_macro fakeram_256x128 + FIXED ( 51300 4320 ) N ;
    - u_linebuf_1.u_macro fakeram_256x128 + FIXED ( 88020 4320 ) N ;
    - u_linebuf_2.u_macro fakeram_256x128 + FIXED ( 108756 4320 ) FN ;
    - u_linebuf_3.u_macro fakeram_256x128 + FIXED ( 145476 4320 ) N ;
    - u_order_table.u_macro fakeram_256x64 + FIXED ( 51300 119424 ) FN ;
    - u_inflight_table.u_macro fakeram_256x64 + FIXED ( 145476 119424 ) N ;
    - u_frontend.port_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - u_frontend.match_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - u_packer.beat_q SDFHx1_ASAP7_75t_R + PLACED ( 200000 60000 ) N ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - sn_valid + NET sn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -70 ) ( 12 70 )
        + FIXED ( 300000 100000 ) N ;
    - cm_valid + NET cm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -70 ) ( 12 70 )
        + FIXED ( 0 150000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + FIXED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -70 ) ( 12 70 )
        + FIXED ( 250000 0 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_frontend.port_q SI ) + USE SIGNAL ;
    - n1 ( u_frontend.port_q QN ) ( u_frontend.match_q SI ) + USE SIGNAL ;
    - n2 ( u_frontend.match_q QN ) ( _1_ A ) + USE SIGNAL ;
    - n3 ( _1_ Y ) ( u_packer.beat_q SI ) + USE SIGNAL ;
END NETS
END DESIGN

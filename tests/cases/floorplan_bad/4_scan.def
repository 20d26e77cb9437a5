VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 190000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 5400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 180000 FS DO 5400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_linebuf_0.u_macro fakeram_256x128 + FIXED ( 51300 4320 ) FN ;
    - u_linebuf_1.u_macro fakeram_256x128 + FIXED ( 88020 4320 ) N ;
    - u_linebuf_2.u_macro fakeram_256x128 + FIXED ( 108756 4320 ) FN ;
    - u_linebuf_3.u_macro fakeram_256x128 + FIXED ( 145476 4320 ) N ;
    - u_order_table.u_macro fakeram_256x64 + FIXED ( 51300 119424 ) FN ;
    - u_inflight_table.u_macro fakeram_256x64 + FIXED ( 145476 119424 ) N ;
    - u_frontend.port_q SDFHx1_ASAP7_75t_R ;
    - u_packer.beat_q SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN

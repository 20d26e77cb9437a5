VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
PINS 2 ;
    - sn_valid + NET sn_valid + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - input_0 BUFx2_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - hold_0 HB4xp67_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - hold_1 HB4xp67_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - port_flop SDFHx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - hold_2 HB1xp67_ASAP7_75t_L + PLACED ( 4104 1080 ) N ;
    - next_flop SDFHx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - hold_3 HB2xp67_ASAP7_75t_L + PLACED ( 5616 1080 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
END COMPONENTS
NETS 7 ;
    - sn_valid ( PIN sn_valid ) ( input_0 A ) + USE SIGNAL ;
    - n_0 ( input_0 Y ) ( hold_0 A ) + USE SIGNAL ;
    - n_1 ( hold_0 Y ) ( hold_1 A ) + USE SIGNAL ;
    - n_2 ( hold_1 Y ) ( port_flop D ) + USE SIGNAL ;
    - n_3 ( port_flop QN ) ( hold_2 A ) ( hold_3 A ) + USE SIGNAL ;
    - n_4 ( hold_2 Y ) ( next_flop SI ) + USE SIGNAL ;
    - n_5 ( hold_3 Y ) ( gate_0 A ) + USE SIGNAL ;
END NETS
END DESIGN

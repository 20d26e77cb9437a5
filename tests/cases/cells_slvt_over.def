VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - port_0 BUFx2_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
    - port_1 BUFx2_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1728 1350 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - gate_1 NOR2x1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - gate_3 AND2x2_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - gate_4 XOR2x1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - spare_0_0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 10000 4320 ) N ;
    - spare_0_0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 10162 4320 ) N ;
    - spare_0_0_inv1 INVx1_ASAP7_75t_R + FIXED ( 10324 4320 ) N ;
    - spare_0_0_inv2 INVx2_ASAP7_75t_R + FIXED ( 10486 4320 ) N ;
    - spare_0_0_buf BUFx2_ASAP7_75t_R + FIXED ( 10702 4320 ) N ;
    - spare_0_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10972 4320 ) N ;
    - spare_0_0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 11296 4320 ) N ;
    - spare_0_0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 11620 4320 ) N ;
    - spare_0_0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 11944 4320 ) N ;
    - spare_0_0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 12268 4320 ) N ;
    - spare_0_0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 12700 4320 ) N ;
    - spare_0_0_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 13132 4320 ) N ;
    - spare_0_0_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 13672 4320 ) N ;
    - spare_0_0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 14212 4320 ) N ;
    - spare_0_0_flop SDFHx1_ASAP7_75t_R + FIXED ( 14860 4320 ) N ;
    - spare_0_1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 60000 4320 ) N ;
    - spare_0_1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 60162 4320 ) N ;
    - spare_0_1_inv1 INVx1_ASAP7_75t_R + FIXED ( 60324 4320 ) N ;
    - spare_0_1_inv2 INVx2_ASAP7_75t_R + FIXED ( 60486 4320 ) N ;
    - spare_0_1_buf BUFx2_ASAP7_75t_R + FIXED ( 60702 4320 ) N ;
    - spare_0_1_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 60972 4320 ) N ;
    - spare_0_1_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 61296 4320 ) N ;
    - spare_0_1_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 61620 4320 ) N ;
    - spare_0_1_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 61944 4320 ) N ;
    - spare_0_1_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 62268 4320 ) N ;
    - spare_0_1_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 62700 4320 ) N ;
    - spare_0_1_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 63132 4320 ) N ;
    - spare_0_1_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 63672 4320 ) N ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_R + FIXED ( 64860 4320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 4 ;
    - spare_0_0_hi ( spare_0_0_tiehi H ) ( spare_0_0_inv1 A ) ( spare_0_0_inv2 A ) ( spare_0_0_nor2_0 A ) ( spare_0_0_nor2_0 B ) ( spare_0_0_nor2_1 A ) ( spare_0_0_nor2_1 B ) ( spare_0_0_aoi21 A1 ) ( spare_0_0_aoi21 A2 ) ( spare_0_0_aoi21 B ) ( spare_0_0_aoi22 A1 ) ( spare_0_0_aoi22 A2 ) ( spare_0_0_aoi22 B1 ) ( spare_0_0_aoi22 B2 ) ( spare_0_0_oai22 A1 ) ( spare_0_0_oai22 A2 ) ( spare_0_0_oai22 B1 ) ( spare_0_0_oai22 B2 ) ( spare_0_0_xor2 A ) ( spare_0_0_xor2 B ) ( spare_0_0_flop CLK ) ( spare_0_0_flop SE ) ( spare_0_0_flop SI ) + USE SIGNAL ;
    - spare_0_0_lo ( spare_0_0_tielo L ) ( spare_0_0_buf A ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B ) ( spare_0_0_nand2_1 A ) ( spare_0_0_nand2_1 B ) ( spare_0_0_oai21 A1 ) ( spare_0_0_oai21 A2 ) ( spare_0_0_oai21 B ) ( spare_0_0_flop D ) + USE SIGNAL ;
    - spare_0_1_hi ( spare_0_1_tiehi H ) ( spare_0_1_inv1 A ) ( spare_0_1_inv2 A ) ( spare_0_1_nor2_0 A ) ( spare_0_1_nor2_0 B ) ( spare_0_1_nor2_1 A ) ( spare_0_1_nor2_1 B ) ( spare_0_1_aoi21 A1 ) ( spare_0_1_aoi21 A2 ) ( spare_0_1_aoi21 B ) ( spare_0_1_aoi22 A1 ) ( spare_0_1_aoi22 A2 ) ( spare_0_1_aoi22 B1 ) ( spare_0_1_aoi22 B2 ) ( spare_0_1_oai22 A1 ) ( spare_0_1_oai22 A2 ) ( spare_0_1_oai22 B1 ) ( spare_0_1_oai22 B2 ) ( spare_0_1_flop CLK ) ( spare_0_1_flop SE ) ( spare_0_1_flop SI ) + USE SIGNAL ;
    - spare_0_1_lo ( spare_0_1_tielo L ) ( spare_0_1_buf A ) ( spare_0_1_nand2_0 A ) ( spare_0_1_nand2_0 B ) ( spare_0_1_nand2_1 A ) ( spare_0_1_nand2_1 B ) ( spare_0_1_oai21 A1 ) ( spare_0_1_oai21 A2 ) ( spare_0_1_oai21 B ) ( spare_0_1_flop D ) + USE SIGNAL ;
END NETS
END DESIGN

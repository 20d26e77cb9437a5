VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222750 148500 ) ;
ROW ROW_362_1 asap7sc7p5t 4320 102060 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_466_1 asap7sc7p5t 4320 130140 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_362_2 asap7sc7p5t 70038 102060 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_362_3 asap7sc7p5t 164214 102060 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_466_2 asap7sc7p5t 70038 130140 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_466_3 asap7sc7p5t 164214 130140 N DO 1004 BY 1 STEP 54 0 ;
COMPONENTS 46 ;
    - _47709_ AO32x1_ASAP7_75t_R ;
    - _47754_ AO332x1_ASAP7_75t_R ;
    - _47786_ AO332x1_ASAP7_75t_R ;
    - _47792_ AO332x1_ASAP7_75t_R ;
    - _47816_ AO222x2_ASAP7_75t_R ;
    - _47865_ AO332x1_ASAP7_75t_R ;
    - _47883_ AO332x1_ASAP7_75t_R ;
    - _47888_ AO222x2_ASAP7_75t_R ;
    - spare_3_3_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 110538 102060 ) N ;
    - spare_3_3_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 111402 102060 ) N ;
    - spare_3_3_buf BUFx2_ASAP7_75t_R + FIXED ( 108972 102060 ) N ;
    - spare_3_3_flop SDFHx1_ASAP7_75t_R + FIXED ( 113130 102060 ) N ;
    - spare_3_3_inv1 INVx1_ASAP7_75t_R + FIXED ( 108594 102060 ) N ;
    - spare_3_3_inv2 INVx2_ASAP7_75t_R + FIXED ( 108756 102060 ) N ;
    - spare_3_3_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 109242 102060 ) N ;
    - spare_3_3_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 109566 102060 ) N ;
    - spare_3_3_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 109890 102060 ) N ;
    - spare_3_3_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 110214 102060 ) N ;
    - spare_3_3_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 110970 102060 ) N ;
    - spare_3_3_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 111942 102060 ) N ;
    - spare_3_3_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 108270 102060 ) N ;
    - spare_3_3_tielo TIELOx1_ASAP7_75t_R + FIXED ( 108432 102060 ) N ;
    - spare_3_3_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 112482 102060 ) N ;
    - spare_4_3_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 110538 130140 ) N ;
    - spare_4_3_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 111402 130140 ) N ;
    - spare_4_3_buf BUFx2_ASAP7_75t_R + FIXED ( 108972 130140 ) N ;
    - spare_4_3_flop SDFHx1_ASAP7_75t_R + FIXED ( 113130 130140 ) N ;
    - spare_4_3_inv1 INVx1_ASAP7_75t_R + FIXED ( 108594 130140 ) N ;
    - spare_4_3_inv2 INVx2_ASAP7_75t_R + FIXED ( 108756 130140 ) N ;
    - spare_4_3_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 109242 130140 ) N ;
    - spare_4_3_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 109566 130140 ) N ;
    - spare_4_3_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 109890 130140 ) N ;
    - spare_4_3_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 110214 130140 ) N ;
    - spare_4_3_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 110970 130140 ) N ;
    - spare_4_3_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 111942 130140 ) N ;
    - spare_4_3_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 108270 130140 ) N ;
    - spare_4_3_tielo TIELOx1_ASAP7_75t_R + FIXED ( 108432 130140 ) N ;
    - spare_4_3_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 112482 130140 ) N ;
    - u_regions.u_version.u_tie_0 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_1 TIEHIx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_2 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_3 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_4 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_5 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_6 TIELOx1_ASAP7_75t_L ;
    - u_regions.u_version.u_tie_7 TIELOx1_ASAP7_75t_L ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 12 ;
    - _22716_ ( u_regions.u_version.u_tie_0 L ) ( _47709_ A3 ) ( _47709_ A2 ) + USE SIGNAL ;
    - _22763_ ( u_regions.u_version.u_tie_1 H ) ( _47754_ C2 ) + USE SIGNAL ;
    - _22795_ ( u_regions.u_version.u_tie_2 L ) ( _47786_ B3 ) ( _47786_ B2 ) + USE SIGNAL ;
    - _22802_ ( u_regions.u_version.u_tie_3 L ) ( _47792_ B3 ) ( _47792_ B2 ) + USE SIGNAL ;
    - _22827_ ( u_regions.u_version.u_tie_4 L ) ( _47816_ B2 ) + USE SIGNAL ;
    - _22878_ ( u_regions.u_version.u_tie_5 L ) ( _47865_ C2 ) + USE SIGNAL ;
    - _22897_ ( u_regions.u_version.u_tie_6 L ) ( _47883_ C2 ) + USE SIGNAL ;
    - _22903_ ( u_regions.u_version.u_tie_7 L ) ( _47888_ C2 ) + USE SIGNAL ;
    - spare_3_3_hi ( spare_3_3_tiehi H ) ( spare_3_3_inv1 A ) ( spare_3_3_inv2 A ) ( spare_3_3_nor2_0 A ) ( spare_3_3_nor2_0 B ) ( spare_3_3_nor2_1 A ) ( spare_3_3_nor2_1 B ) ( spare_3_3_aoi21 A1 ) ( spare_3_3_aoi21 A2 ) ( spare_3_3_aoi21 B ) ( spare_3_3_aoi22 A1 ) ( spare_3_3_aoi22 A2 ) ( spare_3_3_aoi22 B1 ) ( spare_3_3_aoi22 B2 ) ( spare_3_3_oai22 A1 ) ( spare_3_3_oai22 A2 ) ( spare_3_3_oai22 B1 ) ( spare_3_3_oai22 B2 ) ( spare_3_3_xor2 A ) ( spare_3_3_xor2 B ) ( spare_3_3_flop CLK ) ( spare_3_3_flop SE ) ( spare_3_3_flop SI ) + USE SIGNAL ;
    - spare_3_3_lo ( spare_3_3_tielo L ) ( spare_3_3_buf A ) ( spare_3_3_nand2_0 A ) ( spare_3_3_nand2_0 B ) ( spare_3_3_nand2_1 A ) ( spare_3_3_nand2_1 B ) ( spare_3_3_oai21 A1 ) ( spare_3_3_oai21 A2 ) ( spare_3_3_oai21 B ) ( spare_3_3_flop D ) + USE SIGNAL ;
    - spare_4_3_hi ( spare_4_3_tiehi H ) ( spare_4_3_inv1 A ) ( spare_4_3_inv2 A ) ( spare_4_3_nor2_0 A ) ( spare_4_3_nor2_0 B ) ( spare_4_3_nor2_1 A ) ( spare_4_3_nor2_1 B ) ( spare_4_3_aoi21 A1 ) ( spare_4_3_aoi21 A2 ) ( spare_4_3_aoi21 B ) ( spare_4_3_aoi22 A1 ) ( spare_4_3_aoi22 A2 ) ( spare_4_3_aoi22 B1 ) ( spare_4_3_aoi22 B2 ) ( spare_4_3_oai22 A1 ) ( spare_4_3_oai22 A2 ) ( spare_4_3_oai22 B1 ) ( spare_4_3_oai22 B2 ) ( spare_4_3_xor2 A ) ( spare_4_3_xor2 B ) ( spare_4_3_flop CLK ) ( spare_4_3_flop SE ) ( spare_4_3_flop SI ) + USE SIGNAL ;
    - spare_4_3_lo ( spare_4_3_tielo L ) ( spare_4_3_buf A ) ( spare_4_3_nand2_0 A ) ( spare_4_3_nand2_0 B ) ( spare_4_3_nand2_1 A ) ( spare_4_3_nand2_1 B ) ( spare_4_3_oai21 A1 ) ( spare_4_3_oai21 A2 ) ( spare_4_3_oai21 B ) ( spare_4_3_flop D ) + USE SIGNAL ;
END NETS
END DESIGN

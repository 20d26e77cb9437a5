VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 222750 148500 ) ;
ROW ROW_362_1 asap7sc7p5t 4320 102060 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_402_1 asap7sc7p5t 4320 112860 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_404_1 asap7sc7p5t 4320 113400 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_414_1 asap7sc7p5t 4320 116100 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_421_1 asap7sc7p5t 4320 117990 FS DO 832 BY 1 STEP 54 0 ;
ROW ROW_422_1 asap7sc7p5t 4320 118260 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_428_1 asap7sc7p5t 4320 119880 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_429_1 asap7sc7p5t 4320 120150 FS DO 832 BY 1 STEP 54 0 ;
ROW ROW_430_1 asap7sc7p5t 4320 120420 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_431_1 asap7sc7p5t 4320 120690 FS DO 832 BY 1 STEP 54 0 ;
ROW ROW_432_1 asap7sc7p5t 4320 120960 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_440_1 asap7sc7p5t 4320 123120 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_441_1 asap7sc7p5t 4320 123390 FS DO 832 BY 1 STEP 54 0 ;
ROW ROW_442_1 asap7sc7p5t 4320 123660 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_458_1 asap7sc7p5t 4320 127980 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_459_1 asap7sc7p5t 4320 128250 FS DO 832 BY 1 STEP 54 0 ;
ROW ROW_466_1 asap7sc7p5t 4320 130140 N DO 832 BY 1 STEP 54 0 ;
ROW ROW_362_2 asap7sc7p5t 70038 102060 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_362_3 asap7sc7p5t 164214 102060 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_402_2 asap7sc7p5t 70038 112860 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_402_3 asap7sc7p5t 164214 112860 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_404_2 asap7sc7p5t 70038 113400 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_404_3 asap7sc7p5t 164214 113400 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_414_2 asap7sc7p5t 70038 116100 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_414_3 asap7sc7p5t 164214 116100 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_421_2 asap7sc7p5t 70038 117990 FS DO 1359 BY 1 STEP 54 0 ;
ROW ROW_421_3 asap7sc7p5t 164214 117990 FS DO 1004 BY 1 STEP 54 0 ;
ROW ROW_422_2 asap7sc7p5t 70038 118260 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_422_3 asap7sc7p5t 164214 118260 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_428_2 asap7sc7p5t 70038 119880 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_428_3 asap7sc7p5t 164214 119880 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_429_2 asap7sc7p5t 70038 120150 FS DO 1359 BY 1 STEP 54 0 ;
ROW ROW_429_3 asap7sc7p5t 164214 120150 FS DO 1004 BY 1 STEP 54 0 ;
ROW ROW_430_2 asap7sc7p5t 70038 120420 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_430_3 asap7sc7p5t 164214 120420 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_431_2 asap7sc7p5t 70038 120690 FS DO 1359 BY 1 STEP 54 0 ;
ROW ROW_431_3 asap7sc7p5t 164214 120690 FS DO 1004 BY 1 STEP 54 0 ;
ROW ROW_432_2 asap7sc7p5t 70038 120960 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_432_3 asap7sc7p5t 164214 120960 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_440_2 asap7sc7p5t 70038 123120 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_440_3 asap7sc7p5t 164214 123120 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_441_2 asap7sc7p5t 70038 123390 FS DO 1359 BY 1 STEP 54 0 ;
ROW ROW_441_3 asap7sc7p5t 164214 123390 FS DO 1004 BY 1 STEP 54 0 ;
ROW ROW_442_2 asap7sc7p5t 70038 123660 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_442_3 asap7sc7p5t 164214 123660 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_458_2 asap7sc7p5t 70038 127980 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_458_3 asap7sc7p5t 164214 127980 N DO 1004 BY 1 STEP 54 0 ;
ROW ROW_459_2 asap7sc7p5t 70038 128250 FS DO 1359 BY 1 STEP 54 0 ;
ROW ROW_459_3 asap7sc7p5t 164214 128250 FS DO 1004 BY 1 STEP 54 0 ;
ROW ROW_466_2 asap7sc7p5t 70038 130140 N DO 1359 BY 1 STEP 54 0 ;
ROW ROW_466_3 asap7sc7p5t 164214 130140 N DO 1004 BY 1 STEP 54 0 ;
COMPONENTS 53 ;
    - _47709_ AO32x1_ASAP7_75t_R + PLACED ( 103518 119880 ) N ;
    - _47754_ AO332x1_ASAP7_75t_R + PLACED ( 103626 120690 ) FS ;
    - _47786_ AO332x1_ASAP7_75t_R + PLACED ( 104976 120690 ) FS ;
    - _47786__4969 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 105192 120420 ) N ;
    - _47792_ AO332x1_ASAP7_75t_R + PLACED ( 104220 120690 ) FS ;
    - _47792__4970 TIELOx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 104814 120690 ) FS ;
    - _47816_ AO222x2_ASAP7_75t_R + PLACED ( 105570 118260 ) FN ;
    - _47865_ AO332x1_ASAP7_75t_R + PLACED ( 105786 116100 ) N ;
    - _47883_ AO332x1_ASAP7_75t_R + PLACED ( 105840 113400 ) N ;
    - _47888_ AO222x2_ASAP7_75t_R + PLACED ( 104220 112860 ) N ;
    - clkbuf_leaf_239__15346_ BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 109782 123660 ) N ;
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
    - u_bridge.access_addr_q\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 107676 123390 ) FS ;
    - u_bridge.access_addr_q\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 97254 127980 ) N ;
    - u_bridge.access_wdata_q\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 96498 123120 ) N ;
    - u_bridge.access_wdata_q\[10\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 99954 128250 ) FS ;
    - u_regions.u_version.u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 103518 120150 ) FS ;
    - u_regions.u_version.u_tie_1 TIEHIx1_ASAP7_75t_L + PLACED ( 103896 120960 ) N ;
    - u_regions.u_version.u_tie_2 TIELOx1_ASAP7_75t_L + PLACED ( 105570 120690 ) FS ;
    - u_regions.u_version.u_tie_3 TIELOx1_ASAP7_75t_L + PLACED ( 104652 120960 ) N ;
    - u_regions.u_version.u_tie_4 TIELOx1_ASAP7_75t_L + PLACED ( 106002 117990 ) FS ;
    - u_regions.u_version.u_tie_5 TIELOx1_ASAP7_75t_L + PLACED ( 106380 116100 ) N ;
    - u_regions.u_version.u_tie_6 TIELOx1_ASAP7_75t_L + PLACED ( 106488 113400 ) N ;
    - u_regions.u_version.u_tie_7 TIELOx1_ASAP7_75t_L + PLACED ( 104058 112860 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 23 ;
    - _02353_ ( spare_4_3_nand2_1 A ) ( spare_3_3_xor2 A ) ( spare_4_3_nand2_0 A ) ( u_bridge.access_wdata_q\[0\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - _02363_ ( spare_4_3_nand2_0 B ) ( u_bridge.access_wdata_q\[10\]$_DFFE_PP_ QN ) + USE SIGNAL ;
    - _22716_ ( u_regions.u_version.u_tie_0 L ) + USE SIGNAL ;
    - _22763_ ( _47709_ A3 ) ( _47709_ A2 ) ( u_regions.u_version.u_tie_1 H ) ( _47754_ C2 ) + USE SIGNAL ;
    - _22795_ ( u_regions.u_version.u_tie_2 L ) ( _47786_ B3 ) + USE SIGNAL ;
    - _22802_ ( u_regions.u_version.u_tie_3 L ) ( _47792_ B3 ) + USE SIGNAL ;
    - _22827_ ( u_regions.u_version.u_tie_4 L ) ( _47816_ B2 ) + USE SIGNAL ;
    - _22878_ ( u_regions.u_version.u_tie_5 L ) ( _47865_ C2 ) + USE SIGNAL ;
    - _22897_ ( u_regions.u_version.u_tie_6 L ) ( _47883_ C2 ) + USE SIGNAL ;
    - _22903_ ( u_regions.u_version.u_tie_7 L ) ( _47888_ C2 ) + USE SIGNAL ;
    - clknet_leaf_239__15346_ ( spare_4_3_flop CLK ) ( clkbuf_leaf_239__15346_ Y ) + USE SIGNAL ;
    - net4969 ( _47786__4969 L ) ( _47786_ B2 ) + USE SIGNAL ;
    - net4970 ( _47792__4970 L ) ( _47792_ B2 ) + USE SIGNAL ;
    - spare_3_3_hi ( spare_3_3_tiehi H ) ( spare_3_3_inv1 A ) ( spare_3_3_inv2 A ) ( spare_3_3_nor2_0 A ) ( spare_3_3_nor2_0 B ) ( spare_3_3_nor2_1 A ) ( spare_3_3_nor2_1 B ) ( spare_3_3_aoi21 A1 ) ( spare_3_3_aoi21 A2 ) ( spare_3_3_aoi21 B ) ( spare_3_3_aoi22 A1 ) ( spare_3_3_aoi22 A2 ) ( spare_3_3_aoi22 B1 ) ( spare_3_3_aoi22 B2 ) ( spare_3_3_oai22 A1 ) ( spare_3_3_oai22 A2 ) ( spare_3_3_oai22 B1 ) ( spare_3_3_oai22 B2 ) ( spare_3_3_xor2 B ) ( spare_3_3_flop CLK ) ( spare_3_3_flop SE ) ( spare_3_3_flop SI ) + USE SIGNAL ;
    - spare_3_3_lo ( spare_3_3_tielo L ) ( spare_3_3_nand2_0 A ) ( spare_3_3_nand2_0 B ) ( spare_3_3_nand2_1 A ) ( spare_3_3_nand2_1 B ) ( spare_3_3_oai21 A1 ) ( spare_3_3_oai21 A2 ) ( spare_3_3_oai21 B ) ( spare_3_3_flop D ) + USE SIGNAL ;
    - spare_4_3_hi ( spare_4_3_tiehi H ) ( spare_4_3_inv2 A ) ( spare_4_3_nor2_1 A ) ( spare_4_3_nor2_1 B ) ( spare_4_3_aoi21 A1 ) ( spare_4_3_aoi21 A2 ) ( spare_4_3_aoi21 B ) ( spare_4_3_aoi22 A1 ) ( spare_4_3_aoi22 A2 ) ( spare_4_3_aoi22 B1 ) ( spare_4_3_aoi22 B2 ) ( spare_4_3_oai22 A1 ) ( spare_4_3_oai22 A2 ) ( spare_4_3_oai22 B1 ) ( spare_4_3_oai22 B2 ) ( spare_4_3_xor2 A ) ( spare_4_3_xor2 B ) ( spare_4_3_flop SI ) + USE SIGNAL ;
    - spare_4_3_lo ( spare_4_3_flop SE ) ( spare_4_3_nor2_0 B ) ( spare_4_3_tielo L ) ( spare_4_3_buf A ) ( spare_4_3_nand2_1 B ) ( spare_4_3_oai21 A1 ) ( spare_4_3_oai21 A2 ) ( spare_4_3_oai21 B ) + USE SIGNAL ;
    - eco2_zero_0 ( spare_4_3_nor2_0 A ) ( spare_4_3_nand2_0 Y ) + USE SIGNAL ;
    - eco2_zero_1 ( spare_4_3_flop D ) ( spare_4_3_nor2_0 Y ) + USE SIGNAL ;
    - eco2_status_n ( spare_4_3_inv1 A ) ( spare_4_3_flop QN ) + USE SIGNAL ;
    - eco2_status ( u_bridge.access_addr_q\[5\]$_DFFE_PP_ D ) ( spare_4_3_inv1 Y ) + USE SIGNAL ;
    - eco2_xor ( spare_3_3_buf A ) ( spare_3_3_xor2 Y ) + USE SIGNAL ;
    - eco2_buffered ( u_bridge.access_addr_q\[7\]$_DFFE_PP_ D ) ( spare_3_3_buf Y ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 30240 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 4320 30510 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 4320 40230 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 4320 40500 N DO 1700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 4320 55080 N DO 1700 BY 1 STEP 54 0 ;
COMPONENTS 59 ;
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
    - spare_0_1_buf BUFx2_ASAP7_75t_R + FIXED ( 61242 4320 ) N ;
    - spare_0_1_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 60972 4320 ) N ;
    - spare_0_1_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 61296 4320 ) N ;
    - spare_0_1_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 61620 4320 ) N ;
    - spare_0_1_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 61944 4320 ) N ;
    - spare_0_1_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 62268 4320 ) N ;
    - spare_0_1_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 62700 4320 ) N ;
    - spare_0_1_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 63132 4320 ) N ;
    - spare_0_1_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 63672 4320 ) N ;
    - spare_0_1_flop SDFHx1_ASAP7_75t_R + FIXED ( 64860 4320 ) N ;
    - u_packer.far_q SDFHx1_ASAP7_75t_R + PLACED ( 95000 55080 ) N ;
    - u_regions.u_version.u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 30000 30240 ) N ;
    - u_regions.read_mux_0 AO22x1_ASAP7_75t_R + PLACED ( 30000 30510 ) N ;
    - u_regions.u_version.u_tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 31000 30240 ) N ;
    - u_regions.read_mux_1 AO22x1_ASAP7_75t_R + PLACED ( 31000 30510 ) N ;
    - u_regions.u_version.u_tie_2 TIELOx1_ASAP7_75t_L + PLACED ( 32000 30240 ) N ;
    - u_regions.read_mux_2 AO22x1_ASAP7_75t_R + PLACED ( 32000 30510 ) N ;
    - u_regions.u_version.u_tie_3 TIELOx1_ASAP7_75t_L + PLACED ( 33000 30240 ) N ;
    - u_regions.read_mux_3 AO22x1_ASAP7_75t_R + PLACED ( 33000 30510 ) N ;
    - u_regions.u_version.u_tie_4 TIELOx1_ASAP7_75t_L + PLACED ( 34000 30240 ) N ;
    - u_regions.read_mux_4 AO22x1_ASAP7_75t_R + PLACED ( 34000 30510 ) N ;
    - u_regions.u_version.u_tie_5 TIELOx1_ASAP7_75t_L + PLACED ( 55000 30240 ) N ;
    - u_regions.read_mux_5 AO22x1_ASAP7_75t_R + PLACED ( 35000 30510 ) N ;
    - u_regions.u_version.u_tie_6 TIELOx1_ASAP7_75t_L + PLACED ( 36000 30240 ) N ;
    - u_regions.read_mux_6 AO22x1_ASAP7_75t_R + PLACED ( 36000 30510 ) N ;
    - u_tx_cross.g_entry\[0\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 50000 40230 ) N ;
    - u_tx_cross.g_entry\[1\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 51100 40230 ) N ;
    - u_tx_cross.g_entry\[2\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 52200 40230 ) N ;
    - u_tx_cross.g_entry\[3\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 78300 40230 ) N ;
    - u_tx_cross.g_entry\[4\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 54400 40230 ) N ;
    - u_tx_cross.g_entry\[5\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 55500 40230 ) N ;
    - u_tx_cross.g_entry\[6\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 56600 40230 ) N ;
    - u_tx_cross.g_entry\[7\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 57700 40230 ) N ;
    - u_tx_cross.g_entry\[8\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 58800 40230 ) N ;
    - u_tx_cross.g_entry\[9\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 59900 40230 ) N ;
    - u_tx_cross.g_entry\[10\].u_gate.u_icg ICGx2_ASAP7_75t_L + PLACED ( 61000 40230 ) N ;
    - u_tx_cross.line_q\[0\]\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 50000 40500 ) N ;
    - u_tx_cross.line_q\[1\]\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 53000 40500 ) N ;
    - u_tx_cross.line_q\[2\]\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 56000 40500 ) N ;
    - u_tx_cross.line_q\[3\]\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 59000 40500 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 12 ;
    - spare_0_0_hi ( spare_0_0_tiehi H ) ( spare_0_0_inv1 A ) ( spare_0_0_inv2 A ) ( spare_0_0_nor2_0 A ) ( spare_0_0_nor2_0 B ) ( spare_0_0_nor2_1 A ) ( spare_0_0_nor2_1 B ) ( spare_0_0_aoi21 A1 ) ( spare_0_0_aoi21 A2 ) ( spare_0_0_aoi21 B ) ( spare_0_0_aoi22 A1 ) ( spare_0_0_aoi22 A2 ) ( spare_0_0_aoi22 B1 ) ( spare_0_0_aoi22 B2 ) ( spare_0_0_oai22 A1 ) ( spare_0_0_oai22 A2 ) ( spare_0_0_oai22 B1 ) ( spare_0_0_oai22 B2 ) ( spare_0_0_xor2 A ) ( spare_0_0_xor2 B ) ( spare_0_0_flop CLK ) ( spare_0_0_flop SE ) ( spare_0_0_flop SI ) + USE SIGNAL ;
    - spare_0_0_lo ( spare_0_0_tielo L ) ( spare_0_0_buf A ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_1 A ) ( spare_0_0_nand2_1 B ) ( spare_0_0_oai21 A1 ) ( spare_0_0_oai21 A2 ) ( spare_0_0_oai21 B ) ( spare_0_0_flop D ) + USE SIGNAL ;
    - spare_0_1_hi ( spare_0_1_tiehi H ) ( spare_0_1_inv1 A ) ( spare_0_1_inv2 A ) ( spare_0_1_nor2_0 A ) ( spare_0_1_nor2_0 B ) ( spare_0_1_nor2_1 A ) ( spare_0_1_nor2_1 B ) ( spare_0_1_aoi21 A1 ) ( spare_0_1_aoi21 A2 ) ( spare_0_1_aoi21 B ) ( spare_0_1_aoi22 A1 ) ( spare_0_1_aoi22 A2 ) ( spare_0_1_aoi22 B1 ) ( spare_0_1_aoi22 B2 ) ( spare_0_1_oai22 A1 ) ( spare_0_1_oai22 A2 ) ( spare_0_1_oai22 B1 ) ( spare_0_1_oai22 B2 ) ( spare_0_1_flop CLK ) ( spare_0_1_flop SE ) ( spare_0_1_flop SI ) + USE SIGNAL ;
    - spare_0_1_lo ( spare_0_1_tielo L ) ( spare_0_1_buf A ) ( spare_0_1_nand2_0 A ) ( spare_0_1_nand2_0 B ) ( spare_0_1_nand2_1 A ) ( spare_0_1_nand2_1 B ) ( spare_0_1_oai21 A1 ) ( spare_0_1_oai21 A2 ) ( spare_0_1_oai21 B ) ( spare_0_1_flop D ) ( spare_0_0_nand2_0 B ) + USE SIGNAL ;
    - u_packer.far_d ( spare_0_0_inv1 Y ) ( u_packer.far_q D ) + USE SIGNAL ;
    - u_regions.version[0] ( u_regions.u_version.u_tie_0 L ) ( u_regions.read_mux_0 B1 ) + USE SIGNAL ;
    - u_regions.version[1] ( u_regions.u_version.u_tie_1 L ) ( u_regions.read_mux_1 B1 ) + USE SIGNAL ;
    - u_regions.version[2] ( u_regions.u_version.u_tie_2 L ) ( u_regions.read_mux_2 B1 ) + USE SIGNAL ;
    - u_regions.version[3] ( u_regions.u_version.u_tie_3 L ) ( u_regions.read_mux_3 B1 ) + USE SIGNAL ;
    - u_regions.version[4] ( u_regions.u_version.u_tie_4 L ) ( u_regions.read_mux_4 B1 ) + USE SIGNAL ;
    - u_regions.version[5] ( u_regions.u_version.u_tie_5 L ) ( u_regions.read_mux_5 B1 ) + USE SIGNAL ;
    - u_regions.version[6] ( u_regions.u_version.u_tie_6 L ) ( u_regions.read_mux_6 B1 ) + USE SIGNAL ;
END NETS
END DESIGN

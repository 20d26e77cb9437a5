VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 13 ;
    - u_occ_core.u_or OR2x2_ASAP7_75t_R + PLACED ( 2000 30240 ) N ;
    - slow_0 HB4xp67_ASAP7_75t_R + PLACED ( 6000 30240 ) N ;
    - slow_1 HB4xp67_ASAP7_75t_R + PLACED ( 10000 30240 ) N ;
    - slow_2 HB4xp67_ASAP7_75t_R + PLACED ( 14000 30240 ) N ;
    - west_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 30240 ) N ;
    - core_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 22000 29970 ) FS ;
    - u_occ_net.u_or OR2x2_ASAP7_75t_R + PLACED ( 2000 10260 ) N ;
    - net_buffer BUFx4_ASAP7_75t_R + PLACED ( 4000 10260 ) N ;
    - net_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 10260 ) N ;
    - u_cfg_clock_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 2000 20250 ) N ;
    - cfg_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 20250 ) N ;
    - cfg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 20250 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 26000 30240 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30240 ) N ;
    - clk_net + NET clk_net + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 10260 ) N ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 20250 ) N ;
    - sn_ready + NET sn_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 39988 30240 ) N ;
END PINS
NETS 13 ;
    - clk_core ( PIN clk_core ) ( u_occ_core.u_or A ) ;
    - core_root ( u_occ_core.u_or Y ) ( slow_0 A ) ;
    - core_slow_0 ( slow_0 Y ) ( slow_1 A ) ;
    - core_slow_1 ( slow_1 Y ) ( slow_2 A ) ;
    - core_leaf ( slow_2 Y ) ( west_0 CLK ) ( core_0 CLK ) ;
    - west_q ( west_0 QN ) ( port_buffer A ) ;
    - sn_ready ( port_buffer Y ) ( PIN sn_ready ) ;
    - clk_net ( PIN clk_net ) ( u_occ_net.u_or A ) ;
    - net_root ( u_occ_net.u_or Y ) ( net_buffer A ) ;
    - net_leaf ( net_buffer Y ) ( net_0 CLK ) ;
    - clk_cfg ( PIN clk_cfg ) ( u_cfg_clock_mux.u_mux B1 ) ;
    - cfg_root ( u_cfg_clock_mux.u_mux Y ) ( cfg_buffer A ) ;
    - cfg_leaf ( cfg_buffer Y ) ( cfg_0 CLK ) ;
END NETS
END DESIGN

// Bad case of the views check, power-aware netlist
module lre (clk_cfg,
    clk_core,
    clk_net,
    rst_core_n,
    rx_tvalid,
    scan_clk,
    sn_ready,
    sn_valid,
    test_mode,
    tx_tvalid,
    sn_data,
    tx_tkeep,
    VDD,
    VSS);
 input clk_cfg;
 input clk_core;
 input clk_net;
 input rst_core_n;
 input rx_tvalid;
 input scan_clk;
 output sn_ready;
 input sn_valid;
 input test_mode;
 output tx_tvalid;
 input [1:0] sn_data;
 output [1:0] tx_tkeep;
 inout VDD;
 inout VSS;

 wire data_parity;
 wire keep_high;

 XOR2xp5_ASAP7_75t_R parity_gate (.A(sn_data[0]),
    .B(sn_data[1]),
    .Y(data_parity));
 DFFASRHQNx1_ASAP7_75t_R ready_reg (.CLK(clk_core),
    .D(sn_valid),
    .QN(sn_ready),
    .RESETN(rst_core_n),
    .SETN(data_parity));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk_net),
    .D(rx_tvalid),
    .QN(tx_tvalid));
 DFFHQNx1_ASAP7_75t_R keep_reg (.CLK(clk_net),
    .D(test_mode),
    .QN(tx_tkeep[1]));
 TIEHIx1_ASAP7_75t_L keep_tie (.H(keep_high));
 BUFx2_ASAP7_75t_L keep_buffer (.A(keep_high),
    .Y(tx_tkeep[0]));
 TAPCELL_ASAP7_75t_R tap_0 (.VDD(VDD),
    .VSS(VSS));
endmodule

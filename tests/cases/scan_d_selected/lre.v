// Sixteen chains of two flops where the second flop of chain 3 leaves its scan path in shift whenever sn_data[3] is high
module lre (scan_clk, scan_en, scan_in, scan_out, sn_data);
  input scan_clk;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  input [511:0] sn_data;
  wire [15:0] first_qn;
  wire [15:0] second_qn;
  wire low;
  wire lockup_q;

  wire data_3_n;
  wire select_3;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  INVx1_ASAP7_75t_R data_3_inv (.A(sn_data[3]), .Y(data_3_n));
  AND2x2_ASAP7_75t_R select_3_and (.A(scan_en), .B(data_3_n), .Y(select_3));

  SDFHx1_ASAP7_75t_R first_0 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(first_qn[0]));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[0]), .QN(second_qn[0]));
  BUFx2_ASAP7_75t_R out_0 (.A(second_qn[0]), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R first_1 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(first_qn[1]));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[1]), .QN(second_qn[1]));
  BUFx2_ASAP7_75t_R out_1 (.A(second_qn[1]), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R first_2 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(first_qn[2]));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[2]), .QN(second_qn[2]));
  BUFx2_ASAP7_75t_R out_2 (.A(second_qn[2]), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R first_3 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(first_qn[3]));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(scan_clk), .D(low), .SE(select_3), .SI(first_qn[3]), .QN(second_qn[3]));
  BUFx2_ASAP7_75t_R out_3 (.A(second_qn[3]), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_R first_4 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(first_qn[4]));
  SDFHx1_ASAP7_75t_L second_4 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[4]), .QN(second_qn[4]));
  BUFx2_ASAP7_75t_R out_4 (.A(second_qn[4]), .Y(scan_out[4]));

  SDFHx1_ASAP7_75t_R first_5 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(first_qn[5]));
  SDFHx1_ASAP7_75t_L second_5 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[5]), .QN(second_qn[5]));
  BUFx2_ASAP7_75t_R out_5 (.A(second_qn[5]), .Y(scan_out[5]));

  SDFHx1_ASAP7_75t_R first_6 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(first_qn[6]));
  SDFHx1_ASAP7_75t_L second_6 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[6]), .QN(second_qn[6]));
  BUFx2_ASAP7_75t_R out_6 (.A(second_qn[6]), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_R first_7 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(first_qn[7]));
  SDFHx1_ASAP7_75t_L second_7 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[7]), .QN(second_qn[7]));
  BUFx2_ASAP7_75t_R out_7 (.A(second_qn[7]), .Y(scan_out[7]));

  SDFHx1_ASAP7_75t_R first_8 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(first_qn[8]));
  SDFHx1_ASAP7_75t_L second_8 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[8]), .QN(second_qn[8]));
  BUFx2_ASAP7_75t_R out_8 (.A(second_qn[8]), .Y(scan_out[8]));

  SDFHx1_ASAP7_75t_R first_9 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(first_qn[9]));
  SDFHx1_ASAP7_75t_L second_9 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[9]), .QN(second_qn[9]));
  BUFx2_ASAP7_75t_R out_9 (.A(second_qn[9]), .Y(scan_out[9]));

  SDFHx1_ASAP7_75t_R first_10 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(first_qn[10]));
  SDFHx1_ASAP7_75t_L second_10 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[10]), .QN(second_qn[10]));
  BUFx2_ASAP7_75t_R out_10 (.A(second_qn[10]), .Y(scan_out[10]));

  SDFHx1_ASAP7_75t_R first_11 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(first_qn[11]));
  SDFHx1_ASAP7_75t_L second_11 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[11]), .QN(second_qn[11]));
  BUFx2_ASAP7_75t_R out_11 (.A(second_qn[11]), .Y(scan_out[11]));

  SDFHx1_ASAP7_75t_R first_12 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(first_qn[12]));
  SDFHx1_ASAP7_75t_L second_12 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[12]), .QN(second_qn[12]));
  BUFx2_ASAP7_75t_R out_12 (.A(second_qn[12]), .Y(scan_out[12]));

  SDFHx1_ASAP7_75t_R first_13 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(first_qn[13]));
  SDFHx1_ASAP7_75t_L second_13 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[13]), .QN(second_qn[13]));
  BUFx2_ASAP7_75t_R out_13 (.A(second_qn[13]), .Y(scan_out[13]));

  SDFHx1_ASAP7_75t_R first_14 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(first_qn[14]));
  SDFHx1_ASAP7_75t_L second_14 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(first_qn[14]), .QN(second_qn[14]));
  BUFx2_ASAP7_75t_R out_14 (.A(second_qn[14]), .Y(scan_out[14]));

  SDFHx1_ASAP7_75t_R first_15 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(first_qn[15]));
  DLLx1_ASAP7_75t_L lockup_15 (.CLK(scan_clk), .D(first_qn[15]), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L second_15 (.CLK(scan_clk), .D(low), .SE(scan_en), .SI(lockup_q), .QN(second_qn[15]));
  BUFx2_ASAP7_75t_R out_15 (.A(second_qn[15]), .Y(scan_out[15]));

endmodule

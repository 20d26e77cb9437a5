// Kit scan flops and lockup latches with 1 ps from clock to output
`timescale 1ps / 1ps

module SDFHx1_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #1 QN = cell_qn;

endmodule

module SDFHx2_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #1 QN = cell_qn;

endmodule

module SDFHx3_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #1 QN = cell_qn;

endmodule

module SDFHx4_delayed (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire cell_qn;

  SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #1 QN = cell_qn;

endmodule

module DLLx1_delayed (
  output wire Q,
  input  wire D,
  input  wire CLK
);

  wire cell_q;

  DLLx1_ASAP7_75t_R u_cell (.Q(cell_q), .D(D), .CLK(CLK));

  assign #1 Q = cell_q;

endmodule

module DLLx2_delayed (
  output wire Q,
  input  wire D,
  input  wire CLK
);

  wire cell_q;

  DLLx2_ASAP7_75t_R u_cell (.Q(cell_q), .D(D), .CLK(CLK));

  assign #1 Q = cell_q;

endmodule

module DLLx3_delayed (
  output wire Q,
  input  wire D,
  input  wire CLK
);

  wire cell_q;

  DLLx3_ASAP7_75t_R u_cell (.Q(cell_q), .D(D), .CLK(CLK));

  assign #1 Q = cell_q;

endmodule

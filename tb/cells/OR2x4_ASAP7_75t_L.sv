// Simulation model of the kit two-input OR
module OR2x4_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

// Simulation model of the kit tie-low cell
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule

// Release 1.4 modules that the floorplan check looks for, bodies left out

module version_ties (
  output logic [7:0] version
);
endmodule

module tx_crossing (
  input logic clk
);
  clock_gate u_gate (
    .clk_in (clk)
  );
endmodule

// Test clock select: scan_clk in test mode, else the functional clock
module clock_mux (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Both clocks pass through this one cell, so the constraints can name its pins
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule

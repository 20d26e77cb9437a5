// On-chip clock controller for one functional clock domain. Two clock gates,
// one on the functional clock and one on scan_clk, feed one OR cell. In
// functional mode only the functional gate is open. In test mode the scan-side
// gate follows scan_en straight from the ports for shift, and each capture
// request opens the functional gate for exactly two full-rate pulses, but only
// once the functional side has seen the scan-side enable low.
module occ (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_en,
  input  logic occ_capture,
  output logic clk_out
);

  logic       scan_gate_en;
  logic       scan_clk_gated;
  logic       func_clk_gated;
  logic [1:0] capture_sync_q;
  logic       capture_seen_q;
  logic [1:0] scan_gate_sync_q;
  logic       capture_start;
  logic [2:0] step_q;
  logic       func_en_q;

  // Scan side
  // No synchronizer here: the gate must close before the next scan_clk edge
  // after scan_en falls. The tester changes scan_en and test_mode only while
  // scan_clk is low, and the gate latch holds while scan_clk is high.
  assign scan_gate_en = test_mode & scan_en;

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_gate_en),
    .scan_enable (1'b0),
    .gated_clk   (scan_clk_gated)
  );

  // Request synchronizers
  always_ff @(posedge clk_func) begin
    capture_sync_q <= {capture_sync_q[0], occ_capture};
    capture_seen_q <= capture_sync_q[1];
    scan_gate_sync_q <= {scan_gate_sync_q[0], scan_gate_en};
  end

  assign capture_start = capture_sync_q[1] & ~capture_seen_q & test_mode & occ_en & ~scan_gate_sync_q[1];

  // Pulse sequencer
  // Steps 2 and 3 set func_en_q, so the gate passes the edges four and five
  // cycles after the synchronized request edge.
  always_ff @(posedge clk_func) begin
    if (!test_mode) begin
      step_q <= '0;
    end else if (step_q == 3'd0) begin
      if (capture_start) begin
        step_q <= 3'd1;
      end
    end else if (step_q == 3'd4) begin
      step_q <= '0;
    end else begin
      step_q <= step_q + 3'd1;
    end
  end

  always_ff @(posedge clk_func) begin
    func_en_q <= !test_mode || (step_q == 3'd2) || (step_q == 3'd3);
  end

  // Functional side
  clock_gate u_func_gate (
    .clk         (clk_func),
    .enable      (func_en_q),
    .scan_enable (1'b0),
    .gated_clk   (func_clk_gated)
  );

  // Output OR
  OR2x4_ASAP7_75t_L u_or (
    .A (scan_clk_gated),
    .B (func_clk_gated),
    .Y (clk_out)
  );

endmodule

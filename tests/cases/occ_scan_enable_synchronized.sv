// Faulty OCC for the OCC simulation: the scan-side enable passes a two-flop
// synchronizer on scan_clk, so shift loses its first two edges after scan_en
// rises and scan_clk still reaches the output after scan_en falls.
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

  // Scan side, enabled through two flops on scan_clk
  logic [1:0] scan_sync_q;

  always_ff @(posedge scan_clk) begin
    scan_sync_q <= {scan_sync_q[0], test_mode & scan_en};
  end

  assign scan_gate_en = scan_sync_q[1];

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

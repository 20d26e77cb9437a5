// OCC pattern simulation: shift, capture and unload at the tester's minimum spacing
`timescale 1ps / 1fs

module tb;

  parameter real FuncPeriod = 888.889;
  parameter string Domain = "core";

  localparam real ScanPeriod = 10000.0;
  localparam int PhaseSteps = 8;
  localparam int ShiftEdges = 6;

  // Tester spacing, in functional cycles
  localparam int OpenToScanCycles = 8;
  localparam int CaptureToScanEnCycles = 16;
  localparam int ScanEnToCaptureCycles = 4;

  logic clk_func = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_en = 1'b0;
  logic occ_capture = 1'b0;
  logic clk_out;

  occ dut (
    .clk_func    (clk_func),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .occ_en      (occ_en),
    .occ_capture (occ_capture),
    .clk_out     (clk_out)
  );

  always #(FuncPeriod / 2.0) clk_func = ~clk_func;

  // Edge records
  realtime out_rise[$];
  realtime out_fall[$];
  realtime scan_rise[$];
  realtime func_rise[$];
  bit recording = 1'b0;
  string pattern = "start";
  int errors = 0;

  always @(clk_out) begin
    if (recording && $isunknown(clk_out)) begin
      fail(pattern, $sformatf("output unknown at %0.1f ps", $realtime));
    end
  end

  always @(posedge clk_out) if (recording) out_rise.push_back($realtime);
  always @(negedge clk_out) if (recording) out_fall.push_back($realtime);
  always @(posedge scan_clk) if (recording) scan_rise.push_back($realtime);
  always @(posedge clk_func) if (recording) func_rise.push_back($realtime);

  function automatic bit found(ref realtime list[$], input realtime value);
    foreach (list[i]) begin
      if (list[i] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_in(ref realtime list[$], input realtime from, input realtime to);
    int count = 0;
    foreach (list[i]) begin
      if (list[i] >= from && list[i] < to) count++;
    end
    return count;
  endfunction

  task automatic fail(input string where, input string message);
    $error("OCC %s %s: %s", Domain, where, message);
    errors++;
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(ScanPeriod / 2.0);
      scan_clk = 1'b0;
      #(ScanPeriod / 2.0);
    end
  endtask

  // One pattern with its checks
  task automatic run_pattern(input int phase, input bit enabled);
    string name;
    realtime t_start, t_open, t_shift, t_scan_en_fall, t_capture, t_scan_en_rise;
    realtime t_unload, t_exit, t_end;
    realtime out_edges[$];
    int rises;
    int capture_rises;

    name = $sformatf("phase %0d/%0d occ_en %0d", phase, PhaseSteps, enabled);
    pattern = name;
    out_rise.delete();
    out_fall.delete();
    scan_rise.delete();
    func_rise.delete();

    @(posedge clk_func);
    #(FuncPeriod * (phase + 0.25) / PhaseSteps);
    recording = 1'b1;
    t_start = $realtime;
    occ_en = enabled;
    #(FuncPeriod * 10);

    // Open the scan side with scan_clk held low
    t_open = $realtime;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(FuncPeriod * OpenToScanCycles);

    // Shift
    t_shift = $realtime;
    scan_pulses(ShiftEdges);
    #(ScanPeriod / 4.0);
    t_scan_en_fall = $realtime;
    scan_en = 1'b0;

    // Capture request
    #(FuncPeriod * ScanEnToCaptureCycles);
    t_capture = $realtime;
    occ_capture = 1'b1;
    #(FuncPeriod * CaptureToScanEnCycles);
    t_scan_en_rise = $realtime;
    scan_en = 1'b1;
    occ_capture = 1'b0;

    // Unload
    #(FuncPeriod * OpenToScanCycles);
    t_unload = $realtime;
    scan_pulses(ShiftEdges);
    #(ScanPeriod / 4.0);

    // Back to functional mode
    t_exit = $realtime;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(FuncPeriod * 12);
    t_end = $realtime;
    recording = 1'b0;

    // Every output rise comes from a scan_clk or a functional edge
    foreach (out_rise[i]) begin
      if (!found(scan_rise, out_rise[i]) && !found(func_rise, out_rise[i])) begin
        fail(name, $sformatf("output rise at %0.1f ps matches no clock edge", out_rise[i]));
      end
    end

    // No pulse, high or low, under half a functional period
    foreach (out_rise[i]) out_edges.push_back(out_rise[i]);
    foreach (out_fall[i]) out_edges.push_back(out_fall[i]);
    out_edges.sort();
    for (int i = 1; i < out_edges.size(); i++) begin
      if (out_edges[i] - out_edges[i - 1] < FuncPeriod / 2.0 - 1.0) begin
        fail(name, $sformatf("pulse of %0.1f ps at %0.1f ps", out_edges[i] - out_edges[i - 1], out_edges[i - 1]));
      end
    end

    // Functional mode before the test: every edge after the first two passes
    rises = count_in(out_rise, t_start + 2 * FuncPeriod, t_open);
    if (rises != count_in(func_rise, t_start + 2 * FuncPeriod, t_open)) begin
      fail(name, $sformatf("functional mode passed %0d of %0d edges", rises, count_in(func_rise, t_start + 2 * FuncPeriod, t_open)));
    end

    // Functional gate closes within two edges of opening the scan side
    if (count_in(out_rise, t_open + 2 * FuncPeriod, t_shift) != 0) begin
      fail(name, "functional edges still pass when shift starts");
    end

    // Shift and unload: one output edge per scan_clk edge
    rises = count_in(out_rise, t_shift, t_scan_en_fall);
    if (rises != ShiftEdges || count_in(scan_rise, t_shift, t_scan_en_fall) != ShiftEdges) begin
      fail(name, $sformatf("shift gave %0d output edges for %0d scan_clk edges", rises, ShiftEdges));
    end
    rises = count_in(out_rise, t_unload, t_exit);
    if (rises != ShiftEdges) begin
      fail(name, $sformatf("unload gave %0d output edges for %0d scan_clk edges", rises, ShiftEdges));
    end
    if (count_in(out_rise, t_scan_en_rise, t_unload) != 0) begin
      fail(name, "output edge between scan_en rising and the first unload edge");
    end

    // Capture: exactly two functional pulses, one period apart
    capture_rises = count_in(out_rise, t_scan_en_fall, t_scan_en_rise);
    if (capture_rises != (enabled ? 2 : 0)) begin
      fail(name, $sformatf("capture gave %0d pulses, expected %0d", capture_rises, enabled ? 2 : 0));
    end else if (enabled) begin
      realtime first;
      realtime second;
      int index = 0;
      foreach (out_rise[i]) begin
        if (out_rise[i] >= t_scan_en_fall && out_rise[i] < t_scan_en_rise) begin
          if (index == 0) first = out_rise[i];
          else second = out_rise[i];
          index++;
        end
      end
      if (!found(func_rise, first) || !found(func_rise, second)) begin
        fail(name, "a capture pulse is not a functional clock edge");
      end
      if (second - first > FuncPeriod + 1.0 || second - first < FuncPeriod - 1.0) begin
        fail(name, $sformatf("capture pulses %0.1f ps apart", second - first));
      end

      // Two edges into the synchronizer, then four more to the first pulse
      if (count_in(func_rise, t_capture, first + 1.0) != 6) begin
        fail(name, $sformatf("first capture pulse on functional edge %0d after the request", count_in(func_rise, t_capture, first + 1.0)));
      end
    end

    // Functional mode again: every edge after the first two passes
    rises = count_in(out_rise, t_exit + 2 * FuncPeriod, t_end);
    if (rises != count_in(func_rise, t_exit + 2 * FuncPeriod, t_end)) begin
      fail(name, "functional clock does not resume after test mode");
    end

    $display("OCC %s %s: %0d shift, %0d capture, %0d unload edges", Domain, name,
             count_in(out_rise, t_shift, t_scan_en_fall), capture_rises, count_in(out_rise, t_unload, t_exit));
  endtask

  initial begin
    // Settle the OCC flops in functional mode
    #(FuncPeriod * 6);

    for (int phase = 0; phase < PhaseSteps; phase++) begin
      run_pattern(phase, 1'b1);
    end

    // The other domain's capture: this OCC stays quiet
    run_pattern(0, 1'b0);
    run_pattern(PhaseSteps / 2, 1'b0);

    if (errors == 0) begin
      $display("OCC %s PASS: %0d patterns at %0.3f ps against a %0.0f ps scan_clk", Domain, PhaseSteps + 2, FuncPeriod, ScanPeriod);
    end else begin
      $display("OCC %s FAIL: %0d errors", Domain, errors);
    end
    $finish;
  end

endmodule

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,7 +74,8 @@
    * - workload
      - 2,560 lines in 16-line bursts over three regions, with commits and
        writes that match nothing, ACKs at 500 to 700 ns, no MAC backpressure.
-       Prints both throughput figures and the window for power.
+       Prints both throughput figures and the window for power. Refused
+       ``TIMEOUT`` writes go in through the TX window.
      - R6, R15
    * - ack1000
      - The workload with ACKs at 1,000 ns. Its figures are recorded only.
@@ -125,6 +126,7 @@
      - A cfg reset and a one-cycle core reset, each after an odd and an even
        number of register accesses, then every region register read back and
        one access performed once. Also a write pending at a core reset.
+       Then the refused ``TIMEOUT`` writes of release 1.4.1.
      - R9, S3
    * - commitwrap
      - A commit held behind a stalled head while 32,784 lines of its region
@@ -241,6 +243,142 @@
      - ``BENCH ERROR net reset round 0: 0 new packets after the net reset,
        with no line to send``
 
+Checks added in release 1.4.1
+-----------------------------
+
+Release 1.4.1 refuses a ``TIMEOUT`` write whose bits [15:0] are 0 with
+ERROR and sets the sticky bit ``STATUS[3]`` (interface specification,
+section Timeout write refused). The bench and model of release 1.4 stay
+locked, and release 1.4.1 changes them by patch. The model reads ID
+0x4C520304, refuses such a write, keeps both fields of ``TIMEOUT`` and sets
+``STATUS[3]``, which a write of 1 to bit 3 or a core reset clears. Every
+register read that the bench compares with the model therefore checks the
+new behaviour as well. Each configuration keeps its twelve runs. The new
+checks go into the workload and bridge runs, after the stimulus of release
+1.4 or beside it, so the runs of release 1.4 see the same traffic and the
+latency counts below do not change. No check of release 1.4 was removed.
+The bridge run now lasts about 108 us, and its watchdog is 250 us instead
+of 150 us.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 86
+
+   * - Run
+     - Checks added
+   * - workload, ack1000
+     - From the 48th new packet until the last line is offered, rounds
+       200 ns apart of a ``TIMEOUT`` write with [15:0] = 0 and random upper
+       bits, reads of ``TIMEOUT`` and ``STATUS``, and in every third round a
+       W1C of ``STATUS[3]``. Each write must get ERROR and leave ``TIMEOUT``
+       at 0x00040020. Both runs keep their check that no packet is
+       replayed, and the workload its figures of 4.0 lines per 10 net
+       cycles and 1.0 line per core cycle. Each run fails if fewer than 4
+       refusals fall inside its TX window. With seed 1 the workload makes 9
+       refusals, 8 of them in the window.
+   * - bridge
+     - ID reads 0x4C520304, checked against the literal as well as the
+       model. The example of the interface specification, step by step.
+       Refused writes with each of the 16 values of [19:16], which must
+       leave ``TIMEOUT`` at 0x000B1234, and 16 writes with one bit of
+       [15:0] set, which must be taken. Writes of 0 to ``STATUS``,
+       ``REPLAYS``, ``LEVEL``, a ``LIMIT_HI`` of a disabled, an enabled and
+       an absent region and to address 0x0103, and reads of ``TIMEOUT``,
+       none of which may set ``STATUS[3]``. W1C of bit 3 alone and together
+       with bits 0 and 2, which a refused enable (region 2 with BASE =
+       LIMIT) and a refused write to region 0 set. A core reset with bit 3
+       set, which clears it and puts ``TIMEOUT`` back to 0x00040020. Then
+       the writes around a core reset below.
+
+Where the run compares a register with a value of the interface
+specification, it also compares the model with that value, so a fault in
+the model cannot hide one in the block.
+
+A ``TIMEOUT`` write cannot reach the register block in the core's first
+cycle after a reset, because the bridge answers BUSY until the cfg side
+sees the core out of reset. The bridge run sweeps the write across that
+boundary instead. ``STATUS[3]`` is set before each core reset, the release
+of ``rst_core_n`` moves by 0 to 11 core cycles (a whole cfg period), and
+the write's first word comes at cfg edge 2, 3 or 4 after the release. A
+write of 0 must get BUSY or ERROR, and a write of another value BUSY or
+OK. After BUSY, ``TIMEOUT`` must hold its reset value and ``STATUS`` must
+read 0, and the next access is compared with the model. The run fails
+unless both kinds of write meet both BUSY and a served result. Last, a
+refused write is cut by a core reset of 2.25 core cycles at 3 to 9 cfg
+cycles after it is posted. It must get ERROR or BUSY, and afterwards
+``STATUS`` reads 0 and ``TIMEOUT`` 0x00040020.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 18 18 18 18
+
+   * - Writes after a core reset, seed 1
+     - BUSY, [15:0] = 0
+     - served, [15:0] = 0
+     - BUSY, other values
+     - served, other values
+   * - 888.889 ps
+     - 21
+     - 15
+     - 5
+     - 4
+   * - 833 ps
+     - 17
+     - 19
+     - 4
+     - 5
+
+The four-state runs also note the core edge at which each of these writes
+reaches ``dut.u_regions`` (``reg_req`` and ``reg_addr``, counted from the
+rise of ``dut.u_commit.rst_n``). The earliest served write of the sweep
+arrives at edge 26 at 888.889 ps and at edge 28 at 833 ps. This is a
+report, not a check.
+
+Each new check was seen to fail once on a bad input, in the four-state
+runs at 888.889 ps with seed 1. The RTL of release 1.4 ran with a copy of
+the model whose version is 0x02, and copies of the model or bench with a
+wrong expectation ran with the RTL of release 1.4.1:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 32 44
+
+   * - Check
+     - Bad input
+     - First message
+   * - refusal in traffic
+     - RTL of release 1.4, workload
+     - ``BENCH ERROR write 0x136c0000 to register 0x0003: result 0,
+       expected 2``, and the run stops at its watchdog after 183 replays
+   * - ID
+     - RTL of release 1.4, bridge
+     - ``BENCH ERROR ID reads 0x4c520204 with result 0, expected
+       0x4c520304``
+   * - retry limit kept
+     - RTL of release 1.4, bridge
+     - ``BENCH ERROR read of register 0x0003: 0x00000000 result 0,
+       expected 0x000b1234 result 0``
+   * - model against the specification
+     - model that takes every ``TIMEOUT`` write
+     - ``BENCH ERROR model: register 0x0003 holds 0x00070000, expected
+       0x00040020``
+   * - W1C of bit 3
+     - model in which a write of 1 leaves bit 3 set
+     - ``BENCH ERROR model: register 0x0002 holds 0x00000008, expected
+       0x00000000``
+   * - refusals in the TX window
+     - refusals only from the 1,000th packet
+     - ``BENCH ERROR only 0 refused TIMEOUT writes inside the TX window,
+       expected at least 4``
+   * - writes after a core reset
+     - first word at cfg edge 4 only
+     - ``BENCH ERROR the TIMEOUT writes after a core reset never met both
+       BUSY and a served write``
+   * - refused write cut by a core reset
+     - bit 3 kept after a cut write that got ERROR
+     - ``BENCH ERROR model: register 0x0002 holds 0x00000008, expected
+       0x00000000``
+
 Figures
 -------
 
@@ -568,6 +706,12 @@
 range that overlaps enabled region 3 is enabled while region 2's base has
 bits 22 to 32 set.
 
+Release 1.4.1's bench on its own RTL gives the same result in both of its
+configurations (sign-off's bench, coverage and mutant checks of
+``lre_eco2`` and ``lre_eco2_1200``): every run passes, 26 of 30 and 20 of
+20 mutants are caught with the same four survivors, and coverage is 99.91%
+of lines and 99.41% of branches.
+
 The four survivors change nothing that the interface specification fixes
 at the ports, so no test of ours can see them:
 
--- a/tb/lre_tb.sv
+++ b/tb/lre_tb.sv
@@ -1546,7 +1546,10 @@
     producer_noise = 30;
     producer_admit = BUFFER_LINES;
     ready_rule_on = 1;
-    run_traffic(2560);
+    fork
+      run_traffic(2560);
+      refuse_timeouts_in_traffic();
+    join
     drain(20_000);
     check_quiet_registers();
     if (model.packets_replayed != 0)
@@ -1563,6 +1566,7 @@
                    first_packet, last_packet, packet_time[first_packet], packet_time[last_packet],
                    bursts_counted, bursts_issued - 4));
     report_idle(packet_cycle[first_packet], packet_cycle[last_packet], first_packet, last_packet);
+    refusals_in_window(packet_time[first_packet], packet_time[last_packet]);
     $display("FIGURE tx_lines_per_10_cycles%s %0.3f", suffix, tx_rate);
     $display("FIGURE capture_lines_per_cycle%s %0.3f", suffix, capture_rate);
     if (suffix == "") begin
@@ -1575,6 +1579,40 @@
     end
   endtask
 
+  // Refused TIMEOUT writes while the stream is busy. Each must get ERROR
+  // and leave TIMEOUT as it was, and the run still has to meet its figures
+  // with no replay.
+  realtime refusal_time [$];
+
+  task automatic refuse_timeouts_in_traffic();
+    logic [31:0] data;
+    while (model.packets_new < 48 && producer_lines_left > 0)
+      @(posedge clk_net);
+    while (producer_lines_left > 0) begin
+      data = {12'($urandom), 4'($urandom), 16'd0};
+      reg_write_expect({8'd0, ADDR_TIMEOUT}, data, RESULT_ERROR);
+      refusal_time.push_back($realtime);
+      reg_check({8'd0, ADDR_TIMEOUT});
+      reg_check({8'd0, ADDR_STATUS});
+      if (refusal_time.size() % 3 == 0) begin
+        reg_write({8'd0, ADDR_STATUS}, 32'h0000_0008);
+        reg_check({8'd0, ADDR_STATUS});
+      end
+      wait_ns(200);
+    end
+  endtask
+
+  function automatic void refusals_in_window(realtime from_time, realtime to_time);
+    int count;
+    count = 0;
+    foreach (refusal_time[i])
+      if (refusal_time[i] >= from_time && refusal_time[i] <= to_time)
+        count++;
+    info($sformatf("refused TIMEOUT writes: %0d, %0d of them inside the TX window", refusal_time.size(), count));
+    if (count < 4)
+      error($sformatf("only %0d refused TIMEOUT writes inside the TX window, expected at least 4", count));
+  endfunction
+
   // ------------------------------------------------------------------
   // oneline: a single line after idle, and commit lines in their own range
 
@@ -3372,6 +3410,208 @@
     run_traffic(200);
     drain(10_000);
     check_quiet_registers();
+
+    timeout_refusals();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Refused TIMEOUT writes, at the end of bridge
+
+  // Compares the register with the model, and the model with the value
+  // that the interface specification gives
+  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected);
+    logic [31:0] value;
+    void'(model.reg_read(addr, value));
+    if (value !== expected)
+      error($sformatf("model: register 0x%h holds 0x%h, expected 0x%h", addr, value, expected));
+    reg_check(addr);
+  endtask
+
+  // STATUS bits 0, 2 and 3 from a refused enable, a refused region write
+  // and a refused TIMEOUT write. Region 0 is enabled, region 2 is not.
+  task automatic refuse_into_status(input logic [3:0] bits);
+    if (bits[0]) begin
+      set_region(2, 42'h000_0200_0000, 42'h000_0200_0000, {42'h000_0300_0000, 3'd0});
+      reg_write_expect(region_addr(2, FIELD_RCTRL), 32'd1, RESULT_ERROR);
+    end
+    if (bits[2])
+      reg_write_expect(region_addr(0, FIELD_LIMIT_LO), 32'h0000_5000, RESULT_ERROR);
+    if (bits[3])
+      reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0005_0000, RESULT_ERROR);
+  endtask
+
+  int after_reset_busy [2];
+  int after_reset_served [2];
+  int core_edges_after_reset = 0;
+  int timeout_decode_edges [$];
+
+  // A TIMEOUT write whose first word comes at cfg edge 2 to 4 after the
+  // release of a core reset, with STATUS[3] set before the reset. The
+  // release moves by whole core cycles, so the internal reset ends at
+  // every point of a cfg period. BUSY performs nothing, and a served write
+  // is refused or taken as at any other time.
+  task automatic timeout_write_after_core_reset(input int word0_edge, input int delay, input bit zero);
+    logic [31:0] data;
+    logic [1:0] expected_result;
+    int released;
+
+    refuse_into_status(4'b1000);
+    assert_core_reset();
+    wait_ns(20);
+    wait_core(delay);
+    release_core_reset();
+    released = cfg_cycle;
+    repeat (word0_edge - 2) begin
+      @(posedge clk_cfg);
+      #1;
+    end
+    data = zero ? {12'($urandom), 4'h9, 16'd0} : {12'($urandom), 4'h9, 16'($urandom_range(1, 16'hFFFF))};
+    expected_result = zero ? RESULT_ERROR : RESULT_OK;
+    post_access(ACCESS_RAW_WRITE, {8'd0, ADDR_TIMEOUT}, data);
+    if (u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released != word0_edge)
+      error($sformatf("bench: write after a core reset went in at cfg edge %0d, not %0d",
+                      u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released, word0_edge));
+    if (access_result === RESULT_BUSY) begin
+      after_reset_busy[zero]++;
+    end else if (access_result === expected_result) begin
+      after_reset_served[zero]++;
+      void'(model.reg_write({8'd0, ADDR_TIMEOUT}, data));
+    end else begin
+      error($sformatf("write 0x%h to TIMEOUT at cfg edge %0d after a core reset: result %0d, expected %0d or BUSY",
+                      data, u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released,
+                      access_result, expected_result));
+    end
+    reg_check({8'd0, ADDR_TIMEOUT});
+    reg_check({8'd0, ADDR_STATUS});
+    while (core_since_release < 70)
+      @(posedge clk_core);
+  endtask
+
+  task automatic timeout_refusals();
+    logic [31:0] value;
+
+    post_access(ACCESS_RAW_READ, {8'd0, ADDR_ID}, 32'd0);
+    if (access_result !== RESULT_OK || access_value !== 32'h4C52_0304)
+      error($sformatf("ID reads 0x%h with result %0d, expected 0x4c520304", access_value, access_result));
+    expect_register({8'd0, ADDR_ID}, 32'h4C52_0304);
+
+    // the example of the interface specification
+    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0004_0020, RESULT_OK);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFFF, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0007_0000, RESULT_ERROR);
+    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0007_0020, RESULT_OK);
+    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0007_0020);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+
+    // the retry limit stays, whatever bits 19:16 of the refused write hold
+    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h000B_1234, RESULT_OK);
+    for (int limit = 0; limit < 16; limit++) begin
+      reg_write_expect({8'd0, ADDR_TIMEOUT}, {12'($urandom), 4'(limit), 16'd0}, RESULT_ERROR);
+      expect_register({8'd0, ADDR_TIMEOUT}, 32'h000B_1234);
+    end
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+
+    // a single bit anywhere in 15:0 is a timeout that is taken
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      value = {12'($urandom), 4'(15 - bit_index), 16'(1 << bit_index)};
+      reg_write_expect({8'd0, ADDR_TIMEOUT}, value, RESULT_OK);
+      expect_register({8'd0, ADDR_TIMEOUT}, value & 32'h000F_FFFF);
+    end
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+
+    // zero written to other registers and reads of TIMEOUT refuse nothing
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0000, RESULT_OK);
+    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0000_0000, RESULT_OK);
+    reg_write_expect({8'd0, ADDR_LEVEL}, 32'h0000_0000, RESULT_ERROR);
+    reg_write_expect(region_addr(2, FIELD_LIMIT_HI), 32'h0000_0000, RESULT_OK);
+    reg_write_expect(region_addr(model.n_regions, FIELD_LIMIT_HI), 32'h0000_0000, RESULT_ERROR);
+    reg_write_expect(16'h0103, 32'h0000_0000, RESULT_ERROR);
+    reg_write_expect(16'h0013, 32'h0000_0000, RESULT_ERROR);
+    for (int i = 0; i < 4; i++)
+      reg_check({8'd0, ADDR_TIMEOUT});
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0004);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0004, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+
+    // W1C of bit 3 alone and with bits 0 and 2
+    refuse_into_status(4'b1101);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0008, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0005);
+    refuse_into_status(4'b1000);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0005, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFF7, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+    refuse_into_status(4'b0101);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_000D);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_000D, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+    refuse_into_status(4'b1101);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'h0000_0009, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0004);
+    reg_write_expect({8'd0, ADDR_STATUS}, 32'hFFFF_FFFF, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+
+    // a core reset clears bit 3 and puts TIMEOUT back
+    refuse_into_status(4'b1000);
+    reg_write_expect({8'd0, ADDR_TIMEOUT}, 32'h0003_0100, RESULT_OK);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0008);
+    assert_core_reset();
+    wait_ns(20);
+    release_core_reset();
+    while (core_since_release < 70)
+      @(posedge clk_core);
+    wait_cfg(4);
+    expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+    expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
+
+    // a TIMEOUT write in the first cycles after a core reset
+    timeout_decode_edges.delete();
+    for (int delay = 0; delay < 12; delay++)
+      for (int word0_edge = 2; word0_edge <= 4; word0_edge++) begin
+        timeout_write_after_core_reset(word0_edge, delay, 1);
+        if (delay % 4 == 0)
+          timeout_write_after_core_reset(word0_edge, delay, 0);
+      end
+`ifndef VERILATOR
+    timeout_decode_edges.sort();
+    if (timeout_decode_edges.size() > 0)
+      info($sformatf("earliest TIMEOUT access after a core reset: core edge %0d after the internal reset",
+                     timeout_decode_edges[0]));
+`endif
+    info($sformatf("TIMEOUT writes after a core reset: %0d and %0d BUSY, %0d and %0d served (with and without zero)",
+                   after_reset_busy[1], after_reset_busy[0], after_reset_served[1], after_reset_served[0]));
+    if (after_reset_busy[0] == 0 || after_reset_busy[1] == 0 || after_reset_served[0] == 0 || after_reset_served[1] == 0)
+      error("the TIMEOUT writes after a core reset never met both BUSY and a served write");
+
+    // a refused write pending when a short core reset comes: the reset
+    // clears whatever it set
+    for (int delay = 3; delay <= 9; delay++) begin
+      fork
+        post_access(ACCESS_RAW_WRITE, {8'd0, ADDR_TIMEOUT}, 32'h0006_0000);
+        begin
+          wait_cfg(delay);
+          assert_core_reset();
+          wait_ns(core_ns(2.25));
+          release_core_reset();
+        end
+      join
+      if (access_result !== RESULT_ERROR && access_result !== RESULT_BUSY)
+        error($sformatf("refused TIMEOUT write pending at a core reset %0d cfg cycles in: result %0d",
+                        delay, access_result));
+      while (core_since_release < 68)
+        @(posedge clk_core);
+      wait_cfg(4);
+      expect_register({8'd0, ADDR_STATUS}, 32'h0000_0000);
+      expect_register({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
+    end
   endtask
 
   // ------------------------------------------------------------------
@@ -4035,7 +4275,8 @@
 
     case (test_name)
       "commitwrap": limit_ns = 400_000;
-      "resets", "bridge", "ring": limit_ns = 150_000;
+      "resets", "ring": limit_ns = 150_000;
+      "bridge": limit_ns = 250_000;
       "replays": limit_ns = 300_000;
       "regions": limit_ns = 1_000_000;
       default: limit_ns = 80_000;
@@ -4189,6 +4430,20 @@
   end
 `endif
 
+  // Core edge of each TIMEOUT access in the first 100 edges after a core
+  // reset, counted from the internal reset's end, for the bridge run's
+  // report
+`ifndef VERILATOR
+  always @(posedge dut.u_regions.clk) begin
+    if (dut.u_commit.rst_n !== 1'b1)
+      core_edges_after_reset = 0;
+    else if (core_edges_after_reset < 1000)
+      core_edges_after_reset++;
+    if (dut.u_regions.reg_req === 1'b1 && dut.u_regions.reg_addr === ADDR_TIMEOUT && core_edges_after_reset < 100)
+      timeout_decode_edges.push_back(core_edges_after_reset);
+  end
+`endif
+
   // The four-state runs also sort each meet of an access to REPLAYS with a
   // count by the edges at which the register file takes them. These probes
   // only time the two against each other and drive nothing.

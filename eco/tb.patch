diff -ruN a/model/lre_model.sv b/model/lre_model.sv
--- a/model/lre_model.sv	2026-12-23 05:06:20.592059321 +0000
+++ b/model/lre_model.sv	2026-12-23 05:06:20.596677635 +0000
@@ -15,6 +15,7 @@
   localparam logic [7:0] ADDR_STATUS  = 8'h02;
   localparam logic [7:0] ADDR_TIMEOUT = 8'h03;
   localparam logic [7:0] ADDR_LEVEL   = 8'h04;
+  localparam logic [7:0] ADDR_REPLAYS = 8'h05;
   localparam logic [7:0] ADDR_REGION  = 8'h10;
 
   localparam int FIELD_BASE_LO   = 0;
@@ -27,6 +28,10 @@
   localparam int FIELD_RSTAT     = 7;
 
   localparam logic [19:0] TIMEOUT_RESET = 20'h4_0020;
+  localparam logic [7:0]  ID_VERSION    = 8'h02;
+
+  localparam int REPLAY_NAK     = 0;
+  localparam int REPLAY_TIMEOUT = 1;
 
   function automatic logic [15:0] region_addr(int region, int field);
     return 16'(ADDR_REGION + 8 * region + field);
@@ -112,6 +117,25 @@
     // replays before they were ever seen at the port.
     bit          replay_first_allowed;
 
+    // REPLAYS, as far as the ports show it. The low count is what has
+    // certainly been counted, the high count adds what may have been, and a
+    // read is exact where they meet. A replay is taken as counted when its
+    // first packet reaches the MAC, because a counted replay always resends.
+    int          replays_low [2];
+    int          replays_high [2];
+    logic [15:0] nak_waiting [$];
+    realtime     nak_waiting_at [$];
+    bit          nak_waiting_doubtful [$];
+    int          replay_run_next;
+    int          nak_restart_seq;
+    bit          nak_started_valid;
+    bit          nak_started_doubtful;
+    logic [15:0] nak_started_n;
+    bit          net_replay_pending;
+    bit          scheduler_stopped;
+    realtime     last_sent [int];
+    real         core_period;
+
     // totals for the tests
     int lines_captured;
     int commits_held;
@@ -125,6 +149,7 @@
     function new(int n_regions);
       this.n_regions = n_regions;
       replay_first_allowed = 0;
+      core_period = 0.888889;
       lines_captured = 0;
       commits_held = 0;
       commits_released = 0;
@@ -154,6 +179,20 @@
       next_packet = '0;
       base_packet = '0;
       commits.delete();
+      nak_waiting.delete();
+      nak_waiting_at.delete();
+      nak_waiting_doubtful.delete();
+      last_sent.delete();
+      for (int k = 0; k < 2; k++) begin
+        replays_low[k] = 0;
+        replays_high[k] = 0;
+      end
+      replay_run_next = -1;
+      nak_restart_seq = -1;
+      nak_started_valid = 0;
+      nak_started_doubtful = 0;
+      net_replay_pending = 0;
+      scheduler_stopped = 0;
     endfunction
 
     function logic [15:0] session();
@@ -271,6 +310,11 @@
         unsent -= packet.count;
         packet.sends = 1;
         packets[int'(packet.seq)] = packet;
+        if (packet.replay)
+          replay_seen(packet.seq);
+        else
+          new_packet_seen();
+        last_sent[int'(packet.seq)] = $realtime;
         next_packet++;
         packets_new++;
         return "";
@@ -295,6 +339,8 @@
       end
       old.sends++;
       packets_replayed++;
+      replay_seen(packet.seq);
+      last_sent[int'(packet.seq)] = $realtime;
       if (replays_of.exists(int'(packet.seq)))
         replays_of[int'(packet.seq)]++;
       else
@@ -337,6 +383,8 @@
       for (int i = 0; i < int'(count); i++)
         retire_oldest();
       acks_accepted++;
+      if (nak)
+        nak_accepted(n);
       update_reached();
       return 1;
     endfunction
@@ -379,6 +427,9 @@
     // Scheduler stopped after the retry limit, seen by the test
     function void retry_limit_passed();
       status[1] = 1;
+      scheduler_stopped = 1;
+      while (nak_waiting.size() > 0)
+        drop_waiting_nak(0);
     endfunction
 
     // Register write performed by the block; returns the expected result
@@ -406,6 +457,10 @@
           timeout = data[19:0];
           return RESULT_OK;
         end
+        ADDR_REPLAYS: begin
+          replays_clear();
+          return RESULT_OK;
+        end
         default: ;
       endcase
 
@@ -483,7 +538,7 @@
 
       case (addr[7:0])
         ADDR_ID: begin
-          value = {16'h4C52, 8'h01, 8'(n_regions)};
+          value = {16'h4C52, ID_VERSION, 8'(n_regions)};
           return RESULT_OK;
         end
         ADDR_CTRL: begin
@@ -502,6 +557,10 @@
           value = {11'd0, 5'(commits.size()), 7'd0, 9'(lines.size())};
           return RESULT_OK;
         end
+        ADDR_REPLAYS: begin
+          value = replays_value(replays_low);
+          return RESULT_OK;
+        end
         default: ;
       endcase
 
@@ -524,6 +583,195 @@
       return RESULT_OK;
     endfunction
 
+    // ----------------------------------------------------------------
+    // Replay counts
+
+    function logic [31:0] replays_value(int counts [2]);
+      logic [15:0] field [2];
+      for (int k = 0; k < 2; k++)
+        field[k] = counts[k] > 32'hFFFF ? 16'hFFFF : 16'(counts[k]);
+      return {field[REPLAY_TIMEOUT], field[REPLAY_NAK]};
+    endfunction
+
+    // Whether a read of REPLAYS has one allowed value now
+    function bit replays_fixed();
+      settle_waiting_naks();
+      return replays_low[REPLAY_NAK] == replays_high[REPLAY_NAK]
+             && replays_low[REPLAY_TIMEOUT] == replays_high[REPLAY_TIMEOUT];
+    endfunction
+
+    // "" if the ports allow a value read from REPLAYS, else what is wrong
+    function string replays_check(logic [31:0] value);
+      logic [31:0] low;
+      logic [31:0] high;
+      settle_waiting_naks();
+      low = replays_value(replays_low);
+      high = replays_value(replays_high);
+      if (value[15:0] >= low[15:0] && value[15:0] <= high[15:0]
+          && value[31:16] >= low[31:16] && value[31:16] <= high[31:16])
+        return "";
+      if (low == high)
+        return $sformatf("REPLAYS reads 0x%h, expected 0x%h", value, low);
+      return $sformatf("REPLAYS reads 0x%h, expected NAK count %0d to %0d and timeout count %0d to %0d",
+                       value, low[15:0], high[15:0], low[31:16], high[31:16]);
+    endfunction
+
+    // NAKs still waiting may be counted after the clear
+    function void replays_clear();
+      replays_low[REPLAY_NAK] = 0;
+      replays_low[REPLAY_TIMEOUT] = 0;
+      replays_high[REPLAY_NAK] = nak_waiting.size();
+      replays_high[REPLAY_TIMEOUT] = 0;
+    endfunction
+
+    // Value that a test read after a race whose order the ports do not show
+    function void replays_assume(logic [31:0] value);
+      replays_low[REPLAY_NAK] = int'(value[15:0]);
+      replays_low[REPLAY_TIMEOUT] = int'(value[31:16]);
+      replays_high[REPLAY_NAK] = int'(value[15:0]) + nak_waiting.size();
+      replays_high[REPLAY_TIMEOUT] = int'(value[31:16]);
+    endfunction
+
+    // Whether a packet may have timed out by now, if it is the oldest. The
+    // port sees a packet after the block wrote it, so one unit is given away.
+    function bit timeout_due(logic [15:0] seq);
+      if (!last_sent.exists(int'(seq)))
+        return 0;
+      return $realtime - last_sent[int'(seq)] > (real'(timeout[15:0]) - 2.0) * 64.0 * core_period;
+    endfunction
+
+    function void drop_waiting_nak(int index);
+      nak_waiting.delete(index);
+      nak_waiting_at.delete(index);
+      nak_waiting_doubtful.delete(index);
+      replays_high[REPLAY_NAK]--;
+    endfunction
+
+    // A NAK whose packets were all acknowledged long ago and that never
+    // resent anything was not counted
+    function void settle_waiting_naks();
+      for (int i = nak_waiting.size() - 1; i >= 0; i--)
+        if (16'(nak_waiting[i] - base_packet) >= 16'(next_packet - base_packet)
+            && $realtime - nak_waiting_at[i] > 1000.0)
+          drop_waiting_nak(i);
+    endfunction
+
+    function void nak_accepted(logic [15:0] n);
+      bit doubtful;
+      if (scheduler_stopped)
+        return;
+      doubtful = 0;
+      if (nak_started_valid && nak_started_n == n) begin
+        if (!nak_started_doubtful && !timeout_due(base_packet))
+          return;
+        doubtful = 1;
+      end
+      nak_waiting.push_back(n);
+      nak_waiting_at.push_back($realtime);
+      nak_waiting_doubtful.push_back(doubtful);
+      replays_high[REPLAY_NAK]++;
+    endfunction
+
+    // Replayed packet at the MAC. A NAK that waits for this packet started
+    // the replay, even where the packet also continues an earlier replay,
+    // since the NAK is counted once either way. A replay goes on past
+    // packets acknowledged meanwhile, so a step forward to the oldest
+    // unacknowledged packet continues it, unless that packet may have timed
+    // out. Any other break in the run of replayed packets is a timeout,
+    // except the first replay after a net reset.
+    function void replay_seen(logic [15:0] seq);
+      int match;
+      bit continues;
+      bit skipped;
+      bit doubtful;
+      logic [15:0] ahead;
+      logic [15:0] acked_span;
+
+      continues = replay_run_next == int'(seq);
+      skipped = 0;
+      if (replay_run_next >= 0 && !continues) begin
+        ahead = 16'(seq - 16'(replay_run_next));
+        acked_span = 16'(base_packet - 16'(replay_run_next));
+        skipped = acked_span < 16'h8000 && ahead <= acked_span;
+      end
+      replay_run_next = int'(16'(seq + 1));
+
+      match = -1;
+      foreach (nak_waiting[i])
+        if (match < 0 && nak_waiting[i] == seq)
+          match = i;
+      if (match >= 0) begin
+        doubtful = nak_waiting_doubtful[match];
+        for (int i = nak_waiting.size() - 1; i > match; i--)
+          if (nak_waiting[i] == seq)
+            drop_waiting_nak(i);
+        drop_waiting_nak(match);
+        for (int i = match - 1; i >= 0; i--)
+          drop_waiting_nak(i);
+        replays_high[REPLAY_NAK]++;
+        if (doubtful)
+          replays_high[REPLAY_TIMEOUT]++;
+        else
+          replays_low[REPLAY_NAK]++;
+        nak_started_valid = 1;
+        nak_started_doubtful = 0;
+        nak_started_n = seq;
+        nak_restart_seq = continues || skipped ? int'(seq) : -1;
+        net_replay_pending = 0;
+        return;
+      end
+
+      if (continues)
+        return;
+      if (skipped) begin
+        if (timeout_due(seq))
+          replays_high[REPLAY_TIMEOUT]++;
+        return;
+      end
+      if (net_replay_pending) begin
+        net_replay_pending = 0;
+        nak_restart_seq = -1;
+        return;
+      end
+
+      // The NAK that a continuing packet matched may restart here, which a
+      // timeout can be told from only if the packet was sent long enough ago
+      if (nak_restart_seq == int'(seq)) begin
+        if (timeout_due(seq))
+          replays_high[REPLAY_TIMEOUT]++;
+        nak_restart_seq = -1;
+        return;
+      end
+      replays_low[REPLAY_TIMEOUT]++;
+      replays_high[REPLAY_TIMEOUT]++;
+      nak_restart_seq = -1;
+      if (nak_started_valid && nak_started_n == seq)
+        nak_started_valid = 0;
+      else if (nak_started_valid)
+        nak_started_doubtful = 1;
+    endfunction
+
+    function void new_packet_seen();
+      replay_run_next = -1;
+      net_replay_pending = 0;
+    endfunction
+
+    // A NAK still waiting may have been counted with its first packet lost
+    // in the crossing, or replaced by the replay after the reset, so it
+    // stays in the high count. So does a timeout that may have been due.
+    function void net_reset();
+      nak_waiting.delete();
+      nak_waiting_at.delete();
+      nak_waiting_doubtful.delete();
+      if (base_packet != next_packet && timeout_due(base_packet))
+        replays_high[REPLAY_TIMEOUT]++;
+      replay_run_next = -1;
+      nak_restart_seq = -1;
+      if (nak_started_valid)
+        nak_started_doubtful = 1;
+      net_replay_pending = 1;
+    endfunction
+
   endclass
 
 endpackage
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 05:06:20.590764372 +0000
+++ b/tb/README.rst	2026-12-23 05:06:20.595640890 +0000
@@ -47,6 +47,18 @@
 compared with the model wherever their value is fixed, which is everywhere
 except LEVEL and RSTAT during traffic.
 
+The model counts ``REPLAYS`` from what the MAC port shows. A counted replay
+always resends its first packet, so a replayed packet that does not continue
+the run of replayed packets before it starts a new replay. It is counted as
+a NAK replay when an accepted NAK of that packet waits, and as a timeout
+replay otherwise, except the first replay after a net reset. A step forward
+to the oldest unacknowledged packet continues the run, since a replay skips
+packets acknowledged meanwhile. Where the port cannot tell two cases apart
+(a NAK that has not resent anything yet, a timeout that may have been due at
+a net reset), the model keeps a low and a high count, and a read must lie
+between them. In quiet periods they are equal, and every run reads
+``REPLAYS`` there.
+
 Runs
 ----
 
@@ -124,6 +136,19 @@
      - Everything at once from the seed: burst lengths, withdrawn offers,
        lost packets, bad ACKs, and backpressure on both west and east.
      -
+   * - replays
+     - ``REPLAYS`` counts after NAK(7) with packets 5 to 9 outstanding, a
+       repeated NAK(7) and a timeout, clears by writes of any value, NAKs
+       overtaken by an ACK or a second NAK, and NAK(n + 3) swept over the
+       replay of NAK(n). Clears and reads swept across NAK and timeout
+       counts, with the other count above zero. Timeouts and a NAK past the
+       retry limit and a NAK to the stopped scheduler, none counted, each
+       followed by a core reset and a ``REPLAYS`` access in its first cfg
+       cycles. Then in traffic: nine net resets released at points of a
+       ``REPLAYS`` read, a cfg reset with a read in its first cycle after it
+       and one that cuts a clear, and four core resets with a count ahead
+       and an access at cfg edges 2 to 6 after the release.
+     -
 
 Figures
 -------
@@ -303,6 +328,11 @@
      - 4
      - 66
      - 1
+   * - replays
+     - 4,658
+     - 4
+     - 94
+     - 1
 
 The sign-off command builds the bench in Verilator, which leaves the probes
 out. Its bench rules bar references into the design, and the same bench
@@ -310,6 +340,41 @@
 print ``capture and commit latency not measured`` instead of the two
 figures, so mutants are never caught by these checks.
 
+Replay count meets
+------------------
+
+The replays run sweeps a clear or a read of ``REPLAYS`` across a count, and
+at the ports either order is allowed: a clear leaves 1 in the counted field
+and 0 in the other, or 0 in both, and a read returns the value before or
+after the count. A NAK goes in a swept time after the access's first ring
+word. A packet replayed only by timeouts times out again every TIMEOUT + 1
+units, so each access goes in a swept time ahead of the next timeout, with
+the last replay's header as the mark. The run fails if a sweep never puts
+the count on both sides of the access.
+
+In the four-state runs we also sort each meet by the register file's edges,
+from the ports of ``region_table``. These probes only time the access
+against the count:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Signal
+     - Use
+   * - ``dut.u_regions.clk``
+     - counts core edges
+   * - ``dut.u_regions.reg_req``, ``reg_addr``
+     - an access to 0x05, decoded in the cycle after the request, so its
+       clear or read takes effect at the next edge
+   * - ``dut.u_regions.replay_counted``
+     - the count, taken at the edge where it is seen high
+
+A count taken at the decode edge or later must come after the clear (1 in
+its field) and must not be seen by the read. A count taken earlier must be
+cleared and must be seen. With seed 1, 40 NAK meets and 36 timeout meets are
+timed, and 13 of them put the count in the decode edge or the edge after.
+
 Choices where the specification leaves room
 -------------------------------------------
 
@@ -336,6 +401,9 @@
   500 ns with the scheduler stopped.
 * A forwarded frame leaves exactly 2 cycles after it arrives when the node is
   idle, and at most 10 cycles after when it follows a response.
+* A ``REPLAYS`` access in the first cfg cycles after a core reset may get
+  BUSY, and reads 0 if it gets OK. The next access must get OK.
+* A clear of ``REPLAYS`` cut by a cfg reset may or may not be performed.
 * In capture mode the selected domain moves only on its two pulses, so the
   port clock no longer marks transfers. The bench holds ``tx_tready`` low
   while the mode changes and counts a TX beat as taken when the outputs move.
diff -ruN a/tb/lre_tb.sv b/tb/lre_tb.sv
--- a/tb/lre_tb.sv	2026-12-23 05:06:20.591425262 +0000
+++ b/tb/lre_tb.sv	2026-12-23 05:06:20.596486426 +0000
@@ -1062,6 +1062,7 @@
     @(posedge clk_net);
     #(NET_PERIOD * 0.42);
     rst_net_n = 0;
+    model.net_reset();
     #0.01;
     if (tx_tvalid !== 1'b0 || rx_tready !== 1'b0)
       error("tx_tvalid or rx_tready did not fall with rst_net_n");
@@ -1117,6 +1118,7 @@
     logic [1:0] expected_result;
     logic [31:0] value;
     logic [31:0] expected;
+    string       message;
     forever begin
       @(posedge clk_cfg);
       while (access_mode.size() > 0) begin
@@ -1132,9 +1134,14 @@
         end
         if (result != 2'd3 && mode == ACCESS_READ) begin
           expected_result = model.reg_read(addr, expected);
-          if (result !== expected_result || value !== expected)
+          if (addr == {8'd0, ADDR_REPLAYS} && result === RESULT_OK && expected_result == RESULT_OK) begin
+            message = model.replays_check(value);
+            if (message != "")
+              error(message);
+          end else if (result !== expected_result || value !== expected) begin
             error($sformatf("read of register 0x%h: 0x%h result %0d, expected 0x%h result %0d",
                             addr, value, result, expected, expected_result));
+          end
         end
         access_result = result;
         access_value = value;
@@ -1334,6 +1341,7 @@
     reg_check({8'd0, ADDR_LEVEL});
     reg_check({8'd0, ADDR_STATUS});
     reg_check({8'd0, ADDR_CTRL});
+    reg_check({8'd0, ADDR_REPLAYS});
     for (int r = 0; r < model.n_regions; r++)
       if (model.region_on[r] || model.next_seq[r] != 0)
         reg_check(region_addr(r, FIELD_RSTAT));
@@ -1429,6 +1437,7 @@
   task automatic start_bench();
     logic [31:0] id;
     self_test();
+    model.core_period = core_period;
     rst_core_n = 0;
     rst_net_n = 0;
     rst_cfg_n = 0;
@@ -1445,7 +1454,7 @@
     wait_cfg(2);
 
     reg_read({8'd0, ADDR_ID}, id);
-    if (id[31:8] !== 24'h4C52_01 || id[7:0] < 4 || id[7:0] > 16)
+    if (id[31:8] !== {16'h4C52, ID_VERSION} || id[7:0] < 4 || id[7:0] > 16)
       error($sformatf("ID reads 0x%h", id));
     else
       model.n_regions = int'(id[7:0]);
@@ -1779,6 +1788,9 @@
     reg_write_expect({8'd0, ADDR_ID}, 32'h0000_0000, RESULT_ERROR);
     reg_write_expect({8'd0, ADDR_LEVEL}, 32'h0000_0001, RESULT_ERROR);
     reg_check({8'd0, ADDR_ID});
+    reg_check({8'd0, ADDR_REPLAYS});
+    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'hFFFF_FFFF, RESULT_OK);
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // every register of every present region
     for (int r = 0; r < model.n_regions; r++) begin
@@ -1800,11 +1812,11 @@
       reg_check(region_addr(r, FIELD_RSTAT));
       reg_write_expect(region_addr(r, FIELD_LIMIT_LO), 32'h0000_1000, RESULT_ERROR);
     end
-    reg_check(16'h0005);
+    reg_check(16'h0006);
     reg_check(16'h000F);
     reg_check(16'h0090);
     reg_check(16'h00FF);
-    reg_write_expect(16'h0005, 32'h1, RESULT_ERROR);
+    reg_write_expect(16'h0006, 32'h1, RESULT_ERROR);
     reg_write_expect(16'h00FF, 32'h1, RESULT_ERROR);
     reg_check(16'h0101);
     reg_check(16'hFF00);
@@ -1865,7 +1877,7 @@
         if (words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h3} || words[31:0] !== 32'h0004_0020)
           error($sformatf("response to the first of two requests is 0x%h", words));
       end else if (words[51:48] == 4'h4) begin
-        if (words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h4} || words[31:0] !== {16'h4C52, 8'h01, 8'(model.n_regions)})
+        if (words[63:48] !== {4'h1, ring_node_id, 2'd2, 2'd0, 4'h4} || words[31:0] !== {16'h4C52, ID_VERSION, 8'(model.n_regions)})
           error($sformatf("response to the second of two requests is 0x%h", words));
       end else begin
         error($sformatf("two requests in a row: unexpected frame 0x%h", words));
@@ -2124,6 +2136,7 @@
     drain(10_000);
     if (replica_drop_armed || model.replays(lost) != 1)
       error($sformatf("lost packet %0d replayed %0d times", lost, model.replays(lost)));
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // frames that must be dropped, each followed by a timeout replay
     replica_deaf = 1;
@@ -2140,6 +2153,7 @@
     timeout_check_on = 0;
     info($sformatf("timeout replays followed their packet by %0d to %0d core cycles at TIMEOUT %0d",
                    replay_gap_min, replay_gap_max, timeout_units));
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // NAK in the middle of the window
     target = model.packets_new + 3;
@@ -2154,6 +2168,7 @@
                       model.replays(lost), model.replays(16'(lost + 1)), lost - 1, lost + 1));
     inject(0, model.session(), 16'(lost + 1), FORM_GOOD);
     drain(2000);
+    reg_check({8'd0, ADDR_REPLAYS});
     reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
     timeout_units = 32;
 
@@ -2174,6 +2189,7 @@
                       lost, lost + 5, lost, model.replays(lost)));
     inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
     drain(2000);
+    reg_check({8'd0, ADDR_REPLAYS});
     replica_deaf = 0;
 
     // NAK(n) from every packet after a lost one; the replay runs once
@@ -2194,6 +2210,7 @@
     if (replica_naks < 30)
       error($sformatf("only %0d NAKs drawn by one lost packet, the case needs about 54", replica_naks));
     reg_check({8'd0, ADDR_STATUS});
+    reg_check({8'd0, ADDR_REPLAYS});
     replica_nak = 0;
 
     // ACK frames back to back, faster than the core may take them
@@ -2253,6 +2270,7 @@
     inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
     replica_deaf = 0;
     drain(5000);
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // retry limit 1: after one timeout replay, the replay after a net reset
     // must not count, or the scheduler would stop instead
@@ -2279,6 +2297,7 @@
     inject(0, model.session(), lost, FORM_GOOD);
     drain(2000);
     reg_check({8'd0, ADDR_STATUS});
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // retry limit 2: one send and two replays, then the scheduler stops
     replica_latency_min = 100;
@@ -2300,6 +2319,7 @@
     scheduler_stopped = 1;
     model.retry_limit_passed();
     reg_check({8'd0, ADDR_STATUS});
+    reg_check({8'd0, ADDR_REPLAYS});
     push_lines(1, 8, bursts_issued);
     bursts_issued++;
     wait_ns(1500);
@@ -2310,6 +2330,7 @@
     wait_ns(500);
     if (model.replays(lost) != 2)
       error($sformatf("NAK(%0d) to a stopped scheduler started a replay", lost));
+    reg_check({8'd0, ADDR_REPLAYS});
 
     // a stopped engine still takes ACKs
     released_before = cm_released;
@@ -2946,6 +2967,563 @@
     read_back_regions();
   endtask
 
+  // ------------------------------------------------------------------
+  // replays: the REPLAYS register
+
+  // Packets of one line each, so that packet numbers follow the calls
+  task automatic single_line_packets(input int count);
+    int target;
+    for (int i = 0; i < count; i++) begin
+      target = model.packets_new + 1;
+      push_lines(0, 1, bursts_issued);
+      bursts_issued++;
+      wait_packets(target, 1000, "packet of one line");
+    end
+  endtask
+
+  task automatic wait_replay(input logic [15:0] seq, input int earlier, input real limit_ns, input string what);
+    realtime give_up;
+    give_up = $realtime + limit_ns;
+    while (model.replays(seq) <= earlier) begin
+      @(posedge clk_net);
+      if ($realtime > give_up) begin
+        error($sformatf("%s: packet %0d not replayed within %0.0f ns", what, seq, limit_ns));
+        return;
+      end
+    end
+  endtask
+
+  task automatic nak_replay(input logic [15:0] n, input string what);
+    int earlier;
+    earlier = model.replays(n);
+    inject(1, model.session(), n, FORM_GOOD);
+    wait_replay(n, earlier, 600, what);
+  endtask
+
+  // A read of REPLAYS whose value the test states, as a check of the test itself
+  task automatic expect_replays(input logic [31:0] value, input string what);
+    logic [31:0] expected;
+    void'(model.reg_read({8'd0, ADDR_REPLAYS}, expected));
+    if (!model.replays_fixed() || expected !== value)
+      error($sformatf("%s: test expects REPLAYS 0x%h, the model disagrees", what, value));
+    reg_check({8'd0, ADDR_REPLAYS});
+  endtask
+
+  task automatic acknowledge_all();
+    if (model.base_packet != model.next_packet)
+      inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
+    drain(3000);
+  endtask
+
+  task automatic wait_ring_word0();
+    do
+      @(posedge clk_cfg);
+    while (ring_in_valid !== 1'b1);
+  endtask
+
+  // Meets of an access to REPLAYS with a count, sorted by the edge of the
+  // register file at which each takes effect
+  int meets_early = 0;
+  int meets_late = 0;
+  int meets_timed = 0;
+  int meets_close = 0;
+
+`ifndef VERILATOR
+  int replays_edge = 0;
+  int replays_decode_edge [$];
+  int replays_count_edge [$];
+`endif
+
+  // Edges from the access being decoded to the count arriving, where the
+  // build can see them
+  function automatic bit meet_offset(output int offset);
+`ifdef VERILATOR
+    offset = 0;
+    return 0;
+`else
+    if (replays_decode_edge.size() != 1 || replays_count_edge.size() != 1) begin
+      offset = 0;
+      return 0;
+    end
+    offset = replays_count_edge[0] - replays_decode_edge[0];
+    return 1;
+`endif
+  endfunction
+
+  function automatic void meet_start();
+`ifndef VERILATOR
+    replays_decode_edge.delete();
+    replays_count_edge.delete();
+`endif
+  endfunction
+
+  // A write clears in the edge that ends its decode cycle, and a count that
+  // the register file takes at that edge or later is added after the clear.
+  // A read takes the value before a count taken at its own edge. Where the
+  // build cannot see the edges, either order is allowed.
+  function automatic void meet_check(input bit write, input int kind, input logic [31:0] prior,
+                                     input logic [31:0] value, input bit timed, input int offset,
+                                     input string what);
+    logic [31:0] one;
+    logic [31:0] counted;
+    bit early;
+
+    one = kind == REPLAY_NAK ? 32'h0000_0001 : 32'h0001_0000;
+    counted = prior + one;
+    if (write && value !== one && value !== 32'd0) begin
+      error($sformatf("%s: clear of REPLAYS 0x%h meeting a count leaves 0x%h, expected 0x%h or 0",
+                      what, prior, value, one));
+      return;
+    end
+    if (!write && value !== prior && value !== counted) begin
+      error($sformatf("%s: read of REPLAYS 0x%h meeting a count returns 0x%h, expected 0x%h or 0x%h",
+                      what, prior, value, prior, counted));
+      return;
+    end
+    early = write ? value === 32'd0 : value === counted;
+    if (early)
+      meets_early++;
+    else
+      meets_late++;
+
+    if (timed) begin
+      meets_timed++;
+      if (offset == 0 || offset == 1)
+        meets_close++;
+      if (early != (offset < 0))
+        error($sformatf("%s: count taken %0d edges after the access is decoded, REPLAYS 0x%h -> 0x%h",
+                        what, offset, prior, value));
+    end
+  endfunction
+
+  // A clear or a read whose first ring word leads a NAK by a swept time. The
+  // NAK's replay is counted when packet first + 1 is set up again, so the
+  // count moves across the access as the time grows.
+  task automatic meet_nak(input bit write, input real lead_ns);
+    logic [15:0] first;
+    logic [31:0] prior;
+    logic [31:0] value;
+    bit          timed;
+    int          offset;
+
+    single_line_packets(2);
+    first = 16'(model.next_packet - 2);
+    nak_replay(first, "NAK ahead of a meeting access");
+    if (!model.replays_fixed())
+      error("REPLAYS not settled before a meeting access");
+    void'(model.reg_read({8'd0, ADDR_REPLAYS}, prior));
+
+    meet_start();
+    fork
+      post_access(write ? ACCESS_RAW_WRITE : ACCESS_PEEK, {8'd0, ADDR_REPLAYS}, 32'($urandom));
+      begin
+        wait_ring_word0();
+        wait_ns(lead_ns);
+        inject(1, model.session(), 16'(first + 1), FORM_GOOD);
+      end
+    join
+    if (access_result !== RESULT_OK)
+      error($sformatf("access to REPLAYS meeting a NAK: result %0d", access_result));
+    value = access_value;
+    wait_replay(16'(first + 1), 1, 600, "NAK meeting an access");
+    timed = meet_offset(offset);
+    if (write)
+      reg_read({8'd0, ADDR_REPLAYS}, value);
+    meet_check(write, REPLAY_NAK, prior, value, timed, offset,
+               $sformatf("NAK %0.1f ns after the first ring word", lead_ns));
+    model.replays_assume(write ? value : prior + 32'h0000_0001);
+    acknowledge_all();
+  endtask
+
+  // The same with timeouts. A packet that is only replayed by timeouts
+  // times out again every TIMEOUT + 1 units of 64 core cycles, so the next
+  // count lies one such period after the previous one, and each access goes
+  // in a swept time ahead of that point, with the last replay's header as
+  // the mark. A NAK one period ahead of each clear keeps the other count
+  // above zero.
+  task automatic meet_timeouts(input int pairs, input real lead_min_ns, input real lead_step_ns);
+    logic [15:0] first;
+    logic [31:0] prior;
+    logic [31:0] value;
+    realtime     mark;
+    real         period_ns;
+    real         lead_ns;
+    int          replays;
+    bit          write;
+    bit          timed;
+    int          offset;
+
+    period_ns = real'((timeout_units + 1) * 64) * core_period;
+    single_line_packets(1);
+    first = 16'(model.next_packet - 1);
+    for (int k = 0; k < 2 * pairs; k++) begin
+      write = k % 2 == 0;
+      lead_ns = lead_min_ns + lead_step_ns * k;
+      if (write) begin
+        nak_replay(first, "NAK ahead of a clear meeting a timeout");
+        replays = model.replays(first);
+        wait_replay(first, replays, 2.0 * period_ns, "timeout ahead of a clear");
+        replays = model.replays(first);
+      end
+      mark = packet_time[packet_time.size() - 1];
+      if (!model.replays_fixed())
+        error("REPLAYS not settled before a meeting access");
+      void'(model.reg_read({8'd0, ADDR_REPLAYS}, prior));
+      if (mark + period_ns - lead_ns - 15.0 < $realtime) begin
+        error($sformatf("bench: access to meet a timeout %0.1f ns late",
+                        $realtime - (mark + period_ns - lead_ns - 15.0)));
+        break;
+      end
+      wait_ns(mark + period_ns - lead_ns - 15.0 - $realtime);
+      meet_start();
+      post_access(write ? ACCESS_RAW_WRITE : ACCESS_PEEK, {8'd0, ADDR_REPLAYS}, 32'($urandom));
+      if (access_result !== RESULT_OK)
+        error($sformatf("access to REPLAYS meeting a timeout: result %0d", access_result));
+      value = access_value;
+      wait_replay(first, replays, period_ns, "timeout meeting an access");
+      replays = model.replays(first);
+      timed = meet_offset(offset);
+      if (write)
+        reg_read({8'd0, ADDR_REPLAYS}, value);
+      meet_check(write, REPLAY_TIMEOUT, prior, value, timed, offset,
+                 $sformatf("timeout %0.1f ns after the access", lead_ns));
+      model.replays_assume(write ? value : prior + 32'h0001_0000);
+    end
+    acknowledge_all();
+  endtask
+
+  // A read or a write of REPLAYS as the first request after a core reset.
+  // Requests may still get BUSY for a few cfg cycles after the reset ends.
+  task automatic replays_access_after_core_reset(input int edge_after, input bit write);
+    int released;
+    string kind;
+    kind = "read";
+    if (write)
+      kind = "write";
+    released = cfg_cycle;
+    while (rst_core_n !== 1'b1) begin
+      @(posedge clk_cfg);
+      released = cfg_cycle;
+    end
+    while (cfg_cycle < released + edge_after - 1)
+      @(posedge clk_cfg);
+    post_access(write ? ACCESS_RAW_WRITE : ACCESS_RAW_READ, {8'd0, ADDR_REPLAYS}, 32'hFFFF_FFFF);
+    info($sformatf("%s of REPLAYS at cfg edge %0d after the core reset: result %0d, 0x%h",
+                   kind, u_ring.word0_cycle[u_ring.word0_cycle.size() - 1] - released,
+                   access_result, access_value));
+    if (access_result !== RESULT_OK && access_result !== RESULT_BUSY)
+      error($sformatf("first access to REPLAYS after a core reset: result %0d", access_result));
+    if (!write && access_value !== 32'd0)
+      error($sformatf("first read of REPLAYS after a core reset returns 0x%h", access_value));
+    reg_check({8'd0, ADDR_REPLAYS});
+  endtask
+
+  task automatic quiet_core_reset(input int edge_after, input bit write, input logic [15:0] session);
+    assert_core_reset();
+    wait_ns(20);
+    release_core_reset();
+    scheduler_stopped = 0;
+    replays_access_after_core_reset(edge_after, write);
+    reg_check({8'd0, ADDR_STATUS});
+    while (core_since_release < 70)
+      @(posedge clk_core);
+    standard_regions(2);
+    enable_engine(session);
+  endtask
+
+  task automatic test_replays();
+    logic [15:0] first;
+    logic [15:0] seq;
+    logic [31:0] value;
+    logic [31:0] kept;
+    int earlier;
+    int resent;
+    int accepted;
+    int reset_edge;
+    real gap_ns [4] = '{0.0, 5.0, 10.0, 20.0};
+
+    standard_regions(2);
+    enable_engine(16'h5EA1);
+    ready_rule_on = 1;
+    replica_deaf = 1;
+
+    // NAK(7) with packets 5 to 9 outstanding, then a timeout. Packets count
+    // from 0 after the core reset at the start of the run. NAK(7)
+    // acknowledges packets 5 and 6, so the timeout is of packet 7.
+    single_line_packets(10);
+    if (model.next_packet != 16'd10)
+      error($sformatf("example needs packets 0 to 9, %0d packets sent", model.next_packet));
+    inject(0, model.session(), 16'd4, FORM_GOOD);
+    wait_ns(60);
+    nak_replay(16'd7, "NAK(7)");
+    expect_replays(32'h0000_0001, "NAK(7)");
+    inject(1, model.session(), 16'd7, FORM_GOOD);
+    wait_ns(300);
+    if (model.replays(16'd7) != 1)
+      error($sformatf("NAK(7) again while its replay is outstanding: packet 7 replayed %0d times",
+                      model.replays(16'd7)));
+    expect_replays(32'h0000_0001, "NAK(7) again");
+    wait_replay(16'd7, 1, 3000, "timeout of packet 7");
+    expect_replays(32'h0001_0001, "timeout of packet 7");
+    acknowledge_all();
+    expect_replays(32'h0001_0001, "example acknowledged");
+
+    // any value written clears both counts, which then start again
+    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0001_0001, RESULT_OK);
+    expect_replays(32'h0000_0000, "cleared");
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0008);
+    timeout_units = 8;
+    for (int i = 1; i <= 3; i++) begin
+      single_line_packets(2);
+      nak_replay(16'(model.next_packet - 2), "NAK");
+      acknowledge_all();
+      expect_replays({16'd0, 16'(i)}, "NAK replays");
+    end
+    for (int i = 1; i <= 2; i++) begin
+      single_line_packets(1);
+      wait_replay(16'(model.next_packet - 1), 0, 2000, "timeout");
+      acknowledge_all();
+      expect_replays({16'(i), 16'd3}, "timeout replays");
+    end
+    reg_write_expect({8'd0, ADDR_REPLAYS}, 32'h0000_0000, RESULT_OK);
+    expect_replays(32'h0000_0000, "cleared by writing 0");
+
+    // A NAK with an ACK or a second NAK right behind it. Whether the first
+    // replay is set up before the next frame overtakes it depends on timing,
+    // so the model counts it only if its packet is resent.
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
+    timeout_units = 32;
+    resent = 0;
+    for (int i = 0; i < 8; i++) begin
+      single_line_packets(3);
+      first = 16'(model.next_packet - 3);
+      earlier = model.replays(first);
+      inject(1, model.session(), first, FORM_GOOD);
+      wait_ns(gap_ns[i % 4]);
+      if (i < 4)
+        inject(0, model.session(), 16'(first + 2), FORM_GOOD);
+      else
+        inject(1, model.session(), 16'(first + 1), FORM_GOOD);
+      wait_ns(400);
+      if (model.replays(first) > earlier)
+        resent++;
+      acknowledge_all();
+    end
+    wait_ns(1000);
+    info($sformatf("NAK overtaken by an ACK or a NAK: the first replay resent in %0d of 8", resent));
+    reg_check({8'd0, ADDR_REPLAYS});
+
+    // NAK(first + 3) at each point of the replay started by NAK(first). A
+    // packet already resent by that replay must be resent again.
+    for (int i = 0; i < 24; i++) begin
+      single_line_packets(12);
+      first = 16'(model.next_packet - 12);
+      inject(1, model.session(), first, FORM_GOOD);
+      wait_ns(48.0 + 1.0 * i);
+      accepted = rx_frames_accepted;
+      inject(1, model.session(), 16'(first + 3), FORM_GOOD);
+      while (rx_frames_accepted == accepted)
+        @(posedge clk_net);
+      earlier = model.replays(16'(first + 3));
+      wait_ns(400);
+      if (model.replays(16'(first + 3)) <= earlier)
+        error($sformatf("NAK(%0d) %0.1f ns into the replay of NAK(%0d): packet %0d, sent %0d times before it, not sent again",
+                        first + 3, 48.0 + 1.0 * i, first, first + 3, earlier));
+      inject(0, model.session(), 16'(model.next_packet - 1), FORM_GOOD);
+      wait_ns(200);
+    end
+    drain(3000);
+    wait_ns(1000);
+    reg_check({8'd0, ADDR_REPLAYS});
+
+    // a clear or a read meeting a count, NAK and timeout
+    meets_early = 0;
+    meets_late = 0;
+    meets_timed = 0;
+    meets_close = 0;
+    for (int i = 0; i < 40; i++)
+      meet_nak(i % 2 == 0, 28.0 + 0.3 * i);
+    info($sformatf("accesses meeting a NAK count: %0d before the count, %0d after it, %0d timed, %0d within one edge",
+                   meets_early, meets_late, meets_timed, meets_close));
+    if (meets_early == 0 || meets_late == 0)
+      error("the NAK sweep did not move the count across the access");
+    meets_early = 0;
+    meets_late = 0;
+    meets_timed = 0;
+    meets_close = 0;
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h000F_0006);
+    timeout_units = 6;
+    for (int i = 0; i < 6; i++)
+      meet_timeouts(3, 58.0 + 2.4 * i, 0.4);
+    info($sformatf("accesses meeting a timeout count: %0d before the count, %0d after it, %0d timed, %0d within one edge",
+                   meets_early, meets_late, meets_timed, meets_close));
+    if (meets_early == 0 || meets_late == 0)
+      error("the timeout sweep did not move the count across the access");
+    wait_ns(1000);
+    reg_check({8'd0, ADDR_REPLAYS});
+
+    // Retry limit 2: two timeouts are counted and the third stops the
+    // scheduler uncounted, and so is a NAK to the stopped scheduler. Then
+    // retry limit 1, where a NAK after one timeout passes the limit. A core
+    // reset restarts the engine each time, with a REPLAYS access in the first
+    // cycles after it.
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0002_0004);
+    timeout_units = 4;
+    reg_write({8'd0, ADDR_REPLAYS}, 32'd0);
+    single_line_packets(1);
+    seq = 16'(model.next_packet - 1);
+    wait_ns(real'(5 * 6 * 64) * core_period);
+    if (model.replays(seq) != 2)
+      error($sformatf("packet %0d replayed %0d times with retry limit 2", seq, model.replays(seq)));
+    scheduler_stopped = 1;
+    model.retry_limit_passed();
+    reg_check({8'd0, ADDR_STATUS});
+    expect_replays(32'h0002_0000, "third timeout past the retry limit");
+    inject(1, model.session(), seq, FORM_GOOD);
+    wait_ns(500);
+    if (model.replays(seq) != 2)
+      error($sformatf("NAK(%0d) to a stopped scheduler started a replay", seq));
+    expect_replays(32'h0002_0000, "NAK to a stopped scheduler");
+    quiet_core_reset(1, 0, 16'h5EA2);
+
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0001_0008);
+    timeout_units = 8;
+    single_line_packets(1);
+    seq = 16'(model.next_packet - 1);
+    wait_replay(seq, 0, 2000, "timeout with retry limit 1");
+    inject(1, model.session(), seq, FORM_GOOD);
+    wait_ns(600);
+    if (model.replays(seq) != 1)
+      error($sformatf("NAK(%0d) after a timeout at retry limit 1: packet replayed %0d times", seq, model.replays(seq)));
+    scheduler_stopped = 1;
+    model.retry_limit_passed();
+    reg_check({8'd0, ADDR_STATUS});
+    expect_replays(32'h0001_0000, "NAK past the retry limit");
+    quiet_core_reset(2, 1, 16'h5EA3);
+
+    // Counts of both kinds ahead of the resets in traffic
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0008);
+    timeout_units = 8;
+    single_line_packets(1);
+    wait_replay(16'(model.next_packet - 1), 0, 2000, "timeout ahead of the resets");
+    acknowledge_all();
+    single_line_packets(2);
+    nak_replay(16'(model.next_packet - 1), "NAK ahead of the resets");
+    acknowledge_all();
+    expect_replays(32'h0001_0001, "ahead of the resets");
+    void'(model.reg_read({8'd0, ADDR_REPLAYS}, kept));
+    reg_write({8'd0, ADDR_TIMEOUT}, 32'h0004_0020);
+    timeout_units = 32;
+
+    replica_deaf = 0;
+    replica_latency_min = 150;
+    replica_latency_max = 250;
+    producer_regions = '{0, 1};
+    producer_burst_min = 4;
+    producer_burst_max = 16;
+    producer_gap_min = 16;
+    producer_gap_max = 40;
+    producer_lines_left = 1_000_000;
+    producer_on = 1;
+    wait_ns(1000);
+
+    // Net resets in traffic, each released at another point of a REPLAYS
+    // read, so that one read is decoded as the core sees the net side leave
+    // reset and sets up the replay that is not counted
+    for (int i = 0; i < 9; i++) begin
+      wait_tx_inside_packet();
+      fork
+        reg_check({8'd0, ADDR_REPLAYS});
+        begin
+          wait_ring_word0();
+          wait_ns(20.0 + 6.0 * i);
+          assert_net_reset();
+          repeat (3) @(posedge clk_net);
+          release_net_reset();
+        end
+      join
+      wait_ns(700);
+      if (!model.replays_fixed())
+        error("REPLAYS has more than one allowed value after a net reset in traffic");
+      reg_check({8'd0, ADDR_REPLAYS});
+    end
+
+    // cfg reset alone in traffic, and a read of REPLAYS in the first cycle after it
+    wait_tx_inside_packet();
+    assert_cfg_reset();
+    wait_cfg(3);
+    release_cfg_reset();
+    do begin
+      @(posedge clk_cfg);
+      #1;
+    end while (cfg_since_release < 7);
+    u_ring.word0_cycle.delete();
+    post_access(ACCESS_READ, {8'd0, ADDR_REPLAYS}, 32'd0);
+    if (u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release) > 9)
+      error($sformatf("bench: first REPLAYS read after the cfg reset went in at edge %0d",
+                      u_ring.word0_cycle[0] - (cfg_cycle - cfg_since_release)));
+    expect_replays(kept, "after a cfg reset");
+
+    // A clear of REPLAYS cut by a cfg reset may or may not be performed
+    u_ring.send_frame(u_ring.request(1, 4'h2, {8'd0, ADDR_REPLAYS}, 32'h0), 0);
+    u_ring.wait_sent();
+    wait_cfg(1);
+    reset_edge = cfg_cycle;
+    assert_cfg_reset();
+    wait_cfg(4);
+    release_cfg_reset();
+    while (cfg_since_release < 7)
+      @(posedge clk_cfg);
+    while (u_ring.burst_words.size() > 0) begin
+      if (u_ring.burst_start[0] > reset_edge)
+        error($sformatf("frame 0x%h on ring_out after the cfg reset", u_ring.burst_words[0]));
+      void'(u_ring.burst_words.pop_front());
+      void'(u_ring.burst_length.pop_front());
+      void'(u_ring.burst_start.pop_front());
+    end
+    reg_read({8'd0, ADDR_REPLAYS}, value);
+    if (value === 32'd0) begin
+      void'(model.reg_write({8'd0, ADDR_REPLAYS}, 32'd0));
+      info("clear of REPLAYS pending at the cfg reset: performed");
+    end else if (value === kept) begin
+      info("clear of REPLAYS pending at the cfg reset: not performed");
+    end else begin
+      error($sformatf("REPLAYS reads 0x%h after a clear cut by a cfg reset, expected 0x%h or 0", value, kept));
+    end
+
+    // Core resets in traffic, each with a count ahead of it and a REPLAYS
+    // access at another cfg edge after the release
+    for (int i = 0; i < 4; i++) begin
+      if (!producer_on) begin
+        wait_items();
+        standard_regions(2);
+        enable_engine(16'(16'h5EB0 + i));
+        producer_lines_left = 1_000_000;
+        producer_on = 1;
+        wait_ns(800);
+      end
+      wait_tx_inside_packet();
+      nak_replay(16'(model.next_packet - 1), "NAK ahead of a core reset");
+      if (!model.replays_fixed())
+        error("REPLAYS has more than one allowed value ahead of a core reset");
+      reg_check({8'd0, ADDR_REPLAYS});
+      wait_tx_inside_packet();
+      assert_core_reset();
+      wait_ns(15);
+      release_core_reset();
+      replays_access_after_core_reset(1 + i, i % 2 == 1);
+      while (core_since_release < 70)
+        @(posedge clk_core);
+    end
+    wait_items();
+    standard_regions(2);
+    enable_engine(16'h5EA4);
+    producer_regions = '{0, 1};
+    run_traffic(200);
+    drain(10_000);
+    check_quiet_registers();
+  endtask
+
   initial begin : main
     real limit_ns;
     $timeformat(-9, 3, " ns", 0);
@@ -2967,6 +3545,7 @@
     case (test_name)
       "commitwrap": limit_ns = 400_000;
       "resets", "bridge", "ring": limit_ns = 150_000;
+      "replays": limit_ns = 300_000;
       default: limit_ns = 80_000;
     endcase
     fork
@@ -2984,7 +3563,7 @@
     bench_ready = 1;
     case (test_name)
       "workload", "ack1000", "backpressure", "loss", "regions", "ring", "resets", "bridge",
-      "commitwrap", "oneline", "control", "random": ;
+      "commitwrap", "oneline", "control", "random", "replays": ;
       default: begin
         error($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3091,6 +3670,14 @@
     end
   end
 
+  initial begin : replays
+    wait (bench_ready);
+    if (test_name == "replays") begin
+      test_replays();
+      finish_run();
+    end
+  end
+
   // Kept at the end of the module. Static processes draw their random seeds
   // in the order they are declared, and a block placed earlier would change
   // the stimulus of every run.
@@ -3110,4 +3697,17 @@
   end
 `endif
 
+  // The four-state runs also sort each meet of an access to REPLAYS with a
+  // count by the edges at which the register file takes them. These probes
+  // only time the two against each other and drive nothing.
+`ifndef VERILATOR
+  always @(posedge dut.u_regions.clk) begin
+    replays_edge++;
+    if (dut.u_regions.reg_req === 1'b1 && dut.u_regions.reg_addr === ADDR_REPLAYS)
+      replays_decode_edge.push_back(replays_edge + 1);
+    if (dut.u_regions.replay_counted === 1'b1)
+      replays_count_edge.push_back(replays_edge);
+  end
+`endif
+
 endmodule

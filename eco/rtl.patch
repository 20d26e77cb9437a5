diff -ruN a/rtl/lre.sv b/rtl/lre.sv
--- a/rtl/lre.sv	2026-12-23 03:37:13.886929634 +0000
+++ b/rtl/lre.sv	2026-12-23 03:37:56.329217909 +0000
@@ -180,6 +180,8 @@
   logic [POINTER_W-1:0]                  buffer_used;
   logic [4:0]                            commit_used;
   logic                                  retry_failed;
+  logic                                  replay_counted;
+  logic                                  replay_by_nak;
 
   region_table #(
     .N_REGIONS (N_REGIONS)
@@ -208,7 +210,9 @@
     .acked_add     (acked_add),
     .buffer_used   (buffer_used),
     .commit_used   (commit_used),
-    .retry_failed  (retry_failed)
+    .retry_failed  (retry_failed),
+    .replay_counted (replay_counted),
+    .replay_by_nak (replay_by_nak)
   );
 
   // Commit-word address split into its line and word index
@@ -435,6 +439,8 @@
     .replay_valid      (replay_valid),
     .replay_from       (replay_from),
     .timeout_replay    (timeout_replay),
+    .replay_counted    (replay_counted),
+    .replay_by_nak     (replay_by_nak),
     .retire_read_valid (retire_read_valid),
     .retire_read_index (retire_read_index),
     .retire_read_grant (retire_read_grant),
diff -ruN a/rtl/lre_pkg.sv b/rtl/lre_pkg.sv
--- a/rtl/lre_pkg.sv	2026-12-23 03:37:13.886980530 +0000
+++ b/rtl/lre_pkg.sv	2026-12-23 03:37:56.328359138 +0000
@@ -75,6 +75,7 @@
   localparam logic [7:0] REG_STATUS = 8'h02;
   localparam logic [7:0] REG_TIMEOUT = 8'h03;
   localparam logic [7:0] REG_LEVEL = 8'h04;
+  localparam logic [7:0] REG_REPLAYS = 8'h05;
   localparam logic [7:0] REG_REGION_FIRST = 8'h10;
 
   // Offsets inside a region's block of eight
@@ -88,7 +89,7 @@
   localparam logic [2:0] REG_RSTAT = 3'd7;
 
   localparam logic [15:0] ID_CODE = 16'h4C52;
-  localparam logic [7:0] ID_VERSION = 8'h01;
+  localparam logic [7:0] ID_VERSION = 8'h02;
 
   // Access status
   localparam logic [1:0] ACCESS_OK = 2'd0;
@@ -98,4 +99,7 @@
   localparam logic [15:0] TIMEOUT_RESET = 16'd32;
   localparam logic [3:0] RETRY_LIMIT_RESET = 4'd4;
 
+  // Replay counts
+  localparam int REPLAY_COUNT_W = 16;
+
 endpackage
diff -ruN a/rtl/region_table.sv b/rtl/region_table.sv
--- a/rtl/region_table.sv	2026-12-23 03:37:13.887182819 +0000
+++ b/rtl/region_table.sv	2026-12-23 03:37:56.328989610 +0000
@@ -41,7 +41,9 @@
   // status sources
   input  logic [POINTER_W-1:0]                    buffer_used,
   input  logic [4:0]                              commit_used,
-  input  logic                                    retry_failed
+  input  logic                                    retry_failed,
+  input  logic                                    replay_counted,
+  input  logic                                    replay_by_nak
 );
 
   typedef enum logic [2:0] {
@@ -61,6 +63,8 @@
   logic                 refuse_q;
   logic                 refused_q;
   logic                 locked_q;
+  logic [REPLAY_COUNT_W-1:0] nak_replays_q;
+  logic [REPLAY_COUNT_W-1:0] timeout_replays_q;
 
   // Access latch
   always_ff @(posedge clk) begin
@@ -165,6 +169,9 @@
           read_word = {11'd0, commit_used, 7'd0, buffer_used};
           access_status = write_q ? ACCESS_ERROR : ACCESS_OK;
         end
+        REG_REPLAYS[3:0]: begin
+          read_word = {timeout_replays_q, nak_replays_q};
+        end
         default: begin
           access_status = ACCESS_ERROR;
         end
@@ -309,6 +316,7 @@
 
   // Engine settings and status
   logic global_write;
+  logic replays_clear;
 
   assign global_write = state_q == DECODE && write_q && in_globals;
 
@@ -341,6 +349,34 @@
       end
     end
   end
+
+  // Replay counts
+  // A count that arrives with a clearing write is added after the clear.
+  logic nak_counted;
+  logic timeout_counted;
+
+  assign replays_clear = global_write && addr_q[3:0] == REG_REPLAYS[3:0];
+  assign nak_counted = replay_counted & replay_by_nak;
+  assign timeout_counted = replay_counted & ~replay_by_nak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nak_replays_q <= '0;
+      timeout_replays_q <= '0;
+    end else begin
+      if (replays_clear) begin
+        nak_replays_q <= REPLAY_COUNT_W'(nak_counted);
+        timeout_replays_q <= REPLAY_COUNT_W'(timeout_counted);
+      end else begin
+        if (nak_counted && !(&nak_replays_q)) begin
+          nak_replays_q <= nak_replays_q + 1'b1;
+        end
+        if (timeout_counted && !(&timeout_replays_q)) begin
+          timeout_replays_q <= timeout_replays_q + 1'b1;
+        end
+      end
+    end
+  end
 
   // Region registers
   for (genvar r = 0; r < N_REGIONS; r++) begin : g_region
diff -ruN a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv	2026-12-23 03:37:13.887446604 +0000
+++ b/rtl/scheduler.sv	2026-12-23 05:28:41.882976558 +0000
@@ -46,6 +46,8 @@
   input  logic                                  replay_valid,
   input  logic [SEQ_W-1:0]                      replay_from,
   output logic                                  timeout_replay,
+  output logic                                  replay_counted,
+  output logic                                  replay_by_nak,
   input  logic                                  retire_read_valid,
   input  logic [SLOT_W-1:0]                     retire_read_index,
   output logic                                  retire_read_grant,
@@ -289,7 +291,9 @@
     end else begin
       case (state_q)
         IDLE: begin
-          restart_q <= 1'b0;
+          // A replay request in the cycle of an entry step aborts that
+          // step, which would otherwise read the entry at the old cursor
+          restart_q <= request_in;
           if (entry_step) begin
             state_q <= REQUEST;
           end else if (new_step) begin
@@ -367,6 +371,28 @@
   assign net_returned = net_up & net_down_q;
   assign replay_finished = idle && replay_pending_q && replay_done && !tags_busy;
 
+  // Replay count pulse
+  // A replay counts once, when its first packet is set up while the bump
+  // flag still stands. The flag also falls when nothing is left to resend
+  // and when the net side's return takes over, and neither counts.
+  logic nak_request_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nak_request_q <= 1'b0;
+      replay_counted <= 1'b0;
+      replay_by_nak <= 1'b0;
+    end else begin
+      if (replay_valid) begin
+        nak_request_q <= 1'b1;
+      end else if (timeout_step) begin
+        nak_request_q <= 1'b0;
+      end
+      replay_counted <= replay_setup && bump_q && !retry_over;
+      replay_by_nak <= nak_request_q;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       replay_pending_q <= 1'b0;

diff -ruN a/rtl/lre_pkg.sv b/rtl/lre_pkg.sv
--- a/rtl/lre_pkg.sv
+++ b/rtl/lre_pkg.sv
@@ -89,7 +89,7 @@
   localparam logic [2:0] REG_RSTAT = 3'd7;
 
   localparam logic [15:0] ID_CODE = 16'h4C52;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
   // Access status
   localparam logic [1:0] ACCESS_OK = 2'd0;
diff -ruN a/rtl/region_table.sv b/rtl/region_table.sv
--- a/rtl/region_table.sv
+++ b/rtl/region_table.sv
@@ -63,6 +63,7 @@
   logic                 refuse_q;
   logic                 refused_q;
   logic                 locked_q;
+  logic                 timeout_refused_q;
   logic [REPLAY_COUNT_W-1:0] nak_replays_q;
   logic [REPLAY_COUNT_W-1:0] timeout_replays_q;
 
@@ -130,6 +131,7 @@
   logic [1:0]  access_status;
   logic        field_write;
   logic        field_refused;
+  logic        timeout_refused;
   logic        enable_request;
   logic        disable_request;
 
@@ -138,6 +140,7 @@
     access_status = ACCESS_OK;
     field_write = 1'b0;
     field_refused = 1'b0;
+    timeout_refused = 1'b0;
     enable_request = 1'b0;
     disable_request = 1'b0;
 
@@ -167,10 +170,16 @@
           read_word = {session, 15'd0, engine_enable};
         end
         REG_STATUS[3:0]: begin
-          read_word = {29'd0, locked_q, retry_failed, refused_q};
+          read_word = {28'd0, timeout_refused_q, locked_q, retry_failed, refused_q};
         end
         REG_TIMEOUT[3:0]: begin
           read_word = {12'd0, retry_limit, timeout};
+          // A timeout of 0 would time every packet out as it is sent: the
+          // write is refused and sets STATUS[3]
+          if (write_q && wdata_q[15:0] == '0) begin
+            access_status = ACCESS_ERROR;
+            timeout_refused = 1'b1;
+          end
         end
         REG_LEVEL[3:0]: begin
           read_word = {11'd0, commit_used, 7'd0, buffer_used};
@@ -385,12 +394,13 @@
       retry_limit <= RETRY_LIMIT_RESET;
       refused_q <= 1'b0;
       locked_q <= 1'b0;
+      timeout_refused_q <= 1'b0;
     end else begin
       if (global_write && addr_q[3:0] == REG_CTRL[3:0]) begin
         engine_enable <= wdata_q[0];
         session <= wdata_q[31:16];
       end
-      if (global_write && addr_q[3:0] == REG_TIMEOUT[3:0]) begin
+      if (global_write && addr_q[3:0] == REG_TIMEOUT[3:0] && !timeout_refused) begin
         timeout <= wdata_q[15:0];
         retry_limit <= wdata_q[19:16];
       end
@@ -404,6 +414,11 @@
       end else if (global_write && addr_q[3:0] == REG_STATUS[3:0] && wdata_q[2]) begin
         locked_q <= 1'b0;
       end
+      if (global_write && timeout_refused) begin
+        timeout_refused_q <= 1'b1;
+      end else if (global_write && addr_q[3:0] == REG_STATUS[3:0] && wdata_q[3]) begin
+        timeout_refused_q <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/version_ties.sv b/rtl/version_ties.sv
--- a/rtl/version_ties.sv
+++ b/rtl/version_ties.sv
@@ -3,13 +3,17 @@
 // The field is drawn in cells rather than left to synthesis, so that a
 // metal-only change can set a new version: a bit is moved to a tie cell of
 // the other polarity, and the wrapper holds both kinds. Release 1.4 reads
-// 0x02.
+// 0x02. Release 1.4.1 reads 0x03: bit 0 is taken from u_tie_1's tie-high
+// output, and u_tie_0 stays in place with its output unloaded.
 module version_ties (
   output logic [7:0] version
 );
 
-  TIELOx1_ASAP7_75t_L u_tie_0 (.L (version[0]));
+  logic unloaded_0;
+
+  TIELOx1_ASAP7_75t_L u_tie_0 (.L (unloaded_0));
   TIEHIx1_ASAP7_75t_L u_tie_1 (.H (version[1]));
+  assign version[0] = version[1];
   TIELOx1_ASAP7_75t_L u_tie_2 (.L (version[2]));
   TIELOx1_ASAP7_75t_L u_tie_3 (.L (version[3]));
   TIELOx1_ASAP7_75t_L u_tie_4 (.L (version[4]));

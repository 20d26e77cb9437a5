--- a/model/lre_model.sv
+++ b/model/lre_model.sv
@@ -28,7 +28,7 @@
   localparam int FIELD_RSTAT     = 7;
 
   localparam logic [19:0] TIMEOUT_RESET = 20'h4_0020;
-  localparam logic [7:0]  ID_VERSION    = 8'h02;
+  localparam logic [7:0]  ID_VERSION    = 8'h03;
 
   localparam int REPLAY_NAK     = 0;
   localparam int REPLAY_TIMEOUT = 1;
@@ -90,7 +90,7 @@
 
     // registers
     logic [31:0] ctrl;
-    logic [2:0]  status;
+    logic [3:0]  status;
     logic [19:0] timeout;
     logic [41:0] base [16];
     logic [41:0] limit [16];
@@ -450,10 +450,14 @@
           return RESULT_OK;
         end
         ADDR_STATUS: begin
-          status = status & ~(data[2:0] & 3'b101);
+          status = status & ~(data[3:0] & 4'b1101);
           return RESULT_OK;
         end
         ADDR_TIMEOUT: begin
+          if (data[15:0] == 0) begin
+            status[3] = 1;
+            return RESULT_ERROR;
+          end
           timeout = data[19:0];
           return RESULT_OK;
         end
@@ -546,7 +550,7 @@
           return RESULT_OK;
         end
         ADDR_STATUS: begin
-          value = {29'd0, status};
+          value = {28'd0, status};
           return RESULT_OK;
         end
         ADDR_TIMEOUT: begin

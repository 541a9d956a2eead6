--- a/rtl/gw_regs.sv
+++ b/rtl/gw_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [7:0] AddrCoefAddr      = 8'h20;
   localparam logic [7:0] AddrCoefData      = 8'h21;
 
-  localparam logic [31:0] IdValue = {16'h4757, 8'h02, 8'(TAPS)};
+  localparam logic [31:0] IdValue = {16'h4757, 8'h03, 8'(TAPS)};
 
   // request synchronizer
   logic req_seen;
@@ -328,6 +328,12 @@
 
   assign frames_in_count = frames_in;
 
+  // saturation
+  // SATURATED is not sticky: it reads 1 while a drop counter holds 0xFFFF.
+  logic saturated;
+
+  assign saturated = &drop_malformed | &drop_no_buffer | &drop_abort;
+
   // sticky status
   logic status_malformed;
   logic status_no_buffer;
@@ -360,8 +366,8 @@
     case (cmd_addr)
       AddrId:            read_value = IdValue;
       AddrCtrl:          read_value = {31'd0, enable};
-      AddrStatus:        read_value = {20'd0, status_refused, status_aborted, status_no_buffer, status_malformed,
-                                       4'd0, ~buf_free, receiving, idle};
+      AddrStatus:        read_value = {19'd0, saturated, status_refused, status_aborted, status_no_buffer,
+                                       status_malformed, 4'd0, ~buf_free, receiving, idle};
       AddrFramesIn:      read_value = {16'd0, frames_in};
       AddrFramesOut:     read_value = {16'd0, frames_out};
       AddrDropMalformed: read_value = {16'd0, drop_malformed};

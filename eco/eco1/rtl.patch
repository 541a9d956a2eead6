--- a/rtl/gw_regs.sv
+++ b/rtl/gw_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [7:0] AddrCoefAddr      = 8'h20;
   localparam logic [7:0] AddrCoefData      = 8'h21;
 
-  localparam logic [31:0] IdValue = {16'h4757, 8'h01, 8'(TAPS)};
+  localparam logic [31:0] IdValue = {16'h4757, 8'h02, 8'(TAPS)};
 
   // request synchronizer
   logic req_seen;
@@ -296,6 +296,8 @@
   end
 
   // counters
+  // The drop counters hold at 0xFFFF, so that software never reads a wrapped
+  // count as no loss. FRAMES_IN wraps, because it numbers the frames.
   logic [15:0] frames_in;
   logic [15:0] frames_out;
   logic [15:0] drop_malformed;
@@ -318,9 +320,9 @@
     end else begin
       frames_in      <= frames_in + 16'(admit);
       frames_out     <= frames_out + 16'(frame_sent);
-      drop_malformed <= drop_malformed + 16'(count_malformed);
-      drop_no_buffer <= drop_no_buffer + 16'(count_no_buffer);
-      drop_abort     <= drop_abort + 16'(count_abort);
+      drop_malformed <= drop_malformed + 16'(count_malformed & ~&drop_malformed);
+      drop_no_buffer <= drop_no_buffer + 16'(count_no_buffer & ~&drop_no_buffer);
+      drop_abort     <= drop_abort + 16'(count_abort & ~&drop_abort);
     end
   end
 

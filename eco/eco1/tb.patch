--- a/tb/gw_bench_tests.svh
+++ b/tb/gw_bench_tests.svh
@@ -440,7 +440,7 @@
   // read-only registers ignore writes
   for (address = REG_ID; address <= REG_DROP_ABORT; address++)
     if (address != REG_CTRL) cfg_write(address, 32'h5a5a_5a5a);
-  expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "ID after a write");
+  expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "ID after a write");
   check_status(32'h0f0f, 32'h1, "STATUS after a write");
   check_counts("counters after a write");
 
@@ -614,7 +614,7 @@
     begin
       #(5 * cfg_period_ns + 3.0);
       cfg_reset(40.0);
-      expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
+      expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
     end
   join
   expect_reg(REG_CTRL, 1, "CTRL after a configuration reset");
@@ -660,7 +660,7 @@
 
   // each reset alone at its minimum length while idle, the configuration reset after a read that leaves rdata set
   cfg_write(REG_COEF_ADDR, 12);
-  expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "ID before a configuration reset");
+  expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "ID before a configuration reset");
   cfg_reset(40.0);
   access_after_reset(12, "configuration reset while idle");
   core_reset(60.0);
@@ -680,7 +680,7 @@
         cfg_access(1'b0, REG_ID, 0, data, acknowledged);
         if (!acknowledged) fail("read of ID not acknowledged across core resets");
         if (data === 32'd0) cut++;
-        else if (data !== {24'h4757_01, 8'(taps)}) fail($sformatf("ID reads %h across core resets", data));
+        else if (data !== {24'h4757_02, 8'(taps)}) fail($sformatf("ID reads %h across core resets", data));
         cfg_write(REG_COEF_ADDR, 32'(test_draw(1024)));
       end
     end
@@ -849,3 +849,126 @@
   end
   cfg_linger = 0;
 endtask
+
+// first words on consecutive cycles, each a frame of one word
+task automatic push_firsts(input int count);
+  repeat (count) push_word(16'(test_draw(65536)), 1'b1, 1'b0, 1'b0);
+endtask
+
+// both drop counters that the lane can reach held at 0xFFFF, and FRAMES_IN wrapped under the frame number
+task automatic test_saturate();
+  reconfigure("workload", 0);
+  ctrl_write(CTRL_ENABLE);
+  ready_percent = 0;
+
+  // each first word drops the frame of the one before as malformed and is admitted itself
+  push_firsts(16'hffff);
+  frames_in_model += 16'hffff;
+  drop_malformed_model += 16'hfffe;
+  wait_lane_empty();
+  check_counts("FRAMES_IN at 0xFFFF");
+
+  // the frame that ends the run is numbered 0xFFFF and wraps FRAMES_IN
+  drop_malformed_model++;
+  send_frame(0, 0, 0, 1);
+  wait_lane_empty();
+  check_counts("DROP_MALFORMED at 0xFFFF");
+
+  // more malformed drops in the other buffer, and a frame numbered after the wrap
+  push_firsts(3);
+  frames_in_model += 3;
+  drop_malformed_model += 2;
+  wait_lane_empty();
+  check_counts("two malformed drops past 0xFFFF");
+  drop_malformed_model++;
+  send_frame(1, 0, 0, 1);
+  wait_lane_empty();
+  check_counts("three malformed drops past 0xFFFF");
+  check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_MALFORMED), "malformed drops past 0xFFFF");
+
+  clear_status_and_counts();
+  check_counts("DROP_MALFORMED cleared from 0xFFFF");
+
+  // both buffers held, so that every first word is dropped for lack of a buffer
+  push_firsts(16'hfffe);
+  drop_no_buffer_model += 16'hfffe;
+  wait_lane_empty();
+  check_counts("DROP_NO_BUFFER at 0xFFFE");
+  push_firsts(1);
+  drop_no_buffer_model++;
+  wait_lane_empty();
+  check_counts("DROP_NO_BUFFER at 0xFFFF");
+  push_firsts(2);
+  drop_no_buffer_model += 2;
+  wait_lane_empty();
+  check_counts("two no-buffer drops past 0xFFFF");
+  check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_NO_BUFFER), "no-buffer drops past 0xFFFF");
+
+  ready_percent = 100;
+  wait_drained("frames held across the no-buffer drops");
+  check_counts("frames held across the no-buffer drops");
+
+  clear_status_and_counts();
+  check_counts("DROP_NO_BUFFER cleared from 0xFFFF");
+
+  // the next frame is numbered from the cleared count
+  send_frame(2, 0, 0, 1);
+  wait_drained("frame after the clear");
+  check_counts("frame after the clear");
+
+  // ABORT in one write with each clear, a frame being received
+  // MALFORMED is set first so that the status clear shows, and DROP_ABORT starts from 0
+  push_firsts(2);
+  frames_in_model += 2;
+  drop_malformed_model++;
+  wait_lane_empty();
+  wait_cycles(20);
+  check_status(STATUS_STICKY | 32'h2, (32'h1 << STATUS_MALFORMED) | 32'h2, "frame received before ABORT with CLEAR_STATUS");
+  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_ABORT | CTRL_CLEAR_STATUS);
+  drop_abort_model++;
+  check_counts("ABORT with CLEAR_STATUS");
+  check_status(STATUS_STICKY | 32'h2, 32'h1 << STATUS_ABORTED, "ABORT with CLEAR_STATUS");
+
+  push_firsts(1);
+  frames_in_model++;
+  wait_lane_empty();
+  wait_cycles(20);
+  check_status(32'h2, 32'h2, "frame received before ABORT with CLEAR_COUNTS");
+  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_ABORT | CTRL_CLEAR_COUNTS);
+  clear_model_counts();
+  drop_abort_model++;
+  check_counts("ABORT with CLEAR_COUNTS");
+  check_status(STATUS_STICKY | 32'h2, 32'h1 << STATUS_ABORTED, "ABORT with CLEAR_COUNTS");
+endtask
+
+// a frame starts on each acknowledge while frames_to_start is above 0, since the ABORT before it is then done
+int frames_to_start = 0;
+
+always @(posedge cfg_ack) begin
+  if (frames_to_start > 0) begin
+    push_firsts(1);
+    frames_to_start--;
+  end
+end
+
+task automatic abort_frames(input int count);
+  frames_in_model += count;
+  drop_abort_model += count;
+  push_firsts(1);
+  frames_to_start = count - 1;
+  repeat (count) cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_ABORT);
+endtask
+
+// DROP_ABORT held at 0xFFFF; every drop takes a write of ABORT, so the run is long
+task automatic test_saturate_abort();
+  ctrl_write(CTRL_ENABLE);
+  abort_frames(16'hfffe);
+  check_counts("DROP_ABORT at 0xFFFE");
+  abort_frames(1);
+  check_counts("DROP_ABORT at 0xFFFF");
+  abort_frames(2);
+  check_counts("two aborts past 0xFFFF");
+  check_status(STATUS_STICKY | 32'h3, 32'h1 << STATUS_ABORTED, "aborts past 0xFFFF");
+  clear_status_and_counts();
+  check_counts("DROP_ABORT cleared from 0xFFFF");
+endtask
--- a/tb/gw_pair_tests.svh
+++ b/tb/gw_pair_tests.svh
@@ -260,7 +260,7 @@
   end
   for (address = REG_ID; address <= REG_DROP_ABORT; address++)
     if (address != REG_CTRL) cfg_write(unit, address, 32'h5a5a_5a5a);
-  expect_reg(unit, REG_ID, {24'h4757_01, 8'(taps)}, "ID after a write");
+  expect_reg(unit, REG_ID, {24'h4757_02, 8'(taps)}, "ID after a write");
   check_status(unit, 32'h0f0f, 32'h1, "STATUS after writes");
   check_counts(unit, "counters after writes");
 
@@ -427,7 +427,7 @@
     cfg_access(unit, 1'b0, REG_ID, draw(test_random), data, acknowledged);
     if (!acknowledged) fail($sformatf("block %0d: read of ID not acknowledged across core resets", unit));
     if (data === 32'd0) cut++;
-    else if (data !== {24'h4757_01, 8'(taps)}) fail($sformatf("block %0d: ID reads %h across core resets", unit, data));
+    else if (data !== {24'h4757_02, 8'(taps)}) fail($sformatf("block %0d: ID reads %h across core resets", unit, data));
     cfg_write(unit, REG_COEF_ADDR, 32'(test_draw(1024)));
   end
   $display("block %0d: %0d of %0d reads of ID cut by a core reset", unit, cut, count);
@@ -457,8 +457,8 @@
       #(5 * cfg_period_ns + 3.0);
       cfg_reset(40.0);
       fork
-        expect_reg(0, REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
-        expect_reg(1, REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
+        expect_reg(0, REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
+        expect_reg(1, REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
       join
     end
   join
@@ -520,13 +520,13 @@
 
   // in scan mode the reset pins act at once; the last read leaves ID on cfg_rdata
   fork
-    expect_reg(0, REG_ID, {24'h4757_01, 8'(taps)}, "ID before scan mode");
-    expect_reg(1, REG_ID, {24'h4757_01, 8'(taps)}, "ID before scan mode");
+    expect_reg(0, REG_ID, {24'h4757_02, 8'(taps)}, "ID before scan mode");
+    expect_reg(1, REG_ID, {24'h4757_02, 8'(taps)}, "ID before scan mode");
   join
   scan_mode = 1'b1;
   wait_cycles(10);
   for (int unit = 0; unit < 2; unit++)
-    if (cfg_rdata[32 * unit +: 32] !== {24'h4757_01, 8'(taps)})
+    if (cfg_rdata[32 * unit +: 32] !== {24'h4757_02, 8'(taps)})
       fail($sformatf("block %0d: cfg_rdata %h after entering scan mode", unit, cfg_rdata[32 * unit +: 32]));
   @(posedge cfg_clk);
   #3.0;
@@ -572,3 +572,70 @@
     recover_lane(1, 1, "random core resets");
   join
 endtask
+
+// revision 2: the drop counters of each block's lane held at 0xFFFF
+task automatic push_firsts(input int unit, input int count);
+  repeat (count) push_word(unit, 16'(test_draw(65536)), 1'b1, 1'b0);
+endtask
+
+task automatic saturate_lane(input int unit);
+  ctrl_write(unit, CTRL_ENABLE);
+  ready_percent[unit] = 0;
+
+  // each first word drops the frame of the one before as malformed and is admitted itself
+  push_firsts(unit, 16'hffff);
+  frames_in_model[unit] += 16'hffff;
+  drop_malformed_model[unit] += 16'hfffe;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "DROP_MALFORMED at 0xFFFE");
+  push_firsts(unit, 1);
+  frames_in_model[unit]++;
+  drop_malformed_model[unit]++;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "DROP_MALFORMED at 0xFFFF");
+  push_firsts(unit, 2);
+  frames_in_model[unit] += 2;
+  drop_malformed_model[unit] += 2;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "two malformed drops past 0xFFFF");
+
+  // the frame that drops the last open one, and a second, hold both buffers behind the stalled output,
+  // so that every first word after them is dropped for lack of a buffer
+  drop_malformed_model[unit]++;
+  send_frame(unit, 0, 0, 1);
+  send_frame(unit, 1, 0, 1);
+  push_firsts(unit, 16'hfffe);
+  drop_no_buffer_model[unit] += 16'hfffe;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "DROP_NO_BUFFER at 0xFFFE");
+  push_firsts(unit, 1);
+  drop_no_buffer_model[unit]++;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "DROP_NO_BUFFER at 0xFFFF");
+  push_firsts(unit, 2);
+  drop_no_buffer_model[unit] += 2;
+  wait_lane_empty(unit);
+  wait_cycles(20);
+  check_counts(unit, "two no-buffer drops past 0xFFFF");
+  check_status(unit, STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_MALFORMED) |
+               (32'h1 << STATUS_NO_BUFFER), "drops past 0xFFFF");
+
+  ready_percent[unit] = 100;
+  wait_drained(unit, "frames held across the drops");
+  check_counts(unit, "frames held across the drops");
+  clear_status_and_counts(unit);
+  check_counts(unit, "drop counters cleared from 0xFFFF");
+endtask
+
+task automatic test_saturate();
+  configure_both("pair0", "pair1", 0);
+  fork
+    saturate_lane(0);
+    saturate_lane(1);
+  join
+endtask
--- a/tb/tb_gangway_dcr.sv
+++ b/tb/tb_gangway_dcr.sv
@@ -450,12 +450,17 @@
     drop_abort_model = 0;
   endtask
 
+  // the drop counters hold at 0xFFFF, while FRAMES_IN and FRAMES_OUT wrap
+  function automatic logic [31:0] held_count(input int count);
+    return count > 16'hffff ? 32'hffff : 32'(count);
+  endfunction
+
   task automatic check_counts(input string what);
     expect_reg(REG_FRAMES_IN, frames_in_model & 16'hffff, {what, ", FRAMES_IN"});
     expect_reg(REG_FRAMES_OUT, frames_out_model & 16'hffff, {what, ", FRAMES_OUT"});
-    expect_reg(REG_DROP_MALFORMED, drop_malformed_model & 16'hffff, {what, ", DROP_MALFORMED"});
-    expect_reg(REG_DROP_NO_BUFFER, drop_no_buffer_model & 16'hffff, {what, ", DROP_NO_BUFFER"});
-    expect_reg(REG_DROP_ABORT, drop_abort_model & 16'hffff, {what, ", DROP_ABORT"});
+    expect_reg(REG_DROP_MALFORMED, held_count(drop_malformed_model), {what, ", DROP_MALFORMED"});
+    expect_reg(REG_DROP_NO_BUFFER, held_count(drop_no_buffer_model), {what, ", DROP_NO_BUFFER"});
+    expect_reg(REG_DROP_ABORT, held_count(drop_abort_model), {what, ", DROP_ABORT"});
   endtask
 
   task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
@@ -736,7 +741,7 @@
     logic [31:0] id;
     cfg_read(REG_ID, id);
     taps = id[7:0];
-    if (id[31:8] !== 24'h4757_01 || taps < 4 || taps > 8) begin
+    if (id[31:8] !== 24'h4757_02 || taps < 4 || taps > 8) begin
       fail($sformatf("ID reads %h", id));
       taps = 6;
     end
@@ -744,15 +749,18 @@
 
   task automatic finish_run();
     wait_drained("end of run");
-    $display("%0d output frames checked beat by beat", frames_checked);
+    $display("%0d output frames checked beat by beat, %0d clk cycles", frames_checked, cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
   endtask
 
+  // the long runs set their own limit at their start, unless one is given
+  bit watchdog_given = 0;
+
   initial begin
-    void'($value$plusargs("watchdog_us=%f", watchdog_us));
-    #(watchdog_us * 1000.0);
+    watchdog_given = $value$plusargs("watchdog_us=%f", watchdog_us);
+    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
     fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
     $display("BENCH FAIL: watchdog");
     $finish;
@@ -773,7 +781,8 @@
     start_up();
     read_id();
     $display("run %s, seed %0d, %0d taps, clk %0.3f ns", test_name, seed, taps, clk_period_ns);
-    if (!(test_name inside {"workload", "random", "warp", "margin", "order", "admission", "config", "resets", "sweep"})) begin
+    if (!(test_name inside {"workload", "random", "warp", "margin", "order", "admission", "config", "resets", "sweep", "saturate",
+                          "saturate_abort"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -853,4 +862,21 @@
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "saturate") begin
+      test_saturate();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "saturate_abort") begin
+      if (!watchdog_given) watchdog_us = 15000.0;
+      test_saturate_abort();
+      finish_run();
+    end
+  end
+
 endmodule
--- a/tb/tb_gangway_pair.sv
+++ b/tb/tb_gangway_pair.sv
@@ -448,12 +448,17 @@
     drop_abort_model[unit] = 0;
   endtask
 
+  // the drop counters hold at 0xFFFF, while FRAMES_IN and FRAMES_OUT wrap
+  function automatic logic [31:0] held_count(input int count);
+    return count > 16'hffff ? 32'hffff : 32'(count);
+  endfunction
+
   task automatic check_counts(input int unit, input string what);
     expect_reg(unit, REG_FRAMES_IN, frames_in_model[unit] & 16'hffff, {what, ", FRAMES_IN"});
     expect_reg(unit, REG_FRAMES_OUT, frames_out_model[unit] & 16'hffff, {what, ", FRAMES_OUT"});
-    expect_reg(unit, REG_DROP_MALFORMED, drop_malformed_model[unit] & 16'hffff, {what, ", DROP_MALFORMED"});
-    expect_reg(unit, REG_DROP_NO_BUFFER, drop_no_buffer_model[unit] & 16'hffff, {what, ", DROP_NO_BUFFER"});
-    expect_reg(unit, REG_DROP_ABORT, drop_abort_model[unit] & 16'hffff, {what, ", DROP_ABORT"});
+    expect_reg(unit, REG_DROP_MALFORMED, held_count(drop_malformed_model[unit]), {what, ", DROP_MALFORMED"});
+    expect_reg(unit, REG_DROP_NO_BUFFER, held_count(drop_no_buffer_model[unit]), {what, ", DROP_NO_BUFFER"});
+    expect_reg(unit, REG_DROP_ABORT, held_count(drop_abort_model[unit]), {what, ", DROP_ABORT"});
   endtask
 
   task automatic check_status(input int unit, input logic [31:0] mask, input logic [31:0] value, input string what);
@@ -699,7 +704,7 @@
     logic [31:0] id;
     for (int unit = 0; unit < 2; unit++) begin
       cfg_read(unit, REG_ID, id);
-      if (id[31:8] !== 24'h4757_01 || id[7:0] < 4 || id[7:0] > 8) fail($sformatf("block %0d: ID reads %h", unit, id));
+      if (id[31:8] !== 24'h4757_02 || id[7:0] < 4 || id[7:0] > 8) fail($sformatf("block %0d: ID reads %h", unit, id));
       else if (unit == 0) taps = id[7:0];
       else if (id[7:0] != taps) fail($sformatf("block 1 has %0d taps, block 0 %0d", id[7:0], taps));
     end
@@ -756,7 +761,7 @@
     start_up();
     read_ids();
     $display("run %s, seed %0d, %0d taps, clk %0.3f ns", test_name, seed, taps, clk_period_ns);
-    if (!(test_name inside {"pair", "sustained", "random", "stalls", "admission", "config", "resets"})) begin
+    if (!(test_name inside {"pair", "sustained", "random", "stalls", "admission", "config", "resets", "saturate"})) begin
       fail({"unknown test ", test_name});
       finish_run();
     end
@@ -821,4 +826,12 @@
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "saturate") begin
+      test_saturate();
+      finish_run();
+    end
+  end
+
 endmodule
--- /dev/null
+++ b/tb/tb_gw_regs_counters.sv
@@ -0,0 +1,229 @@
+// Unit bench of the register unit of revision 2: the frame and drop counters.
+//
+// The drop counters of revision 2 hold at 0xFFFF, FRAMES_IN and FRAMES_OUT
+// wrap, and CLEAR_COUNTS wins over an event in its own cycle (Interface
+// specification, Registers). The block bench reaches the drop counters' hold
+// and the wrap of FRAMES_IN through the ports, but FRAMES_OUT would need 65,536
+// output frames, and no event can be placed on the cycle of a clear from the
+// ports. Here the unit's event inputs are driven directly: each counter is
+// taken to 0xFFFE, 0xFFFF and two events past it, and every event input is
+// raised in the very cycle of a clear and in the cycle after it. Registers are
+// read through the unit's request and acknowledge handshake only; the clear's
+// cycle is taken from the unit to time the events, not to judge them.
+`timescale 1ns/1ps
+
+module tb_gw_regs_counters;
+
+  localparam int TAPS = 4;
+  localparam logic [31:0] IdRevision2 = {16'h4757, 8'h02, 8'(TAPS)};
+
+  localparam logic [7:0] RegId            = 8'h00;
+  localparam logic [7:0] RegCtrl          = 8'h01;
+  localparam logic [7:0] RegFramesIn      = 8'h03;
+  localparam logic [7:0] RegFramesOut     = 8'h04;
+  localparam logic [7:0] RegDropMalformed = 8'h05;
+  localparam logic [7:0] RegDropNoBuffer  = 8'h06;
+  localparam logic [7:0] RegDropAbort     = 8'h07;
+  localparam logic [31:0] CtrlClearCounts = 32'h8;
+
+  // counters in register order, FRAMES_IN first
+  localparam int Counters = 5;
+
+  real period_ns = 8.695;
+
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        req_level = 1'b0;
+  logic        cmd_write = 1'b0;
+  logic [7:0]  cmd_addr = 8'h00;
+  logic [31:0] cmd_wdata = 32'h0;
+  logic        ack_level;
+  logic [31:0] resp_rdata;
+  logic [15:0] frames_in_count;
+  logic [Counters-1:0] event_in = '0;
+
+  gw_regs #(.TAPS(TAPS)) dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .req_level       (req_level),
+    .cmd_write       (cmd_write),
+    .cmd_addr        (cmd_addr),
+    .cmd_wdata       (cmd_wdata),
+    .ack_level       (ack_level),
+    .resp_rdata      (resp_rdata),
+    .enable          (),
+    .abort           (),
+    .row_step        (),
+    .row_shear       (),
+    .col_shear       (),
+    .col_step        (),
+    .shift_x0        (),
+    .shift_y0        (),
+    .gain_xx         (),
+    .gain_xy         (),
+    .gain_yx         (),
+    .gain_yy         (),
+    .admit           (event_in[0]),
+    .count_malformed (event_in[2]),
+    .count_no_buffer (event_in[3]),
+    .count_abort     (event_in[4]),
+    .frame_sent      (event_in[1]),
+    .frames_in_count (frames_in_count),
+    .receiving       (1'b0),
+    .buf_free        (2'b11),
+    .row_active      (1'b0),
+    .col_active      (1'b0),
+    .out_active      (1'b0),
+    .coef_cfg_req    (),
+    .coef_cfg_write  (),
+    .coef_cfg_pass   (),
+    .coef_cfg_phase  (),
+    .coef_cfg_tap    (),
+    .coef_cfg_wdata  (),
+    .coef_row_done   (1'b0),
+    .coef_row_rdata  (16'h0),
+    .coef_col_done   (1'b0),
+    .coef_col_rdata  (16'h0)
+  );
+
+  always #(period_ns / 2.0) clk = ~clk;
+
+  string names [Counters] = '{"FRAMES_IN", "FRAMES_OUT", "DROP_MALFORMED", "DROP_NO_BUFFER", "DROP_ABORT"};
+  logic [7:0] addresses [Counters] = '{RegFramesIn, RegFramesOut, RegDropMalformed, RegDropNoBuffer, RegDropAbort};
+  bit wraps [Counters] = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+
+  int errors = 0;
+  int checks = 0;
+  logic [15:0] expected [Counters];
+
+  // one access through the four-phase handshake
+  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
+                        output logic [31:0] rdata);
+    @(negedge clk);
+    cmd_write = write;
+    cmd_addr  = address;
+    cmd_wdata = wdata;
+    req_level = 1'b1;
+    while (ack_level !== 1'b1) @(negedge clk);
+    rdata = resp_rdata;
+    req_level = 1'b0;
+    while (ack_level !== 1'b0) @(negedge clk);
+  endtask
+
+  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
+    logic [31:0] rdata;
+    access(1'b0, address, 32'h0, rdata);
+    checks++;
+    if (rdata !== value) begin
+      errors++;
+      $display("ERROR at %0.3f ns: %s: register 0x%02h reads %08h, expected %08h", $realtime, what, address, rdata, value);
+    end
+  endtask
+
+  // every counter against the expected values, and the frame number output
+  task automatic expect_all(input string what);
+    for (int counter = 0; counter < Counters; counter++)
+      expect_reg(addresses[counter], {16'h0, expected[counter]}, $sformatf("%s, %s", what, names[counter]));
+    checks++;
+    if (frames_in_count !== expected[0]) begin
+      errors++;
+      $display("ERROR at %0.3f ns: %s: frames_in_count is %04h, expected %04h", $realtime, what, frames_in_count,
+               expected[0]);
+    end
+  endtask
+
+  // events of one counter on consecutive cycles
+  task automatic events(input int counter, input int count);
+    for (int step = 0; step < count; step++) begin
+      @(negedge clk);
+      event_in[counter] = 1'b1;
+      if (wraps[counter] || expected[counter] != 16'hffff) expected[counter] = expected[counter] + 16'd1;
+    end
+    @(negedge clk);
+    event_in[counter] = 1'b0;
+  endtask
+
+  // a CLEAR_COUNTS write with every event input raised in the cycle of the
+  // clear (lost) or in the cycle after it (counted)
+  logic [1:0] event_cycle = 2'd0;
+  logic clear_seen = 1'b0;
+
+  always @(negedge clk) begin
+    if (event_cycle == 2'd1) begin
+      event_in = dut.clear_counts ? '1 : '0;
+    end else if (event_cycle == 2'd2) begin
+      event_in = clear_seen ? '1 : '0;
+      clear_seen = dut.clear_counts;
+    end
+  end
+
+  task automatic clear_with_events(input logic [1:0] cycle, input string what);
+    logic [31:0] rdata;
+    event_cycle = cycle;
+    clear_seen = 1'b0;
+    access(1'b1, RegCtrl, CtrlClearCounts, rdata);
+    repeat (2) @(negedge clk);
+    event_cycle = 2'd0;
+    event_in = '0;
+    for (int counter = 0; counter < Counters; counter++) expected[counter] = (cycle == 2'd2) ? 16'd1 : 16'd0;
+    expect_all(what);
+  endtask
+
+  initial begin
+    logic [31:0] rdata;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    for (int counter = 0; counter < Counters; counter++) expected[counter] = 16'd0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    expect_reg(RegId, IdRevision2, "ID");
+    expect_all("after reset");
+
+    // each counter alone: 0xFFFE, 0xFFFF, then two events past it
+    for (int counter = 0; counter < Counters; counter++) begin
+      events(counter, 16'hfffe);
+      expect_all($sformatf("%s at 0xFFFE", names[counter]));
+      events(counter, 1);
+      expect_all($sformatf("%s at 0xFFFF", names[counter]));
+      events(counter, 2);
+      expect_all($sformatf("two events of %s past 0xFFFF", names[counter]));
+    end
+
+    // every counter at once, each drop counter held at 0xFFFF
+    for (int counter = 0; counter < Counters; counter++) event_in[counter] = 1'b0;
+    for (int step = 0; step < 65540; step++) begin
+      @(negedge clk);
+      event_in = '1;
+      for (int counter = 0; counter < Counters; counter++)
+        if (wraps[counter] || expected[counter] != 16'hffff) expected[counter] = expected[counter] + 16'd1;
+    end
+    @(negedge clk);
+    event_in = '0;
+    expect_all("every counter, 65,540 events");
+
+    // CLEAR_COUNTS from held and wrapped values, with events in its own cycle
+    clear_with_events(2'd1, "events in the cycle of CLEAR_COUNTS");
+    events(2, 16'hffff);
+    events(3, 16'hffff);
+    events(4, 16'hffff);
+    expect_all("drop counters at 0xFFFF again");
+    clear_with_events(2'd1, "events in the cycle of CLEAR_COUNTS from 0xFFFF");
+    clear_with_events(2'd2, "events in the cycle after CLEAR_COUNTS");
+    clear_with_events(2'd0, "CLEAR_COUNTS alone");
+
+    if (errors == 0) $display("BENCH PASS: %0d checks", checks);
+    else $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(30_000_000.0);
+    $display("ERROR at %0.3f ns: watchdog", $realtime);
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule

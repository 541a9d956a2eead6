--- a/tb/gw_bench_defs.svh
+++ b/tb/gw_bench_defs.svh
@@ -34,6 +34,7 @@
 localparam int STATUS_NO_BUFFER = 9;
 localparam int STATUS_ABORTED = 10;
 localparam int STATUS_REFUSED = 11;
+localparam int STATUS_SATURATED = 12;
 localparam logic [31:0] STATUS_STICKY = 32'hf00;
 localparam logic [31:0] STATUS_BUFFERS = 32'hc;
 
--- a/tb/gw_bench_tests.svh
+++ b/tb/gw_bench_tests.svh
@@ -426,7 +426,7 @@
 
   // reset values
   expect_reg(REG_CTRL, 0, "CTRL after reset");
-  check_status(32'h0f0f, 32'h1, "STATUS after reset");
+  check_status(32'h1f0f, 32'h1, "STATUS after reset");
   check_counts("after reset");
   foreach (MATRIX_ADDRESS[index]) expect_reg(MATRIX_ADDRESS[index], MATRIX_RESET[index], "after reset");
   expect_reg(REG_COEF_ADDR, 0, "COEF_ADDR after reset");
@@ -440,8 +440,8 @@
   // read-only registers ignore writes
   for (address = REG_ID; address <= REG_DROP_ABORT; address++)
     if (address != REG_CTRL) cfg_write(address, 32'h5a5a_5a5a);
-  expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "ID after a write");
-  check_status(32'h0f0f, 32'h1, "STATUS after a write");
+  expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "ID after a write");
+  check_status(32'h1f0f, 32'h1, "STATUS after a write");
   check_counts("counters after a write");
 
   // width of the read-write registers
@@ -560,7 +560,7 @@
 
 task automatic check_reset_values(input string what);
   expect_reg(REG_CTRL, 0, what);
-  check_status(32'h0f0f, 32'h1, what);
+  check_status(32'h1f0f, 32'h1, what);
   check_counts(what);
   foreach (MATRIX_ADDRESS[index]) expect_reg(MATRIX_ADDRESS[index], MATRIX_RESET[index], what);
 endtask
@@ -597,6 +597,20 @@
   expect_reg(REG_COEF_ADDR, next_coef_addr(address_before), {what, ": COEF_ADDR after one coefficient read"});
 endtask
 
+// DROP_MALFORMED taken to exactly 0xFFFF by one-word frames, the last of them with first and last set, so that the
+// block is left idle
+task automatic hold_malformed(input string what);
+  ctrl_write(CTRL_ENABLE);
+  push_firsts(16'hfffe);
+  push_word(16'h0, 1'b1, 1'b1, 1'b0);
+  frames_in_model += 16'hffff;
+  drop_malformed_model += 16'hffff;
+  wait_lane_empty();
+  ctrl_write(0);
+  wait_idle({"DROP_MALFORMED held ", what});
+  check_counts({"DROP_MALFORMED held ", what});
+endtask
+
 task automatic test_resets();
   logic [31:0] data;
   bit acknowledged;
@@ -614,7 +628,7 @@
     begin
       #(5 * cfg_period_ns + 3.0);
       cfg_reset(40.0);
-      expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
+      expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "first access after a configuration reset");
     end
   join
   expect_reg(REG_CTRL, 1, "CTRL after a configuration reset");
@@ -660,13 +674,41 @@
 
   // each reset alone at its minimum length while idle, the configuration reset after a read that leaves rdata set
   cfg_write(REG_COEF_ADDR, 12);
-  expect_reg(REG_ID, {24'h4757_02, 8'(taps)}, "ID before a configuration reset");
+  expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "ID before a configuration reset");
   cfg_reset(40.0);
   access_after_reset(12, "configuration reset while idle");
   core_reset(60.0);
   access_after_reset(0, "core reset while idle");
   restore_registers();
 
+  // each reset with DROP_MALFORMED held at 0xFFFF, STATUS and ID read after the first access
+  hold_malformed("before a configuration reset");
+  cfg_write(REG_COEF_ADDR, 0);
+  cfg_reset(40.0);
+  access_after_reset(0, "configuration reset with DROP_MALFORMED held");
+  check_status(32'h1f0f, 32'h1 | (32'h1 << STATUS_MALFORMED) | (32'h1 << STATUS_SATURATED),
+               "STATUS after a configuration reset with DROP_MALFORMED held");
+  expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "ID after a configuration reset with DROP_MALFORMED held");
+  check_counts("configuration reset with DROP_MALFORMED held");
+  core_reset(60.0);
+  access_after_reset(0, "core reset with DROP_MALFORMED held");
+  check_status(32'h1f0f, 32'h1, "STATUS after a core reset with DROP_MALFORMED held");
+  expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "ID after a core reset with DROP_MALFORMED held");
+  check_counts("core reset with DROP_MALFORMED held");
+  restore_registers();
+  hold_malformed("before both resets");
+  fork
+    core_reset(60.0);
+    begin
+      cfg_reset(40.0);
+      access_after_reset(0, "both resets with DROP_MALFORMED held");
+    end
+  join
+  check_status(32'h1f0f, 32'h1, "STATUS after both resets with DROP_MALFORMED held");
+  expect_reg(REG_ID, {24'h4757_03, 8'(taps)}, "ID after both resets with DROP_MALFORMED held");
+  check_counts("both resets with DROP_MALFORMED held");
+  restore_registers();
+
   // core resets at random times while accesses run
   fork
     begin
@@ -680,7 +722,7 @@
         cfg_access(1'b0, REG_ID, 0, data, acknowledged);
         if (!acknowledged) fail("read of ID not acknowledged across core resets");
         if (data === 32'd0) cut++;
-        else if (data !== {24'h4757_02, 8'(taps)}) fail($sformatf("ID reads %h across core resets", data));
+        else if (data !== {24'h4757_03, 8'(taps)}) fail($sformatf("ID reads %h across core resets", data));
         cfg_write(REG_COEF_ADDR, 32'(test_draw(1024)));
       end
     end
@@ -855,6 +897,19 @@
   repeat (count) push_word(16'(test_draw(65536)), 1'b1, 1'b0, 1'b0);
 endtask
 
+// with a drop counter held, CLEAR_STATUS leaves SATURATED set and CLEAR_COUNTS clears it
+task automatic saturated_clears(input string counter);
+  check_status(32'h1 << STATUS_SATURATED, 32'h1 << STATUS_SATURATED, {counter, " at 0xFFFF"});
+  cfg_write(REG_CTRL, 32'(enable_model) | CTRL_CLEAR_STATUS);
+  check_status(STATUS_STICKY | (32'h1 << STATUS_SATURATED), 32'h1 << STATUS_SATURATED,
+               {"CLEAR_STATUS with ", counter, " at 0xFFFF"});
+  check_counts({"CLEAR_STATUS with ", counter, " at 0xFFFF"});
+  cfg_write(REG_CTRL, 32'(enable_model) | CTRL_CLEAR_COUNTS);
+  clear_model_counts();
+  check_status(STATUS_STICKY | (32'h1 << STATUS_SATURATED), 0, {counter, " cleared from 0xFFFF"});
+  check_counts({counter, " cleared from 0xFFFF"});
+endtask
+
 // both drop counters that the lane can reach held at 0xFFFF, and FRAMES_IN wrapped under the frame number
 task automatic test_saturate();
   reconfigure("workload", 0);
@@ -885,9 +940,7 @@
   wait_lane_empty();
   check_counts("three malformed drops past 0xFFFF");
   check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_MALFORMED), "malformed drops past 0xFFFF");
-
-  clear_status_and_counts();
-  check_counts("DROP_MALFORMED cleared from 0xFFFF");
+  saturated_clears("DROP_MALFORMED");
 
   // both buffers held, so that every first word is dropped for lack of a buffer
   push_firsts(16'hfffe);
@@ -907,9 +960,7 @@
   ready_percent = 100;
   wait_drained("frames held across the no-buffer drops");
   check_counts("frames held across the no-buffer drops");
-
-  clear_status_and_counts();
-  check_counts("DROP_NO_BUFFER cleared from 0xFFFF");
+  saturated_clears("DROP_NO_BUFFER");
 
   // the next frame is numbered from the cleared count
   send_frame(2, 0, 0, 1);
@@ -969,6 +1020,5 @@
   abort_frames(2);
   check_counts("two aborts past 0xFFFF");
   check_status(STATUS_STICKY | 32'h3, 32'h1 << STATUS_ABORTED, "aborts past 0xFFFF");
-  clear_status_and_counts();
-  check_counts("DROP_ABORT cleared from 0xFFFF");
+  saturated_clears("DROP_ABORT");
 endtask
--- a/tb/gw_pair_tests.svh
+++ b/tb/gw_pair_tests.svh
@@ -248,7 +248,7 @@
 
   // reset values
   expect_reg(unit, REG_CTRL, 0, "CTRL after reset");
-  check_status(unit, 32'h0f0f, 32'h1, "STATUS after reset");
+  check_status(unit, 32'h1f0f, 32'h1, "STATUS after reset");
   check_counts(unit, "after reset");
   foreach (MATRIX_ADDRESS[index]) expect_reg(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index], "after reset");
   expect_reg(unit, REG_COEF_ADDR, 0, "COEF_ADDR after reset");
@@ -260,8 +260,8 @@
   end
   for (address = REG_ID; address <= REG_DROP_ABORT; address++)
     if (address != REG_CTRL) cfg_write(unit, address, 32'h5a5a_5a5a);
-  expect_reg(unit, REG_ID, {24'h4757_02, 8'(taps)}, "ID after a write");
-  check_status(unit, 32'h0f0f, 32'h1, "STATUS after writes");
+  expect_reg(unit, REG_ID, {24'h4757_03, 8'(taps)}, "ID after a write");
+  check_status(unit, 32'h1f0f, 32'h1, "STATUS after writes");
   check_counts(unit, "counters after writes");
 
   // width of the read-write registers
@@ -366,7 +366,7 @@
 
 task automatic check_reset_values(input int unit, input string what);
   expect_reg(unit, REG_CTRL, 0, what);
-  check_status(unit, 32'h0f0f, 32'h1, what);
+  check_status(unit, 32'h1f0f, 32'h1, what);
   check_counts(unit, what);
   foreach (MATRIX_ADDRESS[index]) expect_reg(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index], what);
 endtask
@@ -427,7 +427,7 @@
     cfg_access(unit, 1'b0, REG_ID, draw(test_random), data, acknowledged);
     if (!acknowledged) fail($sformatf("block %0d: read of ID not acknowledged across core resets", unit));
     if (data === 32'd0) cut++;
-    else if (data !== {24'h4757_02, 8'(taps)}) fail($sformatf("block %0d: ID reads %h across core resets", unit, data));
+    else if (data !== {24'h4757_03, 8'(taps)}) fail($sformatf("block %0d: ID reads %h across core resets", unit, data));
     cfg_write(unit, REG_COEF_ADDR, 32'(test_draw(1024)));
   end
   $display("block %0d: %0d of %0d reads of ID cut by a core reset", unit, cut, count);
@@ -457,8 +457,8 @@
       #(5 * cfg_period_ns + 3.0);
       cfg_reset(40.0);
       fork
-        expect_reg(0, REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
-        expect_reg(1, REG_ID, {24'h4757_02, 8'(taps)}, "first access after a configuration reset");
+        expect_reg(0, REG_ID, {24'h4757_03, 8'(taps)}, "first access after a configuration reset");
+        expect_reg(1, REG_ID, {24'h4757_03, 8'(taps)}, "first access after a configuration reset");
       join
     end
   join
@@ -520,13 +520,13 @@
 
   // in scan mode the reset pins act at once; the last read leaves ID on cfg_rdata
   fork
-    expect_reg(0, REG_ID, {24'h4757_02, 8'(taps)}, "ID before scan mode");
-    expect_reg(1, REG_ID, {24'h4757_02, 8'(taps)}, "ID before scan mode");
+    expect_reg(0, REG_ID, {24'h4757_03, 8'(taps)}, "ID before scan mode");
+    expect_reg(1, REG_ID, {24'h4757_03, 8'(taps)}, "ID before scan mode");
   join
   scan_mode = 1'b1;
   wait_cycles(10);
   for (int unit = 0; unit < 2; unit++)
-    if (cfg_rdata[32 * unit +: 32] !== {24'h4757_02, 8'(taps)})
+    if (cfg_rdata[32 * unit +: 32] !== {24'h4757_03, 8'(taps)})
       fail($sformatf("block %0d: cfg_rdata %h after entering scan mode", unit, cfg_rdata[32 * unit +: 32]));
   @(posedge cfg_clk);
   #3.0;
--- a/tb/tb_gangway_dcr.sv
+++ b/tb/tb_gangway_dcr.sv
@@ -455,12 +455,20 @@
     return count > 16'hffff ? 32'hffff : 32'(count);
   endfunction
 
+  function automatic logic [31:0] saturated_model();
+    logic held;
+    held = held_count(drop_malformed_model) == 32'hffff || held_count(drop_no_buffer_model) == 32'hffff ||
+           held_count(drop_abort_model) == 32'hffff;
+    return 32'(held) << STATUS_SATURATED;
+  endfunction
+
   task automatic check_counts(input string what);
     expect_reg(REG_FRAMES_IN, frames_in_model & 16'hffff, {what, ", FRAMES_IN"});
     expect_reg(REG_FRAMES_OUT, frames_out_model & 16'hffff, {what, ", FRAMES_OUT"});
     expect_reg(REG_DROP_MALFORMED, held_count(drop_malformed_model), {what, ", DROP_MALFORMED"});
     expect_reg(REG_DROP_NO_BUFFER, held_count(drop_no_buffer_model), {what, ", DROP_NO_BUFFER"});
     expect_reg(REG_DROP_ABORT, held_count(drop_abort_model), {what, ", DROP_ABORT"});
+    check_status(32'h1 << STATUS_SATURATED, saturated_model(), {what, ", SATURATED"});
   endtask
 
   task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
@@ -741,7 +749,7 @@
     logic [31:0] id;
     cfg_read(REG_ID, id);
     taps = id[7:0];
-    if (id[31:8] !== 24'h4757_02 || taps < 4 || taps > 8) begin
+    if (id[31:8] !== 24'h4757_03 || taps < 4 || taps > 8) begin
       fail($sformatf("ID reads %h", id));
       taps = 6;
     end
--- a/tb/tb_gangway_pair.sv
+++ b/tb/tb_gangway_pair.sv
@@ -453,12 +453,20 @@
     return count > 16'hffff ? 32'hffff : 32'(count);
   endfunction
 
+  function automatic logic [31:0] saturated_model(input int unit);
+    logic held;
+    held = held_count(drop_malformed_model[unit]) == 32'hffff || held_count(drop_no_buffer_model[unit]) == 32'hffff ||
+           held_count(drop_abort_model[unit]) == 32'hffff;
+    return 32'(held) << STATUS_SATURATED;
+  endfunction
+
   task automatic check_counts(input int unit, input string what);
     expect_reg(unit, REG_FRAMES_IN, frames_in_model[unit] & 16'hffff, {what, ", FRAMES_IN"});
     expect_reg(unit, REG_FRAMES_OUT, frames_out_model[unit] & 16'hffff, {what, ", FRAMES_OUT"});
     expect_reg(unit, REG_DROP_MALFORMED, held_count(drop_malformed_model[unit]), {what, ", DROP_MALFORMED"});
     expect_reg(unit, REG_DROP_NO_BUFFER, held_count(drop_no_buffer_model[unit]), {what, ", DROP_NO_BUFFER"});
     expect_reg(unit, REG_DROP_ABORT, held_count(drop_abort_model[unit]), {what, ", DROP_ABORT"});
+    check_status(unit, 32'h1 << STATUS_SATURATED, saturated_model(unit), {what, ", SATURATED"});
   endtask
 
   task automatic check_status(input int unit, input logic [31:0] mask, input logic [31:0] value, input string what);
@@ -704,7 +712,7 @@
     logic [31:0] id;
     for (int unit = 0; unit < 2; unit++) begin
       cfg_read(unit, REG_ID, id);
-      if (id[31:8] !== 24'h4757_02 || id[7:0] < 4 || id[7:0] > 8) fail($sformatf("block %0d: ID reads %h", unit, id));
+      if (id[31:8] !== 24'h4757_03 || id[7:0] < 4 || id[7:0] > 8) fail($sformatf("block %0d: ID reads %h", unit, id));
       else if (unit == 0) taps = id[7:0];
       else if (id[7:0] != taps) fail($sformatf("block 1 has %0d taps, block 0 %0d", id[7:0], taps));
     end
--- a/tb/tb_gw_regs_counters.sv
+++ b/tb/tb_gw_regs_counters.sv
@@ -1,6 +1,6 @@
-// Unit bench of the register unit of revision 2: the frame and drop counters.
+// Unit bench of the register unit of revision 4: the frame and drop counters.
 //
-// The drop counters of revision 2 hold at 0xFFFF, FRAMES_IN and FRAMES_OUT
+// From revision 2 on the drop counters hold at 0xFFFF, FRAMES_IN and FRAMES_OUT
 // wrap, and CLEAR_COUNTS wins over an event in its own cycle (Interface
 // specification, Registers). The block bench reaches the drop counters' hold
 // and the wrap of FRAMES_IN through the ports, but FRAMES_OUT would need 65,536
@@ -15,7 +15,7 @@
 module tb_gw_regs_counters;
 
   localparam int TAPS = 4;
-  localparam logic [31:0] IdRevision2 = {16'h4757, 8'h02, 8'(TAPS)};
+  localparam logic [31:0] IdRevision4 = {16'h4757, 8'h03, 8'(TAPS)};
 
   localparam logic [7:0] RegId            = 8'h00;
   localparam logic [7:0] RegCtrl          = 8'h01;
@@ -178,7 +178,7 @@
     rst_n = 1'b1;
     repeat (4) @(negedge clk);
 
-    expect_reg(RegId, IdRevision2, "ID");
+    expect_reg(RegId, IdRevision4, "ID");
     expect_all("after reset");
 
     // each counter alone: 0xFFFE, 0xFFFF, then two events past it
--- /dev/null
+++ b/tb/tb_gw_regs_status.sv
@@ -0,0 +1,368 @@
+`timescale 1ns/1ps
+
+module tb_gw_regs_status #(
+  parameter int TAPS = 4
+);
+
+  localparam logic [31:0] IdRevision4 = {16'h4757, 8'h03, 8'(TAPS)};
+
+  localparam logic [7:0] RegId            = 8'h00;
+  localparam logic [7:0] RegCtrl          = 8'h01;
+  localparam logic [7:0] RegStatus        = 8'h02;
+  localparam logic [7:0] RegFramesIn      = 8'h03;
+  localparam logic [7:0] RegFramesOut     = 8'h04;
+  localparam logic [7:0] RegDropMalformed = 8'h05;
+  localparam logic [7:0] RegDropNoBuffer  = 8'h06;
+  localparam logic [7:0] RegDropAbort     = 8'h07;
+  localparam logic [31:0] CtrlClearStatus = 32'h4;
+  localparam logic [31:0] CtrlClearCounts = 32'h8;
+
+  localparam int StatusIdle      = 0;
+  localparam int StatusMalformed = 8;
+  localparam int StatusSaturated = 12;
+
+  // drop counters in register order, each beside its sticky bit
+  localparam int Drops = 3;
+  localparam logic [15:0] Held = 16'hffff;
+
+  real period_ns = 8.695;
+
+  logic             clk = 1'b0;
+  logic             rst_n = 1'b0;
+  logic             req_level = 1'b0;
+  logic             cmd_write = 1'b0;
+  logic [7:0]       cmd_addr = 8'h00;
+  logic [31:0]      cmd_wdata = 32'h0;
+  logic             ack_level;
+  logic [31:0]      resp_rdata;
+  logic [15:0]      frames_in_count;
+  logic             admit = 1'b0;
+  logic             frame_sent = 1'b0;
+  logic [Drops-1:0] drop = '0;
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
+    .admit           (admit),
+    .count_malformed (drop[0]),
+    .count_no_buffer (drop[1]),
+    .count_abort     (drop[2]),
+    .frame_sent      (frame_sent),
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
+  int edges = 0;
+  always @(posedge clk) edges++;
+
+  string      names [Drops] = '{"DROP_MALFORMED", "DROP_NO_BUFFER", "DROP_ABORT"};
+  logic [7:0] addresses [Drops] = '{RegDropMalformed, RegDropNoBuffer, RegDropAbort};
+
+  // expected state
+  logic [15:0] frames_in = 16'd0;
+  logic [15:0] frames_out = 16'd0;
+  logic [15:0] drops [Drops] = '{16'd0, 16'd0, 16'd0};
+  bit          sticky [Drops] = '{1'b0, 1'b0, 1'b0};
+
+  function automatic bit saturated();
+    foreach (drops[index]) if (drops[index] == Held) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic logic [31:0] status_value();
+    logic [31:0] value;
+    value = 32'h1 << StatusIdle;
+    foreach (sticky[index]) value[StatusMalformed + index] = sticky[index];
+    value[StatusSaturated] = saturated();
+    return value;
+  endfunction
+
+  task automatic clear_model_counts();
+    frames_in = 16'd0;
+    frames_out = 16'd0;
+    foreach (drops[index]) drops[index] = 16'd0;
+  endtask
+
+  int errors = 0;
+  int checks = 0;
+
+  task automatic check(input logic [31:0] seen, input logic [31:0] expected, input string what);
+    checks++;
+    if (seen !== expected) begin
+      errors++;
+      $display("ERROR at %0.3f ns: %s: reads %08h, expected %08h", $realtime, what, seen, expected);
+    end
+  endtask
+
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
+    check(rdata, value, $sformatf("%s, register 0x%02h", what, address));
+  endtask
+
+  task automatic ctrl_write(input logic [31:0] value);
+    logic [31:0] rdata;
+    access(1'b1, RegCtrl, value, rdata);
+    if (value & CtrlClearCounts) clear_model_counts();
+    if (value & CtrlClearStatus) foreach (sticky[index]) sticky[index] = 1'b0;
+  endtask
+
+  task automatic expect_all(input string what);
+    expect_reg(RegStatus, status_value(), {what, ", STATUS"});
+    expect_reg(RegFramesIn, {16'h0, frames_in}, {what, ", FRAMES_IN"});
+    expect_reg(RegFramesOut, {16'h0, frames_out}, {what, ", FRAMES_OUT"});
+    foreach (drops[index]) expect_reg(addresses[index], {16'h0, drops[index]}, {what, ", ", names[index]});
+    check({16'h0, frames_in_count}, {16'h0, frames_in}, {what, ", frames_in_count"});
+  endtask
+
+  // drops of the chosen counters together, on consecutive cycles
+  task automatic drop_events(input logic [Drops-1:0] which, input int count);
+    for (int step = 0; step < count; step++) begin
+      @(negedge clk);
+      drop = which;
+      foreach (drops[index])
+        if (which[index]) begin
+          sticky[index] = 1'b1;
+          if (drops[index] != Held) drops[index]++;
+        end
+    end
+    @(negedge clk);
+    drop = '0;
+  endtask
+
+  task automatic frame_events(input int count);
+    for (int step = 0; step < count; step++) begin
+      @(negedge clk);
+      admit = 1'b1;
+      frame_sent = 1'b1;
+      frames_in++;
+      frames_out++;
+    end
+    @(negedge clk);
+    admit = 1'b0;
+    frame_sent = 1'b0;
+  endtask
+
+  task automatic core_reset();
+    @(posedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b0;
+    clear_model_counts();
+    foreach (sticky[index]) sticky[index] = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+
+    // The request stays low for eight cycles after the reset, because the unit serves a request only once
+    // its synchronizer has shown the line low since the reset. The configuration side of the block waits alike.
+    repeat (8) @(negedge clk);
+  endtask
+
+  // each drop counter alone at 0xFFFF beside the others at 0xFFFE
+  task automatic single_counters();
+    for (int index = 0; index < Drops; index++) begin
+      ctrl_write(CtrlClearCounts | CtrlClearStatus);
+      drop_events('1, 16'hfffe);
+      frame_events(16'hffff);
+      expect_all($sformatf("every drop counter at 0xFFFE, FRAMES_IN and FRAMES_OUT at 0xFFFF, before %s", names[index]));
+      drop_events(Drops'(1) << index, 1);
+      expect_all($sformatf("%s at 0xFFFF, the others at 0xFFFE", names[index]));
+      drop_events(Drops'(1) << index, 2);
+      expect_all($sformatf("two drops of %s past 0xFFFF", names[index]));
+      frame_events(1);
+      expect_all($sformatf("%s at 0xFFFF, FRAMES_IN and FRAMES_OUT wrapped", names[index]));
+      ctrl_write(CtrlClearStatus);
+      expect_all($sformatf("CLEAR_STATUS with %s at 0xFFFF", names[index]));
+      ctrl_write(CtrlClearCounts);
+      expect_all($sformatf("CLEAR_COUNTS with %s at 0xFFFF", names[index]));
+    end
+  endtask
+
+  // two counters reach 0xFFFF on one edge, then the third
+  task automatic counter_pairs();
+    for (int index = 0; index < Drops; index++) begin
+      logic [Drops-1:0] pair;
+      pair = ~(Drops'(1) << index);
+      ctrl_write(CtrlClearCounts | CtrlClearStatus);
+      drop_events('1, 16'hfffe);
+      expect_all($sformatf("every drop counter at 0xFFFE, before the pair without %s", names[index]));
+      drop_events(pair, 1);
+      expect_all($sformatf("two counters at 0xFFFF on one edge, %s at 0xFFFE", names[index]));
+      drop_events(Drops'(1) << index, 1);
+      expect_all($sformatf("every drop counter at 0xFFFF, %s last", names[index]));
+      ctrl_write(CtrlClearCounts);
+      expect_all($sformatf("CLEAR_COUNTS after the pair without %s", names[index]));
+    end
+  endtask
+
+  // A request and the drop that takes a counter from 0xFFFE to 0xFFFF, with the drop sampled offset + 1
+  // edges after the request rises. The edge that raises ack_level is the edge at which the request is
+  // served, and relation tells whether the drop's edge came before it (-1), on it (0) or after it (1).
+  localparam int MeetStatus = 0;
+  localparam int MeetCount  = 1;
+  localparam int MeetClear  = 2;
+  string meet_names [3] = '{"a STATUS read", "a read of the counter", "CLEAR_COUNTS"};
+
+  task automatic meet(input int index, input int kind, input int offset, output int relation);
+    logic [31:0] rdata;
+    int drop_edge;
+    int ack_edge;
+    int step;
+    string what;
+
+    ctrl_write(CtrlClearCounts | CtrlClearStatus);
+    drop_events(Drops'(1) << index, 16'hfffe);
+    ctrl_write(CtrlClearStatus);
+
+    @(negedge clk);
+    cmd_write = kind == MeetClear;
+    cmd_addr = kind == MeetStatus ? RegStatus : kind == MeetCount ? addresses[index] : RegCtrl;
+    cmd_wdata = kind == MeetClear ? CtrlClearCounts : 32'h0;
+    req_level = 1'b1;
+    drop_edge = edges + offset + 1;
+    ack_edge = -1;
+    step = 0;
+    drop[index] = offset == 0;
+    forever begin
+      @(negedge clk);
+      step++;
+      if (ack_edge < 0 && ack_level === 1'b1) begin
+        ack_edge = edges;
+        rdata = resp_rdata;
+        req_level = 1'b0;
+      end
+      drop[index] = step == offset;
+      if (ack_edge >= 0 && edges >= drop_edge) break;
+    end
+    while (ack_level !== 1'b0) @(negedge clk);
+
+    relation = drop_edge < ack_edge ? -1 : drop_edge == ack_edge ? 0 : 1;
+    what = $sformatf("%s and the drop of %s from 0xFFFE, %0d cycles from the serving edge", meet_names[kind],
+                     names[index], drop_edge - ack_edge);
+    if (relation == 0) what = $sformatf("%s in the cycle of the drop of %s from 0xFFFE", meet_names[kind], names[index]);
+
+    sticky[index] = 1'b1;
+    if (kind == MeetStatus) begin
+      check(rdata, (32'h1 << StatusIdle) | ({31'h0, relation < 0} << (StatusMalformed + index)) |
+            ({31'h0, relation < 0} << StatusSaturated), what);
+      drops[index] = Held;
+    end else if (kind == MeetCount) begin
+      check(rdata, relation < 0 ? 32'hffff : 32'hfffe, what);
+      drops[index] = Held;
+    end else begin
+      check(rdata, 32'h0, {what, ", write data"});
+      clear_model_counts();
+      if (relation > 0) drops[index] = 16'd1;
+    end
+    expect_all({what, ", after it"});
+  endtask
+
+  task automatic meet_sweep(input int index, input int kind);
+    int relation;
+    bit met;
+    met = 1'b0;
+    relation = -1;
+    for (int offset = 0; offset < 12 && relation <= 0; offset++) begin
+      meet(index, kind, offset, relation);
+      if (relation == 0) met = 1'b1;
+    end
+    checks++;
+    if (!met || relation <= 0) begin
+      errors++;
+      $display("ERROR at %0.3f ns: no drop of %s fell in the cycle of %s", $realtime, names[index], meet_names[kind]);
+    end
+  endtask
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (4) @(negedge clk);
+
+    expect_reg(RegId, IdRevision4, "ID");
+    expect_all("after reset");
+
+    single_counters();
+    counter_pairs();
+
+    for (int index = 0; index < Drops; index++)
+      for (int kind = 0; kind < 3; kind++) meet_sweep(index, kind);
+
+    // the core reset clears SATURATED with the counters
+    ctrl_write(CtrlClearCounts | CtrlClearStatus);
+    drop_events(3'b011, 16'hfffe);
+    drop_events(3'b010, 1);
+    expect_all("DROP_NO_BUFFER at 0xFFFF before a core reset");
+    core_reset();
+    expect_reg(RegStatus, status_value(), "first access after a core reset, STATUS");
+    expect_reg(RegId, IdRevision4, "ID after a core reset");
+    expect_all("after a core reset");
+    drop_events('1, 16'hffff);
+    expect_all("every drop counter at 0xFFFF before a core reset");
+    core_reset();
+    expect_reg(RegId, IdRevision4, "first access after a core reset, ID");
+    expect_all("after a second core reset");
+    drop_events(3'b100, 1);
+    expect_all("one drop after a core reset");
+
+    if (errors == 0) $display("BENCH PASS: %0d checks", checks);
+    else $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(60_000_000.0);
+    $display("ERROR at %0.3f ns: watchdog", $realtime);
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule

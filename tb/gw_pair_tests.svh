// frames on both lanes at full input rate
task automatic pair_lane(input int unit);
  ctrl_write(unit, CTRL_ENABLE);
  for (int frame = 0; frame < 3; frame++) send_frame(unit, frame % case_frame_count[unit], 0, 1);
  wait_drained(unit, "pair");
  check_counts(unit, "pair");
  check_status(unit, 32'h0f0f, 0, "pair");
endtask

task automatic test_pair();
  configure_both("pair0", "pair1", 0);
  fork
    pair_lane(0);
    pair_lane(1);
  join
endtask

// full input rate on both lanes for long enough that the frame counters pass 128
task automatic sustained_lane(input int unit, input int count);
  ctrl_write(unit, CTRL_ENABLE);
  for (int index = 0; index < count; index++) begin
    while (lane_queue[unit].size() > FRAME_INTERVAL) @(posedge clk);
    send_frame(unit, index % case_frame_count[unit], 0, 1);
  end
  wait_drained(unit, "sustained traffic");
  check_counts(unit, "sustained traffic");
  check_status(unit, 32'h0f0f, 0, "sustained traffic");
endtask

task automatic test_sustained();
  configure_both("pair0", "pair1", 0);
  fork
    sustained_lane(0, 130);
    sustained_lane(1, 130);
  join
endtask

// frames at the input rule, paced so that no buffer runs out under back-pressure
task automatic send_paced(input int unit, input int count, input int holes);
  int start;
  start = frames_checked[unit];
  for (int index = 0; index < count; index++) begin
    wait_lane_empty(unit);
    if (index >= 2) wait_frames_checked(unit, start + index - 1, "paced frames");
    send_frame(unit, index % case_frame_count[unit], holes, 1);
  end
endtask

// random matrices, shifts, gains, coefficients and headers, then random output ready
task automatic random_lane(input int unit);
  ctrl_write(unit, CTRL_ENABLE);
  for (int frame = 0; frame < case_frame_count[unit]; frame++) send_frame(unit, frame, 0, 1);
  wait_drained(unit, "random frames");
  check_counts(unit, "random frames");

  ready_percent[unit] = 40 + test_draw(50);
  $display("block %0d: ready %0d percent", unit, ready_percent[unit]);
  send_paced(unit, 4, 20);
  wait_drained(unit, "random ready");
  ready_percent[unit] = 100;
  check_counts(unit, "random ready");
  check_status(unit, STATUS_STICKY, 0, "random frames");
endtask

task automatic test_random_frames();
  configure_both("pair2", "pair3", 1);
  idle_junk = 1;
  fork
    random_lane(0);
    random_lane(1);
  join
  idle_junk = 0;
endtask

// The output is held at the end of frame held, after its buffer is free, until a later frame has taken
// that buffer and its terms are computed. The frame waiting in the other buffer then starts its column
// pass, which must read its own column start and not the newer frame's.
task automatic hold_after_release(input int unit, input int count, input int held);
  int tag;
  string what;
  what = $sformatf("output held after frame %0d of %0d", held, count);
  tag = next_tag[unit];
  for (int frame = 0; frame < count; frame++) send_frame(unit, frame % case_frame_count[unit], 0, 1);
  while (!(in_frame[unit] && current[unit].tag == tag + held && beat[unit] >= FRAME_BEATS - 20)) @(posedge clk);
  stall_left[unit] = 1000;
  wait_drained(unit, what);
  check_counts(unit, what);
  check_status(unit, STATUS_STICKY, 0, what);
endtask

task automatic stall_lane(input int unit);
  int tag;
  ctrl_write(unit, CTRL_ENABLE);
  hold_after_release(unit, 4, 1);
  hold_after_release(unit, 5, 2);

  // short stalls from each of the first and last beats of a frame
  tag = next_tag[unit];
  for (int frame = 0; frame < 8; frame++) send_frame(unit, frame % case_frame_count[unit], 0, 1);
  for (int frame = 0; frame < 8; frame++) begin
    while (!(in_frame[unit] && current[unit].tag == tag + frame && beat[unit] >= frame)) @(posedge clk);
    stall_left[unit] = 3 + frame;
    while (!(in_frame[unit] && current[unit].tag == tag + frame && beat[unit] >= FRAME_BEATS - 1 - frame)) @(posedge clk);
    stall_left[unit] = 2 + frame;
  end
  wait_drained(unit, "short stalls");
  check_counts(unit, "short stalls");
  check_status(unit, STATUS_STICKY, 0, "short stalls");
endtask

task automatic test_stalls();
  configure_both("pair0", "pair1", 0);
  fork
    stall_lane(0);
    stall_lane(1);
  join
endtask

// the rows of the frame admission table on the lane of each block
task automatic admission_lane(input int unit);
  int length;
  clear_status_and_counts(unit);

  // first while ENABLE is 0
  send_ignored(unit, 0, FRAME_WORDS, FRAME_WORDS - 1);
  push_idle(unit, 300);
  wait_lane_empty(unit);
  check_counts(unit, "frame while disabled");
  check_status(unit, 32'h0f0f, 32'h1, "frame while disabled");
  ctrl_write(unit, CTRL_ENABLE);

  // words without first outside a frame
  for (int index = 0; index < 30; index++) begin
    push_word(unit, 16'(test_draw(65536)), 1'b0, test_draw(4) == 0);
    push_idle(unit, test_draw(10));
  end
  wait_lane_empty(unit);
  wait_cycles(50);
  check_counts(unit, "words outside a frame");
  check_status(unit, 32'h0f0f, 0, "words outside a frame");

  // a frame of one word, first and last together, takes no buffer
  frames_in_model[unit]++;
  drop_malformed_model[unit]++;
  push_word(unit, 16'h0123, 1'b1, 1'b1);
  push_idle(unit, 50);
  wait_lane_empty(unit);
  check_counts(unit, "one-word frame");
  check_status(unit, 32'h0f0f, 32'h1 << STATUS_MALFORMED, "one-word frame");
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  check_status(unit, STATUS_STICKY, 0, "status cleared");

  // a truncated frame followed at once by a good frame, which takes the freed buffer
  frames_in_model[unit]++;
  drop_malformed_model[unit]++;
  push_frame(unit, 1, 1002, -1, 0, length);
  send_frame(unit, 0, 0, 1);

  // last before pixel 4095, with more words and another last behind it
  frames_in_model[unit]++;
  drop_malformed_model[unit]++;
  push_frame(unit, 1, 102, 101, 0, length);
  for (int index = 0; index < 100; index++) push_word(unit, 16'(test_draw(65536)), 1'b0, index == 50);
  push_idle(unit, 100);

  // pixel 4095 without last, then a word with last
  frames_in_model[unit]++;
  drop_malformed_model[unit]++;
  push_frame(unit, 0, FRAME_WORDS, -1, 0, length);
  push_word(unit, 16'(test_draw(65536)), 1'b0, 1'b1);
  push_idle(unit, 300);
  send_frame(unit, 1, 0, 1);
  wait_drained(unit, "malformed frames");
  check_counts(unit, "malformed frames");
  check_status(unit, 32'h0f0f, 32'h1 << STATUS_MALFORMED, "malformed frames");
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // no free buffer while the output is held: a run of 600 firsts is 600 frames dropped
  ready_percent[unit] = 0;
  send_frame(unit, 0, 0, 1);
  send_frame(unit, 1, 0, 1);
  for (int index = 0; index < 600; index++) push_word(unit, 16'(test_draw(65536)), 1'b1, 1'b0);
  drop_no_buffer_model[unit] += 600;
  push_idle(unit, 100);
  wait_lane_empty(unit);
  check_status(unit, STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_NO_BUFFER), "no free buffer");
  expect_reg(unit, REG_DROP_NO_BUFFER, 600, "600 firsts without a buffer");
  ready_percent[unit] = 100;
  wait_drained(unit, "no free buffer");
  check_counts(unit, "no free buffer");
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // a frame cut off by a stopped detector keeps the block busy until aborted
  frames_in_model[unit]++;
  drop_abort_model[unit]++;
  push_frame(unit, 0, 2002, -1, 0, length);
  wait_lane_empty(unit);
  wait_cycles(100);
  check_status(unit, 32'h3, 32'h2, "frame cut off");
  ctrl_write(unit, 0);
  wait_cycles(300);
  check_status(unit, 32'h3, 32'h2, "frame cut off, ENABLE clear");
  ctrl_write(unit, CTRL_ABORT);
  wait_idle(unit, "abort");
  check_counts(unit, "abort");
  check_status(unit, 32'h0f0f, (32'h1 << STATUS_ABORTED) | 32'h1, "abort");

  // abort with no frame being received
  ctrl_write(unit, CTRL_ENABLE | CTRL_ABORT | CTRL_CLEAR_STATUS);
  wait_cycles(100);
  check_counts(unit, "abort with no frame");
  check_status(unit, STATUS_STICKY, 0, "abort with no frame");
  send_frame(unit, 1, 0, 1);
  wait_drained(unit, "frame after abort");
  check_counts(unit, "frame after abort");
  clear_status_and_counts(unit);
  check_counts(unit, "counts cleared");
endtask

task automatic test_admission();
  configure_both("pair0", "pair1", 0);
  idle_junk = 1;
  fork
    admission_lane(0);
    admission_lane(1);
  join
  idle_junk = 0;
endtask

// CTRL read twice with cfg_wdata set to other values, so that a read taken as a write shows
task automatic read_ctrl(input int unit, input logic [31:0] junk, input logic [31:0] value, input string what);
  logic [31:0] data;
  bit acknowledged;
  repeat (2) begin
    cfg_access(unit, 1'b0, REG_CTRL, junk, data, acknowledged);
    if (data !== value) fail($sformatf("block %0d, %s: CTRL reads %h, expected %h", unit, what, data, value));
  end
endtask

// register map, refusals while busy, and a reconfiguration with traffic on the lane
task automatic config_lane(input int unit);
  logic [31:0] data;
  logic [31:0] value;
  logic [31:0] coef_position;
  logic [7:0] address;
  logic [7:0] unlisted [6] = '{8'h08, 8'h0f, 8'h1a, 8'h22, 8'h7f, 8'hff};
  int first_frame;

  // reset values
  expect_reg(unit, REG_CTRL, 0, "CTRL after reset");
  check_status(unit, 32'h0f0f, 32'h1, "STATUS after reset");
  check_counts(unit, "after reset");
  foreach (MATRIX_ADDRESS[index]) expect_reg(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index], "after reset");
  expect_reg(unit, REG_COEF_ADDR, 0, "COEF_ADDR after reset");

  // unlisted addresses read 0 and ignore writes, read-only registers ignore writes
  foreach (unlisted[index]) begin
    cfg_write(unit, unlisted[index], 32'hffff_ffff);
    expect_reg(unit, unlisted[index], 0, "unlisted address");
  end
  for (address = REG_ID; address <= REG_DROP_ABORT; address++)
    if (address != REG_CTRL) cfg_write(unit, address, 32'h5a5a_5a5a);
  expect_reg(unit, REG_ID, {24'h4757_01, 8'(taps)}, "ID after a write");
  check_status(unit, 32'h0f0f, 32'h1, "STATUS after writes");
  check_counts(unit, "counters after writes");

  // width of the read-write registers
  foreach (MATRIX_ADDRESS[index]) begin
    value = draw(test_random);
    cfg_write(unit, MATRIX_ADDRESS[index], value);
    if (MATRIX_ADDRESS[index] != REG_SHIFT_X0 && MATRIX_ADDRESS[index] != REG_SHIFT_Y0) value[31:16] = 16'd0;
    expect_reg(unit, MATRIX_ADDRESS[index], value, "register read back");
  end
  foreach (MATRIX_ADDRESS[index]) cfg_write(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index]);

  // action bits read 0
  ctrl_write(unit, CTRL_ENABLE | CTRL_CLEAR_STATUS | CTRL_CLEAR_COUNTS);
  read_ctrl(unit, 32'hffff_fffe, 1, "CTRL with ENABLE");
  check_status(unit, 32'h1, 32'h0, "not idle while enabled");
  ctrl_write(unit, 0);
  read_ctrl(unit, 32'hffff_ffff, 0, "CTRL cleared");
  wait_idle(unit, "CTRL cleared");
  check_counts(unit, "CTRL cleared");

  // coefficient address steps
  cfg_write(unit, REG_COEF_ADDR, (5 << 3) | (taps - 1));
  cfg_write(unit, REG_COEF_DATA, 32'h1234);
  expect_reg(unit, REG_COEF_ADDR, 6 << 3, "address after the last tap");
  cfg_write(unit, REG_COEF_ADDR, (63 << 3) | (taps - 1));
  cfg_read(unit, REG_COEF_DATA, data);
  expect_reg(unit, REG_COEF_ADDR, 32'h200, "address after the row table");
  cfg_write(unit, REG_COEF_ADDR, 32'h200 | (63 << 3) | (taps - 1));
  cfg_read(unit, REG_COEF_DATA, data);
  expect_reg(unit, REG_COEF_ADDR, 0, "address after the column table");
  cfg_write(unit, REG_COEF_ADDR, (5 << 3) | (taps - 1));
  expect_reg(unit, REG_COEF_DATA, 32'h1234, "coefficient read back");

  // traffic, with accesses while busy
  load_case(unit, unit == 0 ? "pair0" : "pair1");
  configure_case(unit, 1);
  ctrl_write(unit, CTRL_ENABLE);
  first_frame = firsts_scheduled[unit] + 1;
  for (int frame = 0; frame < 2; frame++) send_frame(unit, frame, 0, 1);
  wait_frame_started(unit, first_frame);
  wait_lane_sent(unit, 200);
  cfg_write(unit, REG_ROW_STEP, 32'h1111);
  check_status(unit, 32'h1 << STATUS_REFUSED, 32'h1 << STATUS_REFUSED, "write while busy");
  expect_reg(unit, REG_ROW_STEP, case_register(unit, REG_ROW_STEP), "ROW_STEP after a refused write");
  cfg_write(unit, REG_SHIFT_Y0, 32'h0123_4567);
  expect_reg(unit, REG_SHIFT_Y0, case_register(unit, REG_SHIFT_Y0), "SHIFT_Y0 after a refused write");
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  repeat (3) check_status(unit, STATUS_STICKY, 0, "status cleared while busy");
  cfg_read(unit, REG_COEF_ADDR, coef_position);
  expect_reg(unit, REG_COEF_DATA, 0, "coefficient read while busy");
  check_status(unit, 32'h1 << STATUS_REFUSED, 32'h1 << STATUS_REFUSED, "coefficient read while busy");
  expect_reg(unit, REG_COEF_ADDR, coef_position, "COEF_ADDR after a refused read");
  cfg_write(unit, REG_COEF_DATA, 32'h7fff);
  cfg_write(unit, REG_COEF_ADDR, coef_position ^ 32'h155);
  expect_reg(unit, REG_COEF_ADDR, coef_position, "COEF_ADDR after refused writes");
  check_case_registers(unit, "registers while busy");
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  check_status(unit, STATUS_STICKY, 0, "status cleared again while busy");

  // counters cleared while busy, away from frame boundaries
  while (!(in_frame[unit] && beat[unit] >= 1000 && beat[unit] < 2000)) @(posedge clk);
  cfg_write(unit, REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_COUNTS);
  frames_in_model[unit] = 0;
  frames_out_model[unit] = 0;

  // disable while a frame is received, which completes while the next is ignored, and drain
  wait_lane_empty(unit);
  first_frame = firsts_scheduled[unit] + 1;
  send_frame(unit, 0, 0, 1);
  send_ignored(unit, 1, FRAME_WORDS, FRAME_WORDS - 1);
  wait_frame_started(unit, first_frame);
  wait_lane_sent(unit, 1500);
  ctrl_write(unit, 0);
  check_status(unit, 32'h1 << STATUS_REFUSED, 0, "ENABLE cleared while busy");
  wait_drained(unit, "disable during traffic");
  wait_idle(unit, "disable during traffic");
  check_counts(unit, "disable during traffic");

  // the refused coefficient write changed nothing
  for (int index = 0; index < 2 * 64 * taps; index++) begin
    if (coef_address(index) == coef_position) begin
      cfg_write(unit, REG_COEF_ADDR, coef_position);
      expect_reg(unit, REG_COEF_DATA, {16'd0, case_coef[unit][index]}, "coefficient after a refused write");
    end
  end

  // reconfigure and enable again
  reconfigure(unit, unit == 0 ? "pair2" : "pair3", 0);
  ctrl_write(unit, CTRL_ENABLE);
  for (int frame = 0; frame < 2; frame++) send_frame(unit, frame, 0, 1);
  wait_drained(unit, "after reconfiguration");
  check_counts(unit, "after reconfiguration");
  check_status(unit, STATUS_STICKY, 0, "after reconfiguration");
endtask

task automatic test_config();
  fork
    config_lane(0);
    config_lane(1);
  join
endtask

task automatic check_reset_values(input int unit, input string what);
  expect_reg(unit, REG_CTRL, 0, what);
  check_status(unit, 32'h0f0f, 32'h1, what);
  check_counts(unit, what);
  foreach (MATRIX_ADDRESS[index]) expect_reg(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index], what);
endtask

// COEF_ADDR after one accepted COEF_DATA access
function automatic logic [31:0] next_coef_addr(input logic [31:0] address);
  logic [2:0] tap;
  logic [5:0] phase;
  logic       pass;
  tap = address[2:0];
  phase = address[8:3];
  pass = address[9];
  if (int'(tap) >= taps - 1) begin
    tap = 0;
    if (phase == 6'd63) pass = ~pass;
    phase = phase + 6'd1;
  end else begin
    tap = tap + 3'd1;
  end
  return {22'd0, pass, phase, tap};
endfunction

// the access in the first cfg_clk cycle after a reset, a coefficient read that moves COEF_ADDR by exactly one
task automatic access_after_reset(input int unit, input logic [31:0] address_before, input string what);
  logic [31:0] data;
  cfg_read(unit, REG_COEF_DATA, data);
  if (address_before == 0 && data !== {16'd0, case_coef[unit][0]})
    fail($sformatf("block %0d, %s: coefficient 0 reads %h, expected %h", unit, what, data, case_coef[unit][0]));
  expect_reg(unit, REG_COEF_ADDR, next_coef_addr(address_before), {what, ": COEF_ADDR after one coefficient read"});
endtask

// after a core reset: reset values, the registers of the case again, and frames through
task automatic recover_lane(input int unit, input int frames, input string what);
  cfg_write(unit, REG_COEF_ADDR, 0);
  check_reset_values(unit, {"after ", what});
  restore_registers(unit);
  ctrl_write(unit, CTRL_ENABLE);
  for (int frame = 0; frame < frames; frame++) send_frame(unit, frame % case_frame_count[unit], 0, 1);
  wait_drained(unit, {"after ", what});
  check_counts(unit, {"after ", what});
endtask

task automatic traffic_both(input int frames);
  int start [2];
  for (int unit = 0; unit < 2; unit++) begin
    start[unit] = firsts_scheduled[unit] + 1;
    for (int frame = 0; frame < frames; frame++) send_frame(unit, frame % case_frame_count[unit], 0, 1);
  end
  for (int unit = 0; unit < 2; unit++) wait_frame_started(unit, start[unit] + 1);
  wait_lane_sent(1, 1500);
endtask

task automatic reads_across_core_resets(input int unit, input int count);
  logic [31:0] data;
  bit acknowledged;
  int cut = 0;
  for (int index = 0; index < count; index++) begin
    cfg_access(unit, 1'b0, REG_ID, draw(test_random), data, acknowledged);
    if (!acknowledged) fail($sformatf("block %0d: read of ID not acknowledged across core resets", unit));
    if (data === 32'd0) cut++;
    else if (data !== {24'h4757_01, 8'(taps)}) fail($sformatf("block %0d: ID reads %h across core resets", unit, data));
    cfg_write(unit, REG_COEF_ADDR, 32'(test_draw(1024)));
  end
  $display("block %0d: %0d of %0d reads of ID cut by a core reset", unit, cut, count);
endtask

task automatic check_rdata_cleared(input string what);
  for (int unit = 0; unit < 2; unit++)
    if (cfg_ack[unit] !== 1'b0 || cfg_rdata[32 * unit +: 32] !== 32'd0)
      fail($sformatf("block %0d, %s: cfg_ack %b cfg_rdata %h", unit, what, cfg_ack[unit], cfg_rdata[32 * unit +: 32]));
endtask

task automatic test_resets();
  logic [31:0] data [2];
  bit acknowledged [2];
  configure_both("pair0", "pair1", 0);
  fork
    ctrl_write(0, CTRL_ENABLE);
    ctrl_write(1, CTRL_ENABLE);
  join

  // configuration reset alone in mid-traffic, which the registers and frames of both cores survive
  traffic_both(4);
  fork
    cfg_access(0, 1'b0, REG_FRAMES_IN, 0, data[0], acknowledged[0]);
    cfg_access(1, 1'b0, REG_FRAMES_IN, 0, data[1], acknowledged[1]);
    begin
      #(5 * cfg_period_ns + 3.0);
      cfg_reset(40.0);
      fork
        expect_reg(0, REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
        expect_reg(1, REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
      join
    end
  join
  fork
    begin
      expect_reg(0, REG_CTRL, 1, "CTRL after a configuration reset");
      check_case_registers(0, "registers after a configuration reset");
      check_status(0, STATUS_STICKY, 0, "status after a configuration reset");
      wait_drained(0, "configuration reset in traffic");
      check_counts(0, "configuration reset in traffic");
    end
    begin
      expect_reg(1, REG_CTRL, 1, "CTRL after a configuration reset");
      check_case_registers(1, "registers after a configuration reset");
      check_status(1, STATUS_STICKY, 0, "status after a configuration reset");
      wait_drained(1, "configuration reset in traffic");
      check_counts(1, "configuration reset in traffic");
    end
  join

  // core reset alone in mid-traffic loses the frames of both blocks and resets their registers
  traffic_both(4);
  core_reset(60.0);
  fork
    begin
      access_after_reset(0, 0, "core reset in traffic");
      recover_lane(0, 2, "a core reset in traffic");
    end
    begin
      access_after_reset(1, 0, "core reset in traffic");
      recover_lane(1, 2, "a core reset in traffic");
    end
  join

  // both resets at their minimum lengths in mid-traffic
  traffic_both(4);
  fork
    core_reset(60.0);
    begin
      cfg_reset(40.0);
      fork
        access_after_reset(0, 0, "both resets in traffic");
        access_after_reset(1, 0, "both resets in traffic");
      join
    end
  join
  fork
    begin
      recover_lane(0, 1, "both resets in traffic");
      ctrl_write(0, 0);
      wait_idle(0, "after both resets");
    end
    begin
      recover_lane(1, 1, "both resets in traffic");
      ctrl_write(1, 0);
      wait_idle(1, "after both resets");
    end
  join

  // in scan mode the reset pins act at once; the last read leaves ID on cfg_rdata
  fork
    expect_reg(0, REG_ID, {24'h4757_01, 8'(taps)}, "ID before scan mode");
    expect_reg(1, REG_ID, {24'h4757_01, 8'(taps)}, "ID before scan mode");
  join
  scan_mode = 1'b1;
  wait_cycles(10);
  for (int unit = 0; unit < 2; unit++)
    if (cfg_rdata[32 * unit +: 32] !== {24'h4757_01, 8'(taps)})
      fail($sformatf("block %0d: cfg_rdata %h after entering scan mode", unit, cfg_rdata[32 * unit +: 32]));
  @(posedge cfg_clk);
  #3.0;
  cfg_rst_n = 1'b0;
  cfg_rst_n_moved = $realtime;
  #1.0;
  check_rdata_cleared("configuration reset in scan mode");
  #39.0;
  cfg_rst_n = 1'b1;
  fork
    access_after_reset(0, 0, "configuration reset in scan mode");
    access_after_reset(1, 0, "configuration reset in scan mode");
  join
  fork
    cfg_write(0, REG_COEF_ADDR, 12);
    cfg_write(1, REG_COEF_ADDR, 12);
  join
  core_reset(60.0);
  fork
    access_after_reset(0, 0, "core reset in scan mode");
    access_after_reset(1, 0, "core reset in scan mode");
  join
  wait_cycles(10);
  scan_mode = 1'b0;
  fork
    recover_lane(0, 1, "resets in scan mode");
    recover_lane(1, 1, "resets in scan mode");
  join

  // core resets at random times while both register ports run
  fork
    begin
      for (int index = 0; index < 12; index++) begin
        #(100.0 + test_draw(3000));
        core_reset(60.0 + test_draw(400));
      end
    end
    reads_across_core_resets(0, 80);
    reads_across_core_resets(1, 80);
  join
  fork
    recover_lane(0, 1, "random core resets");
    recover_lane(1, 1, "random core resets");
  join
endtask

// full input rate without stalls
task automatic test_workload();
  int latency;
  int interval;
  int worst_latency = 0;
  int worst_interval = 0;
  load_case("workload");
  configure_case(0);
  ctrl_write(CTRL_ENABLE);
  input_last_cycle.delete();
  output_last_cycle.delete();
  for (int frame = 0; frame < case_frame_count; frame++) send_frame(frame, 0, 0, 1);
  wait_drained("workload");

  if (input_last_cycle.size() != case_frame_count || output_last_cycle.size() != case_frame_count) begin
    fail($sformatf("workload: %0d frames in and %0d out measured", input_last_cycle.size(), output_last_cycle.size()));
  end else begin
    for (int frame = 0; frame < case_frame_count; frame++) begin
      latency = int'(output_last_cycle[frame] - input_last_cycle[frame]);
      if (latency > worst_latency) worst_latency = latency;
      if (frame > 0) begin
        interval = int'(output_last_cycle[frame] - output_last_cycle[frame - 1]);
        if (interval > worst_interval) worst_interval = interval;
      end
      $display("frame %0d: last pixel in at cycle %0d, out at cycle %0d, latency %0d", frame, input_last_cycle[frame],
               output_last_cycle[frame], latency);
    end
    $display("FIGURE frame_cycles %0d", worst_interval);
    $display("FIGURE latency_cycles %0d", worst_latency);
  end
  check_counts("workload");
  check_status(STATUS_STICKY, 0, "workload");
endtask

// frames at the input rule, paced so that no buffer runs out under back-pressure
task automatic send_paced(input int count, input int holes);
  int start;
  start = frames_checked;
  for (int index = 0; index < count; index++) begin
    wait_lane_empty();
    while (cycle <= last_first_cycle + FRAME_INTERVAL) @(posedge clk);
    if (index >= 2) wait_frames_checked(start + index - 1, "paced frames");
    send_frame(index % case_frame_count, 0, holes, 0);
  end
endtask

bit stalls_running = 0;

task automatic random_stalls();
  while (stalls_running) begin
    wait_cycles(1 + test_draw(3000));
    stall_left = 20 + test_draw(2500);
  end
endtask

// random matrices, shifts, gains, coefficients and headers against the model
task automatic test_random_frames();
  reconfigure("random1", 1);
  ctrl_write(CTRL_ENABLE);
  for (int frame = 0; frame < case_frame_count; frame++) send_frame(frame, 0, 0, 1);
  wait_drained("random1");
  check_counts("random1");

  // random ready, idle cycles inside frames and junk on idle words
  reconfigure("random2", 0);
  ctrl_write(CTRL_ENABLE);
  idle_junk = 1;
  ready_percent = 30 + test_draw(60);
  $display("random2: ready %0d percent", ready_percent);
  send_paced(2 * case_frame_count, 20);
  wait_drained("random2");
  check_counts("random2");

  // long stalls at random times
  reconfigure("random3", 0);
  ctrl_write(CTRL_ENABLE);
  ready_percent = 100;
  stalls_running = 1;
  fork
    random_stalls();
  join_none
  send_paced(2 * case_frame_count, 5);
  wait_drained("random3");
  stalls_running = 0;
  wait_cycles(3000);
  idle_junk = 0;
  check_counts("random3");
  check_status(STATUS_STICKY, 0, "random frames");
endtask

// identity, mirrored and minifying rows, terms at their limits and positions far outside, at full input rate
task automatic test_warp();
  string names [4] = '{"identity", "mirror", "extremes", "far"};
  foreach (names[index]) begin
    reconfigure(names[index], 0);
    ctrl_write(CTRL_ENABLE);
    for (int frame = 0; frame < case_frame_count; frame++) send_frame(frame, 0, 0, 1);
    // long header gaps put row 0 right behind scan y; odd and even ones move scan x against the descan steps
    if (names[index] == "mirror")
      for (int frame = 0; frame < case_frame_count; frame++) send_frame(frame, 253 + frame % 2, 0, 1);
    wait_drained(names[index]);
    check_counts(names[index]);
  end
  check_status(STATUS_STICKY, 0, "warp");
endtask

// frame n stretched to end just before n+1, n+2 at the minimum interval, and a stall in frame n's output
int stall_beat = 1000;

task automatic worst_pattern(input int stall, input bit dropped);
  int tag;
  int length;
  clear_status_and_counts();
  tag = next_tag;
  send_frame(0, 254, 0, 1);
  send_frame(1, 0, 0, 1);
  if (dropped) begin
    push_frame(2, FRAME_WORDS, FRAME_WORDS - 1, 0, 0, length);
    push_idle(FRAME_INTERVAL - length);
    drop_no_buffer_model++;
  end else begin
    send_frame(2, 0, 0, 1);
  end
  send_frame(3, 0, 0, 0);

  while (!(in_frame && current.tag == tag && beat >= stall_beat)) @(posedge clk);
  stall_left = stall;
  wait_drained($sformatf("stall of %0d cycles", stall));
  check_counts($sformatf("stall of %0d cycles", stall));
  check_status(32'h1 << STATUS_NO_BUFFER, 32'(dropped) << STATUS_NO_BUFFER, $sformatf("stall of %0d cycles", stall));
endtask

task automatic test_margin();
  int stall;
  reconfigure("workload", 0);
  ctrl_write(CTRL_ENABLE);
  void'($value$plusargs("stall_beat=%d", stall_beat));
  if ($value$plusargs("stall=%d", stall)) begin
    worst_pattern(stall, 0);
    $display("stall of %0d cycles: %0d errors", stall, errors);
    return;
  end

  // row terms: scan y 255 cycles after first, then words on every cycle
  for (int frame = 0; frame < 4; frame++) send_frame(frame, 254, 0, 1);
  wait_drained("row terms");
  check_counts("row terms");

  worst_pattern(STALL_MARGIN_CYCLES, 0);
  worst_pattern(STALL_MARGIN_CYCLES + 20, 1);

  // three frames admitted above, so frame n now starts in the other buffer
  worst_pattern(STALL_MARGIN_CYCLES, 0);
endtask

// the output held after frame n has freed its buffer until n+1 and n+2 are both written, so that the
// older of two written frames must leave first; done twice, so that the older one is once in each buffer
task automatic test_order();
  int tag;
  reconfigure("workload", 0);
  ctrl_write(CTRL_ENABLE);
  tag = next_tag;
  for (int frame = 0; frame < 3; frame++) send_frame(frame, 0, 0, 1);
  for (int held = 0; held < 2; held++) begin
    while (!(in_frame && current.tag == tag + held && beat >= FRAME_BEATS - 50)) @(posedge clk);
    stall_left = 5000;
    if (held == 1) send_frame(3, 0, 0, 0);
    wait_cycles(4900);
    check_status(STATUS_BUFFERS | 32'h2, STATUS_BUFFERS, $sformatf("two frames written behind held frame %0d", held));
  end
  wait_drained("two frames written behind a held one");
  check_counts("two frames written behind a held one");
  check_status(STATUS_STICKY, 0, "two frames written behind a held one");
endtask

// the rows of the frame admission table
task automatic test_admission();
  int early_cuts [6] = '{1, 2, 3, 40, 130, 300};
  int length;
  int checked;
  reconfigure("workload", 0);
  clear_status_and_counts();
  idle_junk = 1;

  // first while ENABLE is 0
  send_ignored(0, FRAME_WORDS, FRAME_WORDS - 1);
  push_idle(300);
  wait_lane_empty();
  check_counts("frame while disabled");
  check_status(32'h3 | STATUS_STICKY, 32'h1, "frame while disabled");

  // enable inside an ignored frame, then a first inside it
  send_ignored(1, 2000, -1);
  wait_lane_sent(300);
  ctrl_write(CTRL_ENABLE);
  wait_lane_empty();
  send_frame(2, 0, 0, 1);
  wait_drained("enable inside an ignored frame");
  check_counts("enable inside an ignored frame");

  // words without first outside a frame
  for (int index = 0; index < 40; index++) begin
    push_word(16'(test_draw(65536)), 1'b0, test_draw(4) == 0, 1'b0);
    push_idle(test_draw(20));
  end
  wait_lane_empty();
  wait_cycles(100);
  check_counts("words outside a frame");
  check_status(STATUS_STICKY | 32'h2, 0, "words outside a frame");

  // no free buffer while the output is held, then a first inside the dropped frame starts a new frame
  ready_percent = 0;
  send_frame(0, 0, 0, 1);
  send_frame(1, 0, 0, 1);
  send_ignored(2, 2000, -1);
  drop_no_buffer_model++;
  wait_lane_empty();
  wait_cycles(200);
  check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_NO_BUFFER), "no free buffer");
  checked = frames_checked;
  ready_percent = 100;
  wait_frames_checked(checked + 1, "no free buffer");
  send_frame(3, 0, 0, 1);
  wait_drained("no free buffer");
  check_counts("no free buffer");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  check_status(STATUS_STICKY, 0, "status cleared");

  // a truncated frame followed at once by a good frame, which takes the freed buffer
  ready_percent = 0;
  send_frame(4, 0, 0, 1);
  frames_in_model++;
  drop_malformed_model++;
  push_frame(5, 1002, -1, 0, 0, length);
  send_frame(0, 0, 0, 1);
  wait_lane_empty();
  wait_cycles(200);
  check_status(STATUS_STICKY, 32'h1 << STATUS_MALFORMED, "truncated frame");
  ready_percent = 100;
  wait_drained("truncated frame then a good one");
  check_counts("truncated frame then a good one");

  // frames cut soon after their header, each followed at once by the next
  foreach (early_cuts[index]) begin
    frames_in_model++;
    drop_malformed_model++;
    push_frame(index % case_frame_count, early_cuts[index], -1, 0, 0, length);
  end
  send_frame(2, 0, 0, 1);
  wait_drained("frames cut soon after their header");
  check_counts("frames cut soon after their header");

  // last before pixel 4095, with more words and another last behind it
  frames_in_model++;
  drop_malformed_model++;
  push_frame(1, 102, 101, 0, 0, length);
  for (int index = 0; index < 300; index++) push_word(16'(test_draw(65536)), 1'b0, index == 150, 1'b0);
  push_idle(100);

  // a frame of one word, first and last together
  frames_in_model++;
  drop_malformed_model++;
  push_word(16'h0123, 1'b1, 1'b1, 1'b0);
  push_idle(100);

  // pixel 4095 without last, then words with last
  frames_in_model++;
  drop_malformed_model++;
  push_frame(2, FRAME_WORDS, -1, 0, 0, length);
  for (int index = 0; index < 3; index++) push_word(16'(test_draw(65536)), 1'b0, 1'b1, 1'b0);
  push_idle(300);
  send_frame(3, 0, 0, 1);
  wait_drained("malformed frames");
  check_counts("malformed frames");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // a one-word frame in buffer 1 while buffer 0 is held, then a good frame on the next word, which takes buffer 1
  ready_percent = 0;
  send_frame(4, 0, 0, 1);
  frames_in_model++;
  drop_malformed_model++;
  push_word(16'h0456, 1'b1, 1'b1, 1'b0);
  send_frame(5, 0, 0, 1);
  wait_lane_empty();
  wait_cycles(200);
  check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_MALFORMED), "one-word frame beside a held one");
  ready_percent = 100;
  wait_drained("one-word frame beside a held one");
  check_counts("one-word frame beside a held one");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // the same with buffer 1 held, which the output stops on once the frame in buffer 0 has left
  ready_percent = 100;
  checked = frames_checked;
  send_frame(2, 0, 0, 1);
  send_frame(3, 0, 0, 1);
  wait_frames_checked(checked + 1, "frame in buffer 0 out");
  ready_percent = 0;
  frames_in_model++;
  drop_malformed_model++;
  push_word(16'h0789, 1'b1, 1'b1, 1'b0);
  send_frame(4, 0, 0, 1);
  wait_lane_empty();
  wait_cycles(200);
  check_status(STATUS_BUFFERS | STATUS_STICKY, STATUS_BUFFERS | (32'h1 << STATUS_MALFORMED), "one-word frame beside buffer 1 held");
  ready_percent = 100;
  wait_drained("one-word frame beside buffer 1 held");
  check_counts("one-word frame beside buffer 1 held");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // a frame dropped from buffer 1 while buffer 0 is held frees buffer 1
  ready_percent = 0;
  send_frame(1, 0, 0, 1);
  frames_in_model++;
  drop_malformed_model++;
  push_frame(2, 500, 499, 0, 0, length);
  push_idle(100);
  wait_lane_empty();
  check_status(STATUS_BUFFERS | 32'h3, 32'h4, "frame dropped from buffer 1");
  ready_percent = 100;
  wait_drained("frame dropped from buffer 1");
  check_counts("frame dropped from buffer 1");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);

  // abort with no frame being received
  ctrl_write(CTRL_ENABLE | CTRL_ABORT);
  wait_cycles(100);
  check_counts("abort with no frame");
  check_status(STATUS_STICKY, 0, "abort with no frame");

  // ENABLE cleared during a frame, which completes while the next is ignored
  send_frame(4, 0, 0, 1);
  send_ignored(5, FRAME_WORDS, FRAME_WORDS - 1);
  wait_lane_sent(1000);
  ctrl_write(0);
  wait_drained("disable during a frame");
  check_counts("disable during a frame");
  wait_idle("disable during a frame");

  // a frame cut off by a stopped detector keeps the block busy until aborted
  ctrl_write(CTRL_ENABLE);
  frames_in_model++;
  drop_abort_model++;
  push_frame(0, 2002, -1, 0, 0, length);
  wait_lane_empty();
  idle_junk = 0;
  wait_cycles(100);
  check_status(32'h3, 32'h2, "frame cut off");
  ctrl_write(0);
  repeat (4) begin
    check_status(32'h1, 32'h0, "frame cut off, ENABLE clear");
    wait_cycles(500);
  end
  ctrl_write(CTRL_ABORT);
  wait_idle("abort");
  check_counts("abort");
  check_status(STATUS_STICKY | 32'h3, (32'h1 << STATUS_ABORTED) | 32'h1, "abort");

  // ABORT on the last pixel of row 0 and on the cycles around it; each frame leaves the block idle
  for (int delay = 0; delay < 10; delay++) begin
    ctrl_write(CTRL_ENABLE);
    frames_in_model++;
    drop_abort_model++;
    push_frame(delay % case_frame_count, 65, -1, 0, 0, length);
    wait_lane_empty();
    wait_cycles(20);
    fork
      ctrl_write(CTRL_ABORT);
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        repeat (delay) @(posedge clk);
        push_word(case_frames[(delay % case_frame_count) * FRAME_WORDS + 65], 1'b0, 1'b0, 1'b0);
      end
    join
    wait_idle($sformatf("abort %0d cycles after the request", delay));
  end
  check_counts("aborts around the end of row 0");

  // ABORT on the scan y word and the cycles around it; the next frame takes the freed buffer at once
  // and sends its scan y late, and must still leave with its own header and terms
  ctrl_write(CTRL_ENABLE);
  for (int delay = 0; delay < 10; delay++) begin
    frames_in_model++;
    drop_abort_model++;
    push_word(case_frames[(delay % case_frame_count) * FRAME_WORDS], 1'b1, 1'b0, 1'b0);
    wait_lane_empty();
    wait_cycles(20);
    fork
      ctrl_write(CTRL_ENABLE | CTRL_ABORT);
      begin
        wait (cfg_req === 1'b1);
        @(posedge cfg_clk);
        repeat (delay) @(posedge clk);
        push_word(case_frames[(delay % case_frame_count) * FRAME_WORDS + 1], 1'b0, 1'b0, 1'b0);
        push_idle(3);
        send_frame((delay + 1) % case_frame_count, 40, 0, 1);
      end
    join
    wait_drained($sformatf("abort %0d cycles after the request, near scan y", delay));
  end
  check_counts("aborts around scan y");

  reconfigure("identity", 0);
  ctrl_write(CTRL_ENABLE);
  send_frame(1, 0, 0, 1);
  wait_drained("frame after abort");
  check_counts("frame after abort");
  clear_status_and_counts();
  check_counts("counts cleared");
  check_status(STATUS_STICKY, 0, "status cleared");
endtask

task automatic wait_output_mid_frame();
  while (!(in_frame && beat >= 1000 && beat < 2000)) @(posedge clk);
endtask

// register map, refusals while busy, and a reconfiguration with traffic on the lane
task automatic test_config();
  logic [31:0] data;
  logic [31:0] value;
  logic [7:0] address;
  logic [7:0] unlisted [10] = '{8'h08, 8'h0f, 8'h1a, 8'h1f, 8'h22, 8'h23, 8'h40, 8'h7f, 8'h80, 8'hff};
  int first_frame;
  logic [31:0] coef_position;

  // reset values
  expect_reg(REG_CTRL, 0, "CTRL after reset");
  check_status(32'h0f0f, 32'h1, "STATUS after reset");
  check_counts("after reset");
  foreach (MATRIX_ADDRESS[index]) expect_reg(MATRIX_ADDRESS[index], MATRIX_RESET[index], "after reset");
  expect_reg(REG_COEF_ADDR, 0, "COEF_ADDR after reset");

  // unlisted addresses read 0 and ignore writes
  foreach (unlisted[index]) begin
    cfg_write(unlisted[index], 32'hffff_ffff);
    expect_reg(unlisted[index], 0, "unlisted address");
  end

  // read-only registers ignore writes
  for (address = REG_ID; address <= REG_DROP_ABORT; address++)
    if (address != REG_CTRL) cfg_write(address, 32'h5a5a_5a5a);
  expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "ID after a write");
  check_status(32'h0f0f, 32'h1, "STATUS after a write");
  check_counts("counters after a write");

  // width of the read-write registers
  foreach (MATRIX_ADDRESS[index]) begin
    value = draw(test_random);
    cfg_write(MATRIX_ADDRESS[index], value);
    if (MATRIX_ADDRESS[index] != REG_SHIFT_X0 && MATRIX_ADDRESS[index] != REG_SHIFT_Y0) value[31:16] = 16'd0;
    expect_reg(MATRIX_ADDRESS[index], value, "register read back");
  end
  foreach (MATRIX_ADDRESS[index]) cfg_write(MATRIX_ADDRESS[index], MATRIX_RESET[index]);
  foreach (unlisted[index]) expect_reg(unlisted[index], 0, "unlisted address after writes");

  // action bits read 0
  ctrl_write(CTRL_ENABLE | CTRL_CLEAR_STATUS | CTRL_CLEAR_COUNTS);
  expect_reg(REG_CTRL, 1, "CTRL with ENABLE");
  check_status(32'h1, 32'h0, "not idle while enabled");
  ctrl_write(0);
  expect_reg(REG_CTRL, 0, "CTRL cleared");

  // coefficient address steps
  cfg_write(REG_COEF_ADDR, (5 << 3) | (taps - 1));
  cfg_write(REG_COEF_DATA, 32'h1234);
  expect_reg(REG_COEF_ADDR, 6 << 3, "address after the last tap");
  cfg_write(REG_COEF_ADDR, (63 << 3) | (taps - 1));
  cfg_read(REG_COEF_DATA, data);
  expect_reg(REG_COEF_ADDR, 32'h200, "address after the row table");
  cfg_write(REG_COEF_ADDR, 32'h200 | (63 << 3) | (taps - 1));
  cfg_read(REG_COEF_DATA, data);
  expect_reg(REG_COEF_ADDR, 0, "address after the column table");
  cfg_write(REG_COEF_ADDR, (5 << 3) | (taps - 1));
  expect_reg(REG_COEF_DATA, 32'h1234, "coefficient read back");

  // taps beyond TAPS write nothing and read 0
  if (taps < 8) begin
    cfg_write(REG_COEF_ADDR, (7 << 3) | (taps - 1));
    cfg_write(REG_COEF_DATA, 32'h0f0f);
    cfg_write(REG_COEF_DATA, 32'h1e1e);
    cfg_write(REG_COEF_ADDR, (7 << 3) | taps);
    cfg_write(REG_COEF_DATA, 32'h7777);
    expect_reg(REG_COEF_ADDR, 8 << 3, "address after a tap beyond TAPS");
    cfg_write(REG_COEF_ADDR, (7 << 3) | 7);
    expect_reg(REG_COEF_DATA, 0, "tap beyond TAPS");
    cfg_write(REG_COEF_ADDR, (7 << 3) | (taps - 1));
    expect_reg(REG_COEF_DATA, 32'h0f0f, "last tap beside a write beyond TAPS");
    expect_reg(REG_COEF_DATA, 32'h1e1e, "next phase beside a write beyond TAPS");
  end
  for (int index = 0; index < 8; index++) begin
    value = {16'd0, 16'(draw(test_random))};
    cfg_write(REG_COEF_ADDR, coef_address(index * 97 % (2 * 64 * taps)));
    cfg_write(REG_COEF_DATA, value);
    cfg_write(REG_COEF_ADDR, coef_address(index * 97 % (2 * 64 * taps)));
    expect_reg(REG_COEF_DATA, value, "coefficient read back");
  end

  // traffic, with accesses while busy
  reconfigure("random1", 1);
  ctrl_write(CTRL_ENABLE);
  first_frame = next_first();
  for (int frame = 0; frame < 2; frame++) send_frame(frame, 0, 0, 1);
  wait_frame_started(first_frame);
  cfg_write(REG_ROW_STEP, 32'h1111);
  check_status(32'h1 << STATUS_REFUSED, 32'h1 << STATUS_REFUSED, "write while busy");
  expect_reg(REG_ROW_STEP, case_register(REG_ROW_STEP), "ROW_STEP after a refused write");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  check_status(STATUS_STICKY, 0, "status cleared while busy");
  cfg_read(REG_COEF_ADDR, coef_position);
  expect_reg(REG_COEF_DATA, 0, "coefficient read while busy");
  check_status(32'h1 << STATUS_REFUSED, 32'h1 << STATUS_REFUSED, "coefficient read while busy");
  expect_reg(REG_COEF_ADDR, coef_position, "COEF_ADDR after a refused read");
  cfg_write(REG_COEF_DATA, 32'h7fff);
  cfg_write(REG_COEF_ADDR, coef_position ^ 32'h155);
  expect_reg(REG_COEF_ADDR, coef_position, "COEF_ADDR after refused writes");
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_STATUS);
  check_status(STATUS_STICKY, 0, "status cleared again while busy");

  // counters cleared while busy, away from frame boundaries
  wait_output_mid_frame();
  cfg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_COUNTS);
  frames_in_model = 0;
  frames_out_model = 0;

  // disable while a frame is received, which completes while the next is ignored, and drain
  wait_lane_empty();
  first_frame = next_first();
  send_frame(2, 0, 0, 1);
  send_ignored(0, FRAME_WORDS, FRAME_WORDS - 1);
  wait_frame_started(first_frame);
  wait_lane_sent(1500);
  ctrl_write(0);
  check_status(32'h1 << STATUS_REFUSED, 0, "ENABLE cleared while busy");
  wait_drained("disable during traffic");
  wait_idle("disable during traffic");
  check_counts("disable during traffic");

  // the refused coefficient write changed nothing
  for (int index = 0; index < 2 * 64 * taps; index++) begin
    if (coef_address(index) == coef_position) begin
      cfg_write(REG_COEF_ADDR, coef_position);
      expect_reg(REG_COEF_DATA, {16'd0, case_coef[index]}, "coefficient after a refused write");
    end
  end

  // reconfigure and enable again
  reconfigure("random2", 0);
  ctrl_write(CTRL_ENABLE);
  for (int frame = 0; frame < case_frame_count; frame++) send_frame(frame, 0, 0, 1);
  wait_drained("after reconfiguration");
  check_counts("after reconfiguration");
  check_status(STATUS_STICKY, 0, "after reconfiguration");
endtask

// registers of the loaded case after a core reset, since the coefficient memories keep their content
task automatic restore_registers();
  for (int index = 0; index < case_reg_count; index++) cfg_write(case_regs[index][39:32], case_regs[index][31:0]);
endtask

task automatic check_reset_values(input string what);
  expect_reg(REG_CTRL, 0, what);
  check_status(32'h0f0f, 32'h1, what);
  check_counts(what);
  foreach (MATRIX_ADDRESS[index]) expect_reg(MATRIX_ADDRESS[index], MATRIX_RESET[index], what);
endtask

task automatic wait_receiving(input int number, input int words);
  wait_frame_started(number);
  wait_lane_sent(words);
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

// one access in the first cfg_clk cycle after a reset, a coefficient read that moves COEF_ADDR by exactly one
task automatic access_after_reset(input logic [31:0] address_before, input string what);
  logic [31:0] data;
  cfg_read(REG_COEF_DATA, data);
  if (address_before == 0 && data !== {16'd0, case_coef[0]})
    fail($sformatf("%s: coefficient 0 reads %h, expected %h", what, data, case_coef[0]));
  expect_reg(REG_COEF_ADDR, next_coef_addr(address_before), {what, ": COEF_ADDR after one coefficient read"});
endtask

task automatic test_resets();
  logic [31:0] data;
  bit acknowledged;
  int cut = 0;
  int start;
  reconfigure("workload", 0);
  ctrl_write(CTRL_ENABLE);

  // configuration reset alone in mid-traffic, which the registers and frames of the core survive
  start = next_first();
  for (int frame = 0; frame < 4; frame++) send_frame(frame, 0, 0, 1);
  wait_receiving(start + 1, 1500);
  fork
    cfg_access(1'b0, REG_FRAMES_IN, 0, data, acknowledged);
    begin
      #(5 * cfg_period_ns + 3.0);
      cfg_reset(40.0);
      expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "first access after a configuration reset");
    end
  join
  expect_reg(REG_CTRL, 1, "CTRL after a configuration reset");
  check_case_registers("registers after a configuration reset");
  check_status(STATUS_STICKY, 0, "registers kept across a configuration reset");
  wait_drained("configuration reset in traffic");
  check_counts("configuration reset in traffic");

  // core reset alone in mid-traffic loses the frames and resets the registers
  start = next_first();
  for (int frame = 0; frame < 4; frame++) send_frame(frame, 0, 0, 1);
  wait_receiving(start + 1, 1500);
  core_reset(60.0);
  access_after_reset(0, "core reset in traffic");
  cfg_write(REG_COEF_ADDR, 0);
  check_reset_values("after a core reset in traffic");
  restore_registers();
  ctrl_write(CTRL_ENABLE);
  for (int frame = 0; frame < 2; frame++) send_frame(frame, 0, 0, 1);
  wait_drained("after a core reset");
  check_counts("after a core reset");

  // both resets at their minimum lengths in mid-traffic, with an access that waits for the core
  start = next_first();
  for (int frame = 0; frame < 4; frame++) send_frame(frame, 0, 0, 1);
  wait_receiving(start + 1, 1500);
  fork
    core_reset(60.0);
    begin
      cfg_reset(40.0);
      access_after_reset(0, "both resets in traffic");
    end
  join
  cfg_write(REG_COEF_ADDR, 0);
  check_reset_values("after both resets in traffic");
  restore_registers();
  ctrl_write(CTRL_ENABLE);
  for (int frame = 0; frame < 2; frame++) send_frame(frame, 0, 0, 1);
  wait_drained("after both resets");
  check_counts("after both resets");
  ctrl_write(0);
  wait_idle("after both resets");

  // each reset alone at its minimum length while idle, the configuration reset after a read that leaves rdata set
  cfg_write(REG_COEF_ADDR, 12);
  expect_reg(REG_ID, {24'h4757_01, 8'(taps)}, "ID before a configuration reset");
  cfg_reset(40.0);
  access_after_reset(12, "configuration reset while idle");
  core_reset(60.0);
  access_after_reset(0, "core reset while idle");
  restore_registers();

  // core resets at random times while accesses run
  fork
    begin
      for (int index = 0; index < 16; index++) begin
        #(100.0 + test_draw(3000));
        core_reset(60.0 + test_draw(400));
      end
    end
    begin
      for (int index = 0; index < 120; index++) begin
        cfg_access(1'b0, REG_ID, 0, data, acknowledged);
        if (!acknowledged) fail("read of ID not acknowledged across core resets");
        if (data === 32'd0) cut++;
        else if (data !== {24'h4757_01, 8'(taps)}) fail($sformatf("ID reads %h across core resets", data));
        cfg_write(REG_COEF_ADDR, 32'(test_draw(1024)));
      end
    end
  join
  $display("random core resets: %0d of 120 reads of ID cut", cut);

  // the block still works
  cfg_write(REG_COEF_ADDR, 0);
  check_reset_values("after random core resets");
  restore_registers();
  ctrl_write(CTRL_ENABLE);
  send_frame(2, 0, 0, 1);
  wait_drained("after random core resets");
  check_counts("after random core resets");
endtask

// a reset asserted in each cfg_clk cycle of a coefficient write leaves it done once or not at all
string reset_kinds [4] = '{"core reset", "configuration reset", "both resets", "core reset while the request waits"};

function automatic string reset_kind(input int kind);
  return reset_kinds[kind];
endfunction

int outcome_done = 0;
int outcome_not_done = 0;
int outcome_after = 0;

task automatic sweep_point(input int kind, input int step, input real offset);
  logic [31:0] data;
  logic [31:0] position;
  logic [31:0] seen_zero;
  logic [31:0] seen_first;
  logic [31:0] seen_second;
  logic [15:0] old_zero;
  logic [15:0] old_first;
  logic [15:0] old_second;
  logic [15:0] written;
  bit acknowledged;
  int index;
  string what;
  what = $sformatf("%s %0d cycles and %0.0f ns into a write", reset_kind(kind), step, offset);
  index = 1 + test_draw(2 * 64 * taps - 3);
  old_zero = 16'(draw(test_random));
  old_first = old_zero ^ 16'h00ff;
  old_second = old_zero ^ 16'hff00;
  written = old_zero ^ 16'h0ff0;
  cfg_write(REG_COEF_ADDR, 0);
  cfg_write(REG_COEF_DATA, old_zero);
  cfg_write(REG_COEF_ADDR, coef_address(index));
  cfg_write(REG_COEF_DATA, old_first);
  cfg_write(REG_COEF_DATA, old_second);
  cfg_write(REG_COEF_ADDR, coef_address(index));

  fork
    cfg_access(1'b1, REG_COEF_DATA, written, data, acknowledged);
    begin
      wait (cfg_req === 1'b1);
      #(step * cfg_period_ns + offset);
      if (kind == 0) begin
        core_reset(60.0);
      end else if (kind == 1) begin
        cfg_reset(40.0);
        cfg_read(REG_COEF_ADDR, position);
      end else begin
        fork
          core_reset(60.0);
          begin
            cfg_reset(40.0);
            cfg_read(REG_COEF_ADDR, position);
          end
        join
      end
    end
  join
  if (kind == 0) begin
    if (!acknowledged) fail({what, ": not acknowledged"});
    cfg_read(REG_COEF_ADDR, position);
  end

  // the outcome
  if (kind == 1) begin
    cfg_write(REG_COEF_ADDR, coef_address(index));
    cfg_read(REG_COEF_DATA, seen_first);
    cfg_read(REG_COEF_DATA, seen_second);
    if (position == coef_address(index) && seen_first[15:0] == old_first) outcome_not_done++;
    else if (position == coef_address(index + 1) && seen_first[15:0] == written) outcome_done++;
    else fail($sformatf("%s: COEF_ADDR %h, coefficient %h", what, position, seen_first));
    if (seen_second[15:0] != old_second) fail($sformatf("%s: the next coefficient changed to %h", what, seen_second));
  end else begin
    cfg_write(REG_COEF_ADDR, 0);
    cfg_read(REG_COEF_DATA, seen_zero);
    cfg_write(REG_COEF_ADDR, coef_address(index));
    cfg_read(REG_COEF_DATA, seen_first);
    cfg_read(REG_COEF_DATA, seen_second);
    if (position == 0 && seen_zero[15:0] == old_zero && seen_first[15:0] == old_first) outcome_not_done++;
    else if (position == 0 && seen_zero[15:0] == old_zero && seen_first[15:0] == written) outcome_done++;
    else if (kind == 0 && position == 1 && seen_zero[15:0] == written && seen_first[15:0] == old_first) outcome_after++;
    else fail($sformatf("%s: COEF_ADDR %h, coefficient 0 %h, target %h", what, position, seen_zero, seen_first));
    if (seen_second[15:0] != old_second) fail($sformatf("%s: the next coefficient changed to %h", what, seen_second));
  end
endtask

// a request raised in the first cycle after a core reset waits, and a second core reset meets it
task automatic sweep_waiting(input int step, input real offset);
  logic [31:0] data;
  logic [31:0] position;
  logic [31:0] seen_zero;
  logic [31:0] seen_first;
  logic [15:0] old_zero;
  logic [15:0] old_first;
  logic [15:0] written;
  bit acknowledged;
  string what;
  what = $sformatf("%s, %0d cycles and %0.0f ns after the request", reset_kind(3), step, offset);
  old_zero = 16'(draw(test_random));
  old_first = old_zero ^ 16'h00ff;
  written = old_zero ^ 16'h0ff0;
  cfg_write(REG_COEF_ADDR, 0);
  cfg_write(REG_COEF_DATA, old_zero);
  cfg_write(REG_COEF_DATA, old_first);
  core_reset(60.0);
  fork
    cfg_access(1'b1, REG_COEF_DATA, written, data, acknowledged);
    begin
      wait (cfg_req === 1'b1);
      #(step * cfg_period_ns + offset);
      core_reset(60.0);
    end
  join
  if (!acknowledged) fail({what, ": not acknowledged"});
  cfg_read(REG_COEF_ADDR, position);
  cfg_write(REG_COEF_ADDR, 0);
  cfg_read(REG_COEF_DATA, seen_zero);
  cfg_read(REG_COEF_DATA, seen_first);
  if (position == 0 && seen_zero[15:0] == old_zero) outcome_not_done++;
  else if (position == 0 && seen_zero[15:0] == written) outcome_done++;
  else if (position == 1 && seen_zero[15:0] == written) outcome_after++;
  else fail($sformatf("%s: COEF_ADDR %h, coefficient 0 %h", what, position, seen_zero));
  if (seen_first[15:0] != old_first) fail($sformatf("%s: coefficient 1 changed to %h", what, seen_first));
endtask

task automatic test_sweep();
  realtime start;
  int cycles;
  real offsets [3] = '{3.0, 11.0, 17.0};

  // length of one write with the request held two cycles past the acknowledge
  cfg_linger = 2;
  start = $realtime;
  cfg_write(REG_COEF_ADDR, 0);
  cycles = int'(($realtime - start) / cfg_period_ns);
  $display("one access with the request held two cycles longer: %0d cfg_clk cycles", cycles);
  if (cycles > 14) fail($sformatf("an access takes %0d cfg_clk cycles, more than the sweep covers", cycles));

  for (int kind = 0; kind < 4; kind++) begin
    outcome_done = 0;
    outcome_not_done = 0;
    outcome_after = 0;
    for (int step = 0; step < 16; step++)
      foreach (offsets[index]) begin
        if (kind < 3) sweep_point(kind, step, offsets[index]);
        else sweep_waiting(step, offsets[index]);
      end
    $display("%s: done before the reset %0d, not done %0d, done after the reset %0d", reset_kind(kind), outcome_done,
             outcome_not_done, outcome_after);
  end
  cfg_linger = 0;
endtask

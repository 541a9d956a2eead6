`timescale 1ns/1ps

module tb_gangway_pair;

  `include "gw_bench_defs.svh"

  // ports
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [63:0] lane_s_data;
  logic [3:0]  lane_s_valid;
  logic [3:0]  lane_s_first;
  logic [3:0]  lane_s_last;
  logic [63:0] lane_n_data;
  logic [3:0]  lane_n_valid;
  logic [3:0]  lane_n_first;
  logic [3:0]  lane_n_last;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tvalid;
  logic [1:0]  m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic [1:0]  m_axis_tready;
  logic [1:0]  cfg_req;
  logic [1:0]  cfg_we;
  logic [15:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic [1:0]  cfg_ack;
  logic [63:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gangway_pair dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .lane_s_data   (lane_s_data),
    .lane_s_valid  (lane_s_valid),
    .lane_s_first  (lane_s_first),
    .lane_s_last   (lane_s_last),
    .lane_n_data   (lane_n_data),
    .lane_n_valid  (lane_n_valid),
    .lane_n_first  (lane_n_first),
    .lane_n_last   (lane_n_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string       test_name = "pair";
  string       case_folder = "tests/cases";
  int unsigned seed = 1;
  int unsigned test_random = 1;
  int unsigned lane_random = 1;
  int          errors = 0;
  int          taps = 0;
  real         clk_period_ns = 8.695;
  real         cfg_period_ns = 20.0;
  real         watchdog_us = 3000.0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int unsigned draw(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned test_draw(input int unsigned range);
    return draw(test_random) % range;
  endfunction

  // clocks
  initial begin
    real high_ns;
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    #(1.0 + (seed % 17));
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // south lanes 0 and 1 carry the frames of u_lane0 and u_lane1, lanes 2 and 3 random traffic
  lane_word_t  lane_queue [2][$];
  bit          idle_junk = 0;
  int          lane_sent [2] = '{0, 0};
  int          lane_firsts [2] = '{0, 0};
  int          firsts_scheduled [2] = '{0, 0};

  always @(negedge clk) begin
    lane_word_t word;
    int unsigned bits;
    for (int lane = 0; lane < 4; lane++) begin
      bits = draw(lane_random);
      word = '0;
      word.data = 16'(bits);
      if (lane < 2 && lane_queue[lane].size() > 0) begin
        word = lane_queue[lane].pop_front();
      end else if (lane >= 2) begin
        word.valid = bits[16];
        word.first = bits[17] & bits[18];
        word.last = bits[19] & bits[20];
      end else if (idle_junk) begin
        word.first = bits[19:16] == 4'd5;
        word.last = bits[23:20] == 4'd9;
      end
      lane_s_data[16 * lane +: 16] = word.data;
      lane_s_valid[lane] = word.valid;
      lane_s_first[lane] = word.first;
      lane_s_last[lane] = word.last;
      if (lane < 2 && word.valid) begin
        lane_sent[lane]++;
        if (word.first) lane_firsts[lane]++;
      end
    end
  end

  // north lanes 0 and 1 carry south lanes 2 and 3 two cycles later, lanes 2 and 3 are idle
  bit          checks_on = 0;
  logic [37:0] south_before [2];
  int          core_reset_edges = 0;
  realtime     rst_n_moved = -1.0;
  realtime     last_clk_edge = -1.0;
  bit          release_on_edge = 0;

  function automatic logic [18:0] south_lane(input int lane);
    return {lane_s_valid[lane], lane_s_first[lane], lane_s_last[lane], lane_s_data[16 * lane +: 16]};
  endfunction

  function automatic logic [18:0] north_lane(input int lane);
    return {lane_n_valid[lane], lane_n_first[lane], lane_n_last[lane], lane_n_data[16 * lane +: 16]};
  endfunction

  always @(posedge clk) begin
    logic [18:0] expected;
    logic [18:0] seen;
    bit          pin_moved_now;
    if (rst_n !== 1'b1) core_reset_edges = 0;
    else if (core_reset_edges < 100) core_reset_edges++;
    pin_moved_now = rst_n_moved > $realtime - 0.001;
    if (core_reset_edges == 1) release_on_edge = pin_moved_now || rst_n_moved < last_clk_edge + 0.001;
    if (checks_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        expected = south_before[1][19 * lane +: 19];
        seen = north_lane(lane);
        // each block releases its own reset through two synchronizer stages, and the lane crosses both
        if (pin_moved_now || (core_reset_edges > 0 && core_reset_edges < 7)) begin
          if (seen[18:16] !== 3'b000 && seen[18:16] !== expected[18:16])
            fail($sformatf("north lane %0d control %b around a core reset, expected 000 or %b", lane, seen[18:16],
                           expected[18:16]));
        end else if (core_reset_edges == 0) begin
          if (seen[18:16] !== 3'b000)
            fail($sformatf("north lane %0d control %b in core reset", lane, seen[18:16]));
        end else if (seen !== expected) begin
          fail($sformatf("north lane %0d is %h, expected south lane %0d of two cycles before, %h", lane, seen, lane + 2,
                         expected));
        end
      end
      for (int lane = 2; lane < 4; lane++)
        if (north_lane(lane) !== 19'd0) fail($sformatf("north lane %0d is %h, expected idle", lane, north_lane(lane)));
    end
    south_before[1] <= south_before[0];
    south_before[0] <= {south_lane(3), south_lane(2)};
    last_clk_edge = $realtime;
  end

  // output ready of each stream: always, random, or held low for a counted stall
  int  ready_percent [2] = '{100, 100};
  int  stall_left [2] = '{0, 0};

  always @(negedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (stall_left[unit] > 0) begin
        m_axis_tready[unit] = 1'b0;
        stall_left[unit]--;
      end else if (ready_percent[unit] >= 100) begin
        m_axis_tready[unit] = 1'b1;
      end else begin
        m_axis_tready[unit] = test_draw(100) < ready_percent[unit];
      end
    end
  end

  // cases of the two blocks
  logic [31:0] case_info [0:2];
  logic [39:0] case_regs [2][0:31];
  logic [15:0] case_coef [2][0:1023];
  logic [15:0] case_frames [2][0:MAX_FRAMES * FRAME_WORDS - 1];
  logic [15:0] case_expect [2][0:MAX_FRAMES * FRAME_PIXELS - 1];
  int          case_frame_count [2];
  int          case_reg_count [2];
  string       case_name [2];

  task automatic load_case(input int unit, input string name);
    string folder;
    logic [39:0] regs [0:31];
    logic [15:0] coef [0:1023];
    logic [15:0] frames [0:MAX_FRAMES * FRAME_WORDS - 1];
    logic [15:0] expected [0:MAX_FRAMES * FRAME_PIXELS - 1];
    folder = {case_folder, "/", name, "/"};
    case_info[0] = 'x;
    $readmemh({folder, "info.hex"}, case_info);
    if ($isunknown(case_info[0]) || case_info[0] < 1 || case_info[0] > MAX_FRAMES || case_info[2] > 32) begin
      fail({"cannot read ", folder, "info.hex"});
      return;
    end
    if (case_info[1] != taps) fail($sformatf("case %s is written for %0d taps, the block has %0d", name, case_info[1], taps));
    case_frame_count[unit] = case_info[0];
    case_reg_count[unit] = case_info[2];
    if (case_info[2] > 0) $readmemh({folder, "regs.hex"}, regs, 0, case_info[2] - 1);
    $readmemh({folder, "coef.hex"}, coef, 0, 2 * 64 * taps - 1);
    $readmemh({folder, "frames.hex"}, frames, 0, case_info[0] * FRAME_WORDS - 1);
    $readmemh({folder, "expect.hex"}, expected, 0, case_info[0] * FRAME_PIXELS - 1);
    case_regs[unit] = regs;
    case_coef[unit] = coef;
    case_frames[unit] = frames;
    case_expect[unit] = expected;
    case_name[unit] = name;
  endtask

  // output of each block, checked beat by beat
  expected_frame_t expect_queue [2][$];
  expected_frame_t current [2];
  bit          in_frame [2] = '{0, 0};
  int          beat [2] = '{0, 0};
  int          frames_out_model [2] = '{0, 0};
  int          frames_checked [2] = '{0, 0};
  bit          hold_pending [2] = '{0, 0};
  logic [17:0] held_beat [2];
  int          next_tag [2] = '{0, 0};

  function automatic logic [15:0] expected_data(input int unit, input expected_frame_t frame, input int index);
    if (index == 0) return frame.scan_x;
    if (index == 1) return frame.scan_y;
    if (index == 2) return frame.number;
    return case_expect[unit][frame.slot * FRAME_PIXELS + index - 3];
  endfunction

  // a reset that falls on this very edge is judged from the next one
  logic rst_n_before = 1'b0;
  always @(negedge clk) rst_n_before = rst_n;

  task automatic check_output(input int unit);
    logic [15:0] data;
    logic [17:0] seen;
    logic        valid;
    logic        ready;
    valid = m_axis_tvalid[unit];
    ready = m_axis_tready[unit];
    seen = {m_axis_tuser[unit], m_axis_tlast[unit], m_axis_tdata[16 * unit +: 16]};
    if (rst_n !== 1'b1) begin
      if (rst_n_before !== 1'b1 && valid !== 1'b0) fail($sformatf("block %0d: m_axis_tvalid is %b during core reset", unit, valid));
      in_frame[unit] = 0;
      hold_pending[unit] = 0;
      expect_queue[unit].delete();
      return;
    end
    if (hold_pending[unit] && (valid !== 1'b1 || seen !== held_beat[unit]))
      fail($sformatf("block %0d: output beat changed while stalled: valid %b, %h, was %h", unit, valid, seen, held_beat[unit]));
    if (valid === 1'b1 && ready === 1'b1) begin
      if (!in_frame[unit]) begin
        if (expect_queue[unit].size() == 0) begin
          fail($sformatf("block %0d: output beat %h with no frame expected", unit, seen));
        end else begin
          current[unit] = expect_queue[unit].pop_front();
          in_frame[unit] = 1;
          beat[unit] = 0;
        end
      end
      if (in_frame[unit]) begin
        data = expected_data(unit, current[unit], beat[unit]);
        if (seen[15:0] !== data || seen[17] !== (beat[unit] < 3) || seen[16] !== (beat[unit] == FRAME_BEATS - 1))
          fail($sformatf("block %0d frame %0d (case %s slot %0d, number %0d) beat %0d: data %h user %b last %b, expected %h",
                         unit, current[unit].tag, case_name[unit], current[unit].slot, current[unit].number, beat[unit],
                         seen[15:0], seen[17], seen[16], data));
        beat[unit]++;
        if (beat[unit] == FRAME_BEATS || seen[16] === 1'b1) begin
          in_frame[unit] = 0;
          frames_out_model[unit]++;
          frames_checked[unit]++;
        end
      end
    end else if (valid !== 1'b0 && valid !== 1'b1) begin
      fail($sformatf("block %0d: m_axis_tvalid is unknown", unit));
    end
    hold_pending[unit] = valid === 1'b1 && ready !== 1'b1;
    held_beat[unit] = seen;
  endtask

  always @(posedge clk) begin
    if (checks_on) begin
      check_output(0);
      check_output(1);
    end
  end

  // ack and rdata move only on cfg_clk edges and follow the handshake
  realtime cfg_edge_time = -1.0;
  realtime cfg_rst_n_moved = -1.0;
  always @(posedge cfg_clk) cfg_edge_time = $realtime;

  for (genvar unit = 0; unit < 2; unit++) begin : g_cfg_check
    logic ack_before = 1'b0;

    always @(cfg_ack[unit] or cfg_rdata[32 * unit +: 32]) begin
      if (checks_on && cfg_rst_n === 1'b1 && $realtime - cfg_edge_time > 0.5)
        fail($sformatf("block %0d: cfg_ack %b or cfg_rdata %h changed %0.3f ns after the cfg_clk edge", unit, cfg_ack[unit],
                       cfg_rdata[32 * unit +: 32], $realtime - cfg_edge_time));
      if (checks_on && cfg_rst_n === 1'b1 && cfg_ack[unit] !== ack_before) begin
        if (cfg_ack[unit] === 1'b1 && cfg_req[unit] !== 1'b1) fail($sformatf("block %0d: cfg_ack rose without a request", unit));
        if (cfg_ack[unit] === 1'b0 && cfg_req[unit] !== 1'b0) fail($sformatf("block %0d: cfg_ack fell while cfg_req is high", unit));
      end
      ack_before = cfg_ack[unit];
    end

    always @(posedge cfg_clk) begin
      if (checks_on && cfg_rst_n === 1'b0 && $realtime - cfg_rst_n_moved > 0.001 &&
          (cfg_ack[unit] !== 1'b0 || cfg_rdata[32 * unit +: 32] !== 32'd0))
        fail($sformatf("block %0d: cfg_ack %b and cfg_rdata %h in configuration reset", unit, cfg_ack[unit],
                       cfg_rdata[32 * unit +: 32]));
    end
  end

  // register masters, one for each block; a read drives junk on cfg_wdata, which the block must ignore
  bit          master_reset [2] = '{0, 0};

  task automatic cfg_access(input int unit, input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    int waited;
    master_reset[unit] = 0;
    acknowledged = 0;
    read_data = '0;
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_ack[unit] !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("block %0d: cfg_ack stays high before a new access", unit));
        return;
      end
    end
    cfg_we[unit] = write;
    cfg_addr[8 * unit +: 8] = address;
    cfg_wdata[32 * unit +: 32] = data;
    cfg_req[unit] = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (master_reset[unit]) begin
        cfg_req[unit] = 1'b0;
        return;
      end
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("block %0d: access %s 0x%02h not acknowledged", unit, write ? "write" : "read", address));
        cfg_req[unit] = 1'b0;
        return;
      end
    end while (cfg_ack[unit] !== 1'b1);
    read_data = cfg_rdata[32 * unit +: 32];
    acknowledged = 1;
    if (write && read_data !== 32'd0) fail($sformatf("block %0d: write to 0x%02h acknowledged with rdata %h", unit, address, read_data));
    cfg_req[unit] = 1'b0;
    cfg_we[unit] = 1'(test_draw(2));
    cfg_addr[8 * unit +: 8] = 8'(test_draw(256));
    cfg_wdata[32 * unit +: 32] = draw(test_random);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (master_reset[unit]) return;
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("block %0d: cfg_ack of 0x%02h stays high after the request fell", unit, address));
        return;
      end
    end while (cfg_ack[unit] !== 1'b0);
  endtask

  task automatic cfg_write(input int unit, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    cfg_access(unit, 1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic cfg_read(input int unit, input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    cfg_access(unit, 1'b0, address, draw(test_random), data, acknowledged);
  endtask

  task automatic expect_reg(input int unit, input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(unit, address, data);
    if (data !== value) fail($sformatf("block %0d, %s: register 0x%02h reads %h, expected %h", unit, what, address, data, value));
  endtask

  // host model of each block
  bit          enable_model [2] = '{0, 0};
  int          frames_in_model [2] = '{0, 0};
  int          drop_malformed_model [2] = '{0, 0};
  int          drop_no_buffer_model [2] = '{0, 0};
  int          drop_abort_model [2] = '{0, 0};

  task automatic ctrl_write(input int unit, input logic [31:0] value);
    cfg_write(unit, REG_CTRL, value);
    enable_model[unit] = value[0];
  endtask

  task automatic clear_model_counts(input int unit);
    frames_in_model[unit] = 0;
    frames_out_model[unit] = 0;
    drop_malformed_model[unit] = 0;
    drop_no_buffer_model[unit] = 0;
    drop_abort_model[unit] = 0;
  endtask

  task automatic check_counts(input int unit, input string what);
    expect_reg(unit, REG_FRAMES_IN, frames_in_model[unit] & 16'hffff, {what, ", FRAMES_IN"});
    expect_reg(unit, REG_FRAMES_OUT, frames_out_model[unit] & 16'hffff, {what, ", FRAMES_OUT"});
    expect_reg(unit, REG_DROP_MALFORMED, drop_malformed_model[unit] & 16'hffff, {what, ", DROP_MALFORMED"});
    expect_reg(unit, REG_DROP_NO_BUFFER, drop_no_buffer_model[unit] & 16'hffff, {what, ", DROP_NO_BUFFER"});
    expect_reg(unit, REG_DROP_ABORT, drop_abort_model[unit] & 16'hffff, {what, ", DROP_ABORT"});
  endtask

  task automatic check_status(input int unit, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(unit, REG_STATUS, data);
    if ((data & mask) !== value)
      fail($sformatf("block %0d, %s: STATUS %h, expected %h under mask %h", unit, what, data, value, mask));
  endtask

  task automatic clear_status_and_counts(input int unit);
    cfg_write(unit, REG_CTRL, 32'(enable_model[unit]) | CTRL_CLEAR_STATUS | CTRL_CLEAR_COUNTS);
    clear_model_counts(unit);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int unit, input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      cfg_read(unit, REG_STATUS, data);
      if (++polls > 2000) begin
        fail($sformatf("block %0d, %s: STATUS.IDLE never rose", unit, what));
        return;
      end
    end while (data[STATUS_IDLE] !== 1'b1);
  endtask

  task automatic wait_drained(input int unit, input string what);
    int waited = 0;
    while (lane_queue[unit].size() > 0 || expect_queue[unit].size() > 0 || in_frame[unit]) begin
      @(posedge clk);
      if (++waited > 100000) begin
        fail($sformatf("block %0d, %s: output not drained, %0d frames still expected, beat %0d", unit, what,
                       expect_queue[unit].size(), beat[unit]));
        expect_queue[unit].delete();
        lane_queue[unit].delete();
        in_frame[unit] = 0;
        return;
      end
    end
    // no further output may follow
    wait_cycles(200);
  endtask

  task automatic wait_frames_checked(input int unit, input int count, input string what);
    int waited = 0;
    while (frames_checked[unit] < count) begin
      @(posedge clk);
      if (++waited > 60000) begin
        fail($sformatf("block %0d, %s: %0d frames out, waited for %0d", unit, what, frames_checked[unit], count));
        return;
      end
    end
  endtask

  // registers and coefficients
  function automatic logic [31:0] coef_address(input int index);
    int pass;
    int phase;
    int tap;
    pass = index / (64 * taps);
    phase = (index / taps) % 64;
    tap = index % taps;
    return (pass << 9) | (phase << 3) | tap;
  endfunction

  function automatic logic [31:0] case_register(input int unit, input logic [7:0] address);
    logic [31:0] value;
    value = 0;
    foreach (MATRIX_ADDRESS[index]) if (MATRIX_ADDRESS[index] == address) value = MATRIX_RESET[index];
    for (int index = 0; index < case_reg_count[unit]; index++)
      if (case_regs[unit][index][39:32] == address) value = case_regs[unit][index][31:0];
    if (address != REG_SHIFT_X0 && address != REG_SHIFT_Y0) value[31:16] = 16'd0;
    return value;
  endfunction

  task automatic check_case_registers(input int unit, input string what);
    foreach (MATRIX_ADDRESS[index])
      expect_reg(unit, MATRIX_ADDRESS[index], case_register(unit, MATRIX_ADDRESS[index]), what);
  endtask

  task automatic restore_registers(input int unit);
    for (int index = 0; index < case_reg_count[unit]; index++)
      cfg_write(unit, case_regs[unit][index][39:32], case_regs[unit][index][31:0]);
  endtask

  task automatic configure_case(input int unit, input bit verify);
    foreach (MATRIX_ADDRESS[index]) cfg_write(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index]);
    restore_registers(unit);
    cfg_write(unit, REG_COEF_ADDR, 0);
    for (int index = 0; index < 2 * 64 * taps; index++) cfg_write(unit, REG_COEF_DATA, {16'd0, case_coef[unit][index]});
    expect_reg(unit, REG_COEF_ADDR, 0, {case_name[unit], ": coefficient address after loading"});
    if (verify) begin
      check_case_registers(unit, {case_name[unit], ": register read back"});
      for (int index = 0; index < 2 * 64 * taps; index += 29) begin
        cfg_write(unit, REG_COEF_ADDR, coef_address(index));
        expect_reg(unit, REG_COEF_DATA, {16'd0, case_coef[unit][index]},
                   $sformatf("%s: coefficient %0d read back", case_name[unit], index));
      end
    end
    check_status(unit, 32'h1 << STATUS_REFUSED, 0, {case_name[unit], ": configuration refused"});
  endtask

  task automatic reconfigure(input int unit, input string name, input bit verify);
    if (enable_model[unit]) ctrl_write(unit, 0);
    wait_drained(unit, {"before ", name});
    wait_idle(unit, {"before ", name});
    load_case(unit, name);
    configure_case(unit, verify);
  endtask

  // lane schedules of each block
  task automatic push_word(input int unit, input logic [15:0] data, input bit first, input bit last);
    lane_word_t word;
    if (first) firsts_scheduled[unit]++;
    word = '0;
    word.valid = 1'b1;
    word.first = first;
    word.last = last;
    word.data = data;
    lane_queue[unit].push_back(word);
  endtask

  task automatic push_idle(input int unit, input int count);
    lane_word_t word;
    word = '0;
    repeat (count) lane_queue[unit].push_back(word);
  endtask

  // the first words of a frame of the loaded case, with last on word last_at (none if negative) and
  // about holes idle cycles in every thousand words
  task automatic push_frame(input int unit, input int slot, input int words, input int last_at, input int holes,
                            output int length);
    length = 0;
    for (int index = 0; index < words; index++) begin
      if (index > 0 && holes > 0 && test_draw(1000) < holes) begin
        push_idle(unit, 1);
        length++;
      end
      push_word(unit, case_frames[unit][slot * FRAME_WORDS + (index % FRAME_WORDS)], index == 0, index == last_at);
      length++;
    end
  endtask

  task automatic expect_output(input int unit, input int slot);
    expected_frame_t frame;
    frame.slot = 8'(slot);
    frame.scan_x = case_frames[unit][slot * FRAME_WORDS];
    frame.scan_y = case_frames[unit][slot * FRAME_WORDS + 1];
    frame.number = 16'(frames_in_model[unit]);
    frame.tag = next_tag[unit]++;
    expect_queue[unit].push_back(frame);
  endtask

  // a good frame, admitted and checked, padded to the minimum interval
  task automatic send_frame(input int unit, input int slot, input int holes, input bit padded);
    int length;
    expect_output(unit, slot);
    frames_in_model[unit]++;
    push_frame(unit, slot, FRAME_WORDS, FRAME_WORDS - 1, holes, length);
    if (padded && length < FRAME_INTERVAL) push_idle(unit, FRAME_INTERVAL - length);
  endtask

  // a frame that the block must not output, left out of the counts
  task automatic send_ignored(input int unit, input int slot, input int words, input int last_at);
    int length;
    push_frame(unit, slot, words, last_at, 0, length);
  endtask

  task automatic wait_lane_empty(input int unit);
    while (lane_queue[unit].size() > 0) @(posedge clk);
  endtask

  task automatic wait_frame_started(input int unit, input int number);
    while (lane_firsts[unit] < number) @(posedge clk);
  endtask

  task automatic wait_lane_sent(input int unit, input int words);
    int start;
    start = lane_sent[unit];
    while (lane_sent[unit] - start < words) @(posedge clk);
  endtask

  // resets; the lanes carry no frame words while the core is in reset
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    rst_n_moved = $realtime;
    lane_queue[0].delete();
    lane_queue[1].delete();
    #(length_ns);
    rst_n = 1'b1;
    rst_n_moved = $realtime;
    for (int unit = 0; unit < 2; unit++) begin
      enable_model[unit] = 0;
      clear_model_counts(unit);
    end
  endtask

  task automatic cfg_reset(input real length_ns);
    cfg_rst_n = 1'b0;
    cfg_rst_n_moved = $realtime;
    cfg_req = '0;
    master_reset[0] = 1;
    master_reset[1] = 1;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  // the resets fall at 1 ns so that a start from any state sees an edge
  task automatic start_up();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_req = '0;
    cfg_we = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    m_axis_tready = '1;
    lane_s_data = '0;
    lane_s_valid = '0;
    lane_s_first = '0;
    lane_s_last = '0;
    #1;
    rst_n = 1'b0;
    rst_n_moved = $realtime;
    cfg_rst_n = 1'b0;
    cfg_rst_n_moved = $realtime;
    #50;
    checks_on = 1;
    #150;
    rst_n = 1'b1;
    rst_n_moved = $realtime;
    cfg_rst_n = 1'b1;
    wait_cycles(10);
  endtask

  task automatic read_ids();
    logic [31:0] id;
    for (int unit = 0; unit < 2; unit++) begin
      cfg_read(unit, REG_ID, id);
      if (id[31:8] !== 24'h4757_01 || id[7:0] < 4 || id[7:0] > 8) fail($sformatf("block %0d: ID reads %h", unit, id));
      else if (unit == 0) taps = id[7:0];
      else if (id[7:0] != taps) fail($sformatf("block 1 has %0d taps, block 0 %0d", id[7:0], taps));
    end
    if (taps == 0) taps = 4;
  endtask

  task automatic configure_both(input string name0, input string name1, input bit verify);
    fork
      begin
        load_case(0, name0);
        configure_case(0, verify);
      end
      begin
        load_case(1, name1);
        configure_case(1, verify);
      end
    join
  endtask

  task automatic finish_run();
    fork
      wait_drained(0, "end of run");
      wait_drained(1, "end of run");
    join
    $display("%0d and %0d output frames checked beat by beat", frames_checked[0], frames_checked[1]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // the sustained run sets a longer limit at its start, unless one is given
  bit watchdog_given = 0;

  initial begin
    watchdog_given = $value$plusargs("watchdog_us=%f", watchdog_us);
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  `include "gw_pair_tests.svh"

  bit started = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    test_random = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    lane_random = 32'h85eb_ca6b ^ (seed * 32'h0001_0003);
    void'(draw(test_random));
    void'(draw(lane_random));
    start_up();
    read_ids();
    $display("run %s, seed %0d, %0d taps, clk %0.3f ns", test_name, seed, taps, clk_period_ns);
    if (!(test_name inside {"pair", "sustained", "random", "stalls", "admission", "config", "resets"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    started = 1;
  end

  // one process for each run keeps the generated code of each small
  initial begin
    wait (started);
    if (test_name == "pair") begin
      test_pair();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sustained") begin
      if (!watchdog_given) watchdog_us = 7000.0;
      test_sustained();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random_frames();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "admission") begin
      test_admission();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

endmodule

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

  string       test_name = "pair";
  string       case_folder = "tests/cases";
  int unsigned seed = 1;
  int unsigned lane_random = 1;
  int          errors = 0;
  int          taps = 0;
  real         clk_period_ns = 8.695;
  real         watchdog_us = 1500.0;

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
    #7.0;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  // lanes 0 and 1 carry the frames of the two blocks, lanes 2 and 3 random traffic
  lane_word_t lane0_queue[$];
  lane_word_t lane1_queue[$];

  function automatic logic [18:0] lane_bits(input lane_word_t word);
    return {word.valid, word.first, word.last, word.data};
  endfunction

  always @(negedge clk) begin
    lane_word_t word;
    int unsigned bits;
    for (int lane = 0; lane < 4; lane++) begin
      bits = draw(lane_random);
      word = '0;
      word.data = 16'(bits);
      if (lane == 0 && lane0_queue.size() > 0) word = lane0_queue.pop_front();
      else if (lane == 1 && lane1_queue.size() > 0) word = lane1_queue.pop_front();
      else if (lane >= 2) begin
        word.valid = bits[16];
        word.first = bits[17] & bits[18];
        word.last = bits[19] & bits[20];
      end
      lane_s_data[16 * lane +: 16] = word.data;
      lane_s_valid[lane] = word.valid;
      lane_s_first[lane] = word.first;
      lane_s_last[lane] = word.last;
    end
  end

  // north lanes 0 and 1 carry south lanes 2 and 3 two cycles later, lanes 2 and 3 are idle
  bit          checks_on = 0;
  logic [37:0] south_before [2];

  function automatic logic [18:0] south_lane(input int lane);
    return {lane_s_valid[lane], lane_s_first[lane], lane_s_last[lane], lane_s_data[16 * lane +: 16]};
  endfunction

  function automatic logic [18:0] north_lane(input int lane);
    return {lane_n_valid[lane], lane_n_first[lane], lane_n_last[lane], lane_n_data[16 * lane +: 16]};
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      for (int lane = 0; lane < 2; lane++)
        if (north_lane(lane) !== south_before[1][19 * lane +: 19])
          fail($sformatf("north lane %0d is %h, expected south lane %0d of two cycles before, %h", lane, north_lane(lane),
                         lane + 2, south_before[1][19 * lane +: 19]));
      for (int lane = 2; lane < 4; lane++)
        if (north_lane(lane) !== 19'd0) fail($sformatf("north lane %0d is %h, expected idle", lane, north_lane(lane)));
    end
    south_before[1] <= south_before[0];
    south_before[0] <= {south_lane(3), south_lane(2)};
  end

  // cases of the two blocks
  logic [31:0] case_info [0:2];
  logic [39:0] case_regs [2][0:31];
  logic [15:0] case_coef [2][0:1023];
  logic [15:0] case_frames [2][0:MAX_FRAMES * FRAME_WORDS - 1];
  logic [15:0] case_expect [2][0:MAX_FRAMES * FRAME_PIXELS - 1];
  int          case_frame_count [2];
  int          case_reg_count [2];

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
  endtask

  // output of each block, checked beat by beat
  expected_frame_t expect_queue0[$];
  expected_frame_t expect_queue1[$];
  int          frames_in_model [2] = '{0, 0};
  int          frames_out_model [2] = '{0, 0};
  int          frames_checked = 0;
  int          beat [2] = '{0, 0};
  bit          in_frame [2] = '{0, 0};
  expected_frame_t current [2];

  function automatic logic [15:0] expected_data(input int unit, input expected_frame_t frame, input int index);
    if (index == 0) return frame.scan_x;
    if (index == 1) return frame.scan_y;
    if (index == 2) return frame.number;
    return case_expect[unit][frame.slot * FRAME_PIXELS + index - 3];
  endfunction

  always @(posedge clk) begin
    logic [15:0] data;
    logic [15:0] seen;
    for (int unit = 0; unit < 2; unit++) begin
      seen = m_axis_tdata[16 * unit +: 16];
      if (checks_on && rst_n === 1'b1 && m_axis_tvalid[unit] === 1'b1 && m_axis_tready[unit] === 1'b1) begin
        if (!in_frame[unit]) begin
          if ((unit == 0 ? expect_queue0.size() : expect_queue1.size()) == 0) begin
            fail($sformatf("block %0d: output beat %h with no frame expected", unit, seen));
          end else begin
            current[unit] = unit == 0 ? expect_queue0.pop_front() : expect_queue1.pop_front();
            in_frame[unit] = 1;
            beat[unit] = 0;
          end
        end
        if (in_frame[unit]) begin
          data = expected_data(unit, current[unit], beat[unit]);
          if (seen !== data || m_axis_tuser[unit] !== (beat[unit] < 3) || m_axis_tlast[unit] !== (beat[unit] == FRAME_BEATS - 1))
            fail($sformatf("block %0d frame %0d beat %0d: data %h user %b last %b, expected %h", unit, current[unit].tag,
                           beat[unit], seen, m_axis_tuser[unit], m_axis_tlast[unit], data));
          beat[unit]++;
          if (beat[unit] == FRAME_BEATS || m_axis_tlast[unit] === 1'b1) begin
            in_frame[unit] = 0;
            frames_out_model[unit]++;
            frames_checked++;
          end
        end
      end else if (checks_on && rst_n === 1'b1 && m_axis_tvalid[unit] !== 1'b0 && m_axis_tvalid[unit] !== 1'b1) begin
        fail($sformatf("block %0d: m_axis_tvalid is unknown", unit));
      end
    end
  end

  // register masters, one for each block
  task automatic cfg_access(input int unit, input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    read_data = '0;
    @(negedge cfg_clk);
    cfg_we[unit] = write;
    cfg_addr[8 * unit +: 8] = address;
    cfg_wdata[32 * unit +: 32] = data;
    cfg_req[unit] = 1'b1;
    do begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("block %0d: access to 0x%02h not acknowledged", unit, address));
        cfg_req[unit] = 1'b0;
        return;
      end
    end while (cfg_ack[unit] !== 1'b1);
    read_data = cfg_rdata[32 * unit +: 32];
    cfg_req[unit] = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("block %0d: cfg_ack stays high", unit));
        return;
      end
    end while (cfg_ack[unit] !== 1'b0);
  endtask

  task automatic cfg_write(input int unit, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(unit, 1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(input int unit, input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_access(unit, 1'b0, address, '0, data);
    if (data !== value) fail($sformatf("block %0d, %s: register 0x%02h reads %h, expected %h", unit, what, address, data, value));
  endtask

  task automatic configure(input int unit);
    foreach (MATRIX_ADDRESS[index]) cfg_write(unit, MATRIX_ADDRESS[index], MATRIX_RESET[index]);
    for (int index = 0; index < case_reg_count[unit]; index++)
      cfg_write(unit, case_regs[unit][index][39:32], case_regs[unit][index][31:0]);
    cfg_write(unit, REG_COEF_ADDR, 0);
    for (int index = 0; index < 2 * 64 * taps; index++) cfg_write(unit, REG_COEF_DATA, {16'd0, case_coef[unit][index]});
    expect_reg(unit, REG_COEF_ADDR, 0, "coefficient address after loading");
    cfg_write(unit, REG_CTRL, CTRL_ENABLE);
  endtask

  task automatic check_counts(input int unit);
    expect_reg(unit, REG_FRAMES_IN, frames_in_model[unit], "FRAMES_IN");
    expect_reg(unit, REG_FRAMES_OUT, frames_out_model[unit], "FRAMES_OUT");
    expect_reg(unit, REG_DROP_MALFORMED, 0, "DROP_MALFORMED");
    expect_reg(unit, REG_DROP_NO_BUFFER, 0, "DROP_NO_BUFFER");
    expect_reg(unit, REG_DROP_ABORT, 0, "DROP_ABORT");
  endtask

  // frames at full input rate on the lane of each block
  task automatic push_frames(input int unit, input int count);
    lane_word_t word;
    expected_frame_t frame;
    int slot;
    for (int index = 0; index < count; index++) begin
      slot = index % case_frame_count[unit];
      frame.slot = 8'(slot);
      frame.scan_x = case_frames[unit][slot * FRAME_WORDS];
      frame.scan_y = case_frames[unit][slot * FRAME_WORDS + 1];
      frame.number = 16'(frames_in_model[unit]++);
      frame.tag = index;
      if (unit == 0) expect_queue0.push_back(frame);
      else expect_queue1.push_back(frame);
      for (int position = 0; position < FRAME_INTERVAL; position++) begin
        word = '0;
        if (position < FRAME_WORDS) begin
          word.valid = 1'b1;
          word.first = position == 0;
          word.last = position == FRAME_WORDS - 1;
          word.data = case_frames[unit][slot * FRAME_WORDS + position];
        end
        if (unit == 0) lane0_queue.push_back(word);
        else lane1_queue.push_back(word);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us", watchdog_us);
    $finish;
  end

  // one sender a lane, started together
  int  push_count = 0;
  int  push_done = 0;
  bit  push_go = 0;

  for (genvar unit = 0; unit < 2; unit++) begin : g_sender
    initial begin
      wait (push_go);
      push_frames(unit, push_count);
      push_done++;
    end
  end

  initial begin
    logic [31:0] id;
    int waited = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    lane_random = 32'h85eb_ca6b ^ (seed * 32'h0001_0003);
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
    cfg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    checks_on = 1;

    for (int unit = 0; unit < 2; unit++) begin
      cfg_access(unit, 1'b0, REG_ID, 0, id);
      if (id[31:8] !== 24'h4757_01) fail($sformatf("block %0d: ID reads %h", unit, id));
      taps = id[7:0];
    end
    $display("run %s, seed %0d, %0d taps, clk %0.3f ns", test_name, seed, taps, clk_period_ns);
    if (test_name != "pair") fail({"unknown test ", test_name});
    load_case(0, "pair0");
    load_case(1, "pair1");
    configure(0);
    configure(1);
    push_count = 3;
    push_go = 1;
    wait (push_done == 2);
    while (lane0_queue.size() > 0 || lane1_queue.size() > 0 || expect_queue0.size() > 0 || expect_queue1.size() > 0
           || in_frame[0] || in_frame[1]) begin
      @(posedge clk);
      if (++waited > 60000) begin
        fail("output not drained");
        break;
      end
    end
    repeat (200) @(posedge clk);
    check_counts(0);
    check_counts(1);
    $display("%0d output frames checked beat by beat", frames_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module tb_gangway_dcr;

  `include "gw_bench_defs.svh"

  // largest output stall that drops no frame in the worst legal arrival pattern, measured on the RTL
  localparam int STALL_MARGIN_CYCLES = 278;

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
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gangway_dcr dut (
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
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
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
  string       test_name = "workload";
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

  // rising clk edges counted
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // lane 0 words from a queue, idle when it is empty
  lane_word_t  lane0_queue[$];
  bit          idle_junk = 0;
  longint      last_first_cycle = -100000;
  longint      input_last_cycle[$];
  int          lane0_sent = 0;
  int          lane0_firsts = 0;

  always @(negedge clk) begin
    lane_word_t word;
    logic [15:0] noise;
    noise = 16'(draw(lane_random));
    if (lane0_queue.size() > 0) begin
      word = lane0_queue.pop_front();
    end else begin
      word = '0;
      word.data = noise;
      if (idle_junk) begin
        word.first = noise[3:0] == 4'd5;
        word.last = noise[7:4] == 4'd9;
      end
    end
    lane_s_data[15:0] = word.data;
    lane_s_valid[0] = word.valid;
    lane_s_first[0] = word.first;
    lane_s_last[0] = word.last;
    if (word.valid && word.first) begin
      last_first_cycle = cycle;
      lane0_firsts++;
    end
    if (word.valid) lane0_sent++;
    if (word.mark) input_last_cycle.push_back(cycle);
  end

  // lanes 1 to 3 carry random traffic
  always @(negedge clk) begin
    int unsigned bits;
    for (int lane = 1; lane < 4; lane++) begin
      bits = draw(lane_random);
      lane_s_data[16 * lane +: 16] = 16'(bits);
      lane_s_valid[lane] = bits[16];
      lane_s_first[lane] = bits[17] & bits[18];
      lane_s_last[lane] = bits[19] & bits[20];
    end
  end

  // north lane k is south lane k+1 one cycle later, and north lane 3 is idle
  bit          checks_on = 0;
  logic [56:0] south_before;
  int          core_reset_edges = 0;

  function automatic logic [18:0] south_lane(input int lane);
    return {lane_s_valid[lane], lane_s_first[lane], lane_s_last[lane], lane_s_data[16 * lane +: 16]};
  endfunction

  function automatic logic [18:0] north_lane(input int lane);
    return {lane_n_valid[lane], lane_n_first[lane], lane_n_last[lane], lane_n_data[16 * lane +: 16]};
  endfunction

  // a reset pin that moves on a clk edge may be seen on either side of it
  realtime     rst_n_moved = -1.0;
  realtime     last_clk_edge = -1.0;
  bit          release_on_edge = 0;

  always @(posedge clk) begin
    logic [18:0] expected;
    logic [18:0] seen;
    bit          pin_moved_now;
    if (rst_n !== 1'b1) core_reset_edges = 0;
    else if (core_reset_edges < 100) core_reset_edges++;
    pin_moved_now = rst_n_moved > $realtime - 0.001;
    if (core_reset_edges == 1) release_on_edge = pin_moved_now || rst_n_moved < last_clk_edge + 0.001;
    if (checks_on) begin
      for (int lane = 0; lane < 3; lane++) begin
        expected = south_before[19 * lane +: 19];
        seen = north_lane(lane);
        // the control bits clear at once and stay clear up to the third edge after the pin rises,
        // since the release passes two synchronizer stages
        if (pin_moved_now || (release_on_edge && core_reset_edges < 5)) begin
          if (seen[18:16] !== 3'b000 && seen[18:16] !== expected[18:16])
            fail($sformatf("north lane %0d control %b around a core reset, expected 000 or %b", lane, seen[18:16], expected[18:16]));
        end else if (core_reset_edges < 4) begin
          if (seen[18:16] !== 3'b000)
            fail($sformatf("north lane %0d control %b in core reset, %0d edges after the pin rose", lane, seen[18:16],
                           core_reset_edges));
        end else if (seen !== expected) begin
          fail($sformatf("north lane %0d is %h, expected south lane %0d of the cycle before, %h", lane, seen, lane + 1, expected));
        end
      end
      if (north_lane(3) !== 19'd0) fail($sformatf("north lane 3 is %h, expected idle", north_lane(3)));
    end
    south_before <= {south_lane(3), south_lane(2), south_lane(1)};
    last_clk_edge = $realtime;
  end

  // output ready: always, random, or held low for a counted stall
  int  ready_percent = 100;
  int  stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      m_axis_tready = 1'b0;
      stall_left--;
    end else if (ready_percent >= 100) begin
      m_axis_tready = 1'b1;
    end else begin
      m_axis_tready = test_draw(100) < ready_percent;
    end
  end

  // loaded case
  string       case_folder = "tests/cases";
  string       case_name = "";
  logic [31:0] case_info [0:2];
  logic [39:0] case_regs [0:31];
  logic [15:0] case_coef [0:1023];
  logic [15:0] case_frames [0:MAX_FRAMES * FRAME_WORDS - 1];
  logic [15:0] case_expect [0:MAX_FRAMES * FRAME_PIXELS - 1];
  int          case_frame_count = 0;
  int          case_reg_count = 0;

  // expected output frames in admission order
  expected_frame_t expect_queue[$];
  expected_frame_t current;
  bit          in_frame = 0;
  int          beat = 0;
  int          frames_out_model = 0;
  int          frames_checked = 0;
  longint      output_last_cycle[$];
  bit          hold_pending = 0;
  logic [17:0] held_beat;
  int          next_tag = 0;

  function automatic logic [15:0] expected_data(input expected_frame_t frame, input int index);
    if (index == 0) return frame.scan_x;
    if (index == 1) return frame.scan_y;
    if (index == 2) return frame.number;
    return case_expect[frame.slot * FRAME_PIXELS + index - 3];
  endfunction

  // a reset that falls on this very edge is judged from the next one
  logic rst_n_before = 1'b0;
  always @(negedge clk) rst_n_before = rst_n;

  always @(posedge clk) begin
    logic [15:0] data;
    if (checks_on && rst_n !== 1'b1) begin
      if (rst_n_before !== 1'b1 && m_axis_tvalid !== 1'b0) fail($sformatf("m_axis_tvalid is %b during core reset", m_axis_tvalid));
      in_frame = 0;
      hold_pending = 0;
      expect_queue.delete();
    end else if (checks_on) begin
      if (hold_pending && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat))
        fail($sformatf("output beat changed while stalled: valid %b, %h, was %h", m_axis_tvalid,
                       {m_axis_tuser, m_axis_tlast, m_axis_tdata}, held_beat));
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (!in_frame) begin
          if (expect_queue.size() == 0) begin
            fail($sformatf("output beat %h with no frame expected", m_axis_tdata));
          end else begin
            current = expect_queue.pop_front();
            in_frame = 1;
            beat = 0;
          end
        end
        if (in_frame) begin
          data = expected_data(current, beat);
          if (m_axis_tdata !== data || m_axis_tuser !== (beat < 3) || m_axis_tlast !== (beat == FRAME_BEATS - 1))
            fail($sformatf("frame %0d (case %s slot %0d, number %0d) beat %0d: data %h user %b last %b, expected %h %b %b",
                           current.tag, case_name, current.slot, current.number, beat, m_axis_tdata, m_axis_tuser,
                           m_axis_tlast, data, beat < 3, beat == FRAME_BEATS - 1));
          beat++;
          if (beat == FRAME_BEATS || m_axis_tlast === 1'b1) begin
            in_frame = 0;
            frames_out_model++;
            frames_checked++;
            output_last_cycle.push_back(cycle);
          end
        end
      end else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid is unknown");
      end
      hold_pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end
  end

  // ack and rdata move only on cfg_clk edges and follow the handshake
  realtime cfg_edge_time = -1.0;
  logic    cfg_ack_before = 1'b0;
  always @(posedge cfg_clk) cfg_edge_time = $realtime;

  always @(cfg_ack or cfg_rdata) begin
    if (checks_on && cfg_rst_n === 1'b1 && $realtime - cfg_edge_time > 0.5)
      fail($sformatf("cfg_ack %b or cfg_rdata %h changed %0.3f ns after the cfg_clk edge", cfg_ack, cfg_rdata,
                     $realtime - cfg_edge_time));
    if (checks_on && cfg_rst_n === 1'b1 && cfg_ack !== cfg_ack_before) begin
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1) fail("cfg_ack rose without a request");
      if (cfg_ack === 1'b0 && cfg_req !== 1'b0) fail("cfg_ack fell while cfg_req is high");
    end
    cfg_ack_before = cfg_ack;
  end

  // the configuration reset clears ack and rdata at once
  realtime cfg_rst_n_moved = -1.0;

  always @(posedge cfg_clk) begin
    if (checks_on && cfg_rst_n === 1'b0 && $realtime - cfg_rst_n_moved > 0.001 && (cfg_ack !== 1'b0 || cfg_rdata !== 32'd0))
      fail($sformatf("cfg_ack %b and cfg_rdata %h in configuration reset", cfg_ack, cfg_rdata));
  end

  // register master
  bit          master_reset = 0;
  int          cfg_linger = 0;

  task automatic master_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit acknowledged);
    int waited;
    master_reset = 0;
    acknowledged = 0;
    read_data = '0;
    @(negedge cfg_clk);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > CFG_TIMEOUT) begin
        fail("cfg_ack stays high before a new access");
        return;
      end
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (master_reset) begin
        cfg_req = 1'b0;
        return;
      end
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("access %s 0x%02h not acknowledged after %0d cfg_clk cycles", write ? "write" : "read", address, waited));
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    acknowledged = 1;
    if (write && read_data !== 32'd0) fail($sformatf("write to 0x%02h acknowledged with rdata %h", address, read_data));
    repeat (cfg_linger) @(negedge cfg_clk);
    if (master_reset) return;
    cfg_req = 1'b0;
    cfg_we = test_draw(2);
    cfg_addr = 8'(test_draw(256));
    cfg_wdata = test_draw(32'hffff_ffff);
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (master_reset) return;
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack of 0x%02h stays high after the request fell", address));
        return;
      end
    end while (cfg_ack !== 1'b0);
  endtask

  // every access goes through one process, so that the handshake code is built once
  bit          access_pending = 0;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_result;
  bit          access_acknowledged;

  initial forever begin
    wait (access_pending);
    master_access(access_write, access_address, access_data, access_result, access_acknowledged);
    access_pending = 0;
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged);
    wait (!access_pending);
    access_write = write;
    access_address = address;
    access_data = data;
    access_pending = 1;
    wait (!access_pending);
    read_data = access_result;
    acknowledged = access_acknowledged;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acknowledged;
    cfg_access(1'b1, address, data, ignored, acknowledged);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    cfg_access(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== value) fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, data, value));
  endtask

  // host model
  bit          enable_model = 0;
  int          frames_in_model = 0;
  int          drop_malformed_model = 0;
  int          drop_no_buffer_model = 0;
  int          drop_abort_model = 0;

  task automatic ctrl_write(input logic [31:0] value);
    cfg_write(REG_CTRL, value);
    enable_model = value[0];
  endtask

  task automatic clear_model_counts();
    frames_in_model = 0;
    frames_out_model = 0;
    drop_malformed_model = 0;
    drop_no_buffer_model = 0;
    drop_abort_model = 0;
  endtask

  task automatic check_counts(input string what);
    expect_reg(REG_FRAMES_IN, frames_in_model & 16'hffff, {what, ", FRAMES_IN"});
    expect_reg(REG_FRAMES_OUT, frames_out_model & 16'hffff, {what, ", FRAMES_OUT"});
    expect_reg(REG_DROP_MALFORMED, drop_malformed_model & 16'hffff, {what, ", DROP_MALFORMED"});
    expect_reg(REG_DROP_NO_BUFFER, drop_no_buffer_model & 16'hffff, {what, ", DROP_NO_BUFFER"});
    expect_reg(REG_DROP_ABORT, drop_abort_model & 16'hffff, {what, ", DROP_ABORT"});
  endtask

  task automatic check_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    cfg_read(REG_STATUS, data);
    if ((data & mask) !== value) fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, value, mask));
  endtask

  task automatic clear_status_and_counts();
    cfg_write(REG_CTRL, 32'(enable_model) | CTRL_CLEAR_STATUS | CTRL_CLEAR_COUNTS);
    clear_model_counts();
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int polls = 0;
    do begin
      cfg_read(REG_STATUS, data);
      if (++polls > 2000) begin
        fail({what, ": STATUS.IDLE never rose"});
        return;
      end
    end while (data[STATUS_IDLE] !== 1'b1);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input string what);
    int waited = 0;
    while (lane0_queue.size() > 0 || expect_queue.size() > 0 || in_frame) begin
      @(posedge clk);
      if (++waited > 100000) begin
        fail($sformatf("%s: output not drained, %0d frames still expected, beat %0d", what, expect_queue.size(), beat));
        expect_queue.delete();
        lane0_queue.delete();
        in_frame = 0;
        return;
      end
    end
    // no further output may follow
    wait_cycles(200);
  endtask

  // cases
  task automatic load_case(input string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    case_info[0] = 'x;
    $readmemh({folder, "info.hex"}, case_info);
    if ($isunknown(case_info[0]) || $isunknown(case_info[1]) || $isunknown(case_info[2])) begin
      fail({"cannot read ", folder, "info.hex"});
      return;
    end
    case_frame_count = case_info[0];
    case_reg_count = case_info[2];
    if (case_frame_count < 1 || case_frame_count > MAX_FRAMES || case_reg_count > 32)
      fail($sformatf("case %s: %0d frames and %0d register writes do not fit the bench", name, case_frame_count, case_reg_count));
    if (case_info[1] != taps) fail($sformatf("case %s is written for %0d taps, the block has %0d", name, case_info[1], taps));
    if (case_reg_count > 0) $readmemh({folder, "regs.hex"}, case_regs, 0, case_reg_count - 1);
    $readmemh({folder, "coef.hex"}, case_coef, 0, 2 * 64 * taps - 1);
    $readmemh({folder, "frames.hex"}, case_frames, 0, case_frame_count * FRAME_WORDS - 1);
    $readmemh({folder, "expect.hex"}, case_expect, 0, case_frame_count * FRAME_PIXELS - 1);
    case_name = name;
  endtask

  // registers and coefficients of the loaded case, written while idle
  bit          column_first = 0;

  task automatic configure_case(input bit verify);
    int start;
    for (int index = 0; index < 10; index++) cfg_write(MATRIX_ADDRESS[index], MATRIX_RESET[index]);
    for (int index = 0; index < case_reg_count; index++) cfg_write(case_regs[index][39:32], case_regs[index][31:0]);

    // every other load starts with the column table and wraps round to the row table
    start = column_first ? 64 * taps : 0;
    cfg_write(REG_COEF_ADDR, coef_address(start));
    for (int index = 0; index < 2 * 64 * taps; index++)
      cfg_write(REG_COEF_DATA, {16'd0, case_coef[(start + index) % (2 * 64 * taps)]});
    expect_reg(REG_COEF_ADDR, coef_address(start), {case_name, ": coefficient address after loading"});
    column_first = !column_first;
    if (verify) begin
      check_case_registers({case_name, ": register read back"});
      for (int index = 0; index < 2 * 64 * taps; index += 37) begin
        cfg_write(REG_COEF_ADDR, coef_address(index));
        expect_reg(REG_COEF_DATA, {16'd0, case_coef[index]}, $sformatf("%s: coefficient %0d read back", case_name, index));
      end
    end
    check_status(32'h1 << STATUS_REFUSED, 0, {case_name, ": configuration refused"});
  endtask

  function automatic logic [31:0] coef_address(input int index);
    int pass;
    int phase;
    int tap;
    pass = index / (64 * taps);
    phase = (index / taps) % 64;
    tap = index % taps;
    return (pass << 9) | (phase << 3) | tap;
  endfunction

  function automatic logic [31:0] case_register(input logic [7:0] address);
    logic [31:0] value;
    value = 0;
    foreach (MATRIX_ADDRESS[index]) if (MATRIX_ADDRESS[index] == address) value = MATRIX_RESET[index];
    for (int index = 0; index < case_reg_count; index++) if (case_regs[index][39:32] == address) value = case_regs[index][31:0];
    if (address != REG_SHIFT_X0 && address != REG_SHIFT_Y0) value[31:16] = 16'd0;
    return value;
  endfunction

  task automatic check_case_registers(input string what);
    foreach (MATRIX_ADDRESS[index]) expect_reg(MATRIX_ADDRESS[index], case_register(MATRIX_ADDRESS[index]), what);
  endtask

  task automatic reconfigure(input string name, input bit verify);
    if (enable_model) ctrl_write(0);
    wait_drained({"before ", name});
    wait_idle({"before ", name});
    load_case(name);
    configure_case(verify);
  endtask

  // lane 0 schedules
  int          firsts_scheduled = 0;

  task automatic push_word(input logic [15:0] data, input bit first, input bit last, input bit mark);
    lane_word_t word;
    if (first) firsts_scheduled++;
    word.valid = 1'b1;
    word.first = first;
    word.last = last;
    word.data = data;
    word.mark = mark;
    lane0_queue.push_back(word);
  endtask

  task automatic push_idle(input int count);
    lane_word_t word;
    word = '0;
    repeat (count) lane0_queue.push_back(word);
  endtask

  // the first words of a frame of the loaded case, with last on word last_at (none if negative), gap idle
  // cycles after the header word and about holes idle cycles in every thousand words
  task automatic push_frame(input int slot, input int words, input int last_at, input int gap, input int holes,
                            output int length);
    length = 0;
    for (int index = 0; index < words; index++) begin
      if (index == 1) begin
        push_idle(gap);
        length += gap;
      end
      if (index > 0 && holes > 0 && test_draw(1000) < holes) begin
        push_idle(1);
        length++;
      end
      push_word(case_frames[slot * FRAME_WORDS + (index % FRAME_WORDS)], index == 0, index == last_at,
                index == FRAME_WORDS - 1 && last_at == FRAME_WORDS - 1);
      length++;
    end
  endtask

  task automatic expect_output(input int slot);
    expected_frame_t frame;
    frame.slot = slot;
    frame.scan_x = case_frames[slot * FRAME_WORDS];
    frame.scan_y = case_frames[slot * FRAME_WORDS + 1];
    frame.number = 16'(frames_in_model);
    frame.tag = next_tag++;
    expect_queue.push_back(frame);
  endtask

  // a good frame, admitted and checked, padded to the minimum interval
  task automatic send_frame(input int slot, input int gap, input int holes, input bit padded);
    int length;
    expect_output(slot);
    frames_in_model++;
    push_frame(slot, FRAME_WORDS, FRAME_WORDS - 1, gap, holes, length);
    if (padded && length < FRAME_INTERVAL) push_idle(FRAME_INTERVAL - length);
  endtask

  // a frame that the block must not output, left out of the counts
  task automatic send_ignored(input int slot, input int words, input int last_at);
    int length;
    push_frame(slot, words, last_at, 0, 0, length);
  endtask

  task automatic wait_lane_empty();
    while (lane0_queue.size() > 0) @(posedge clk);
  endtask

  // the next frame pushed is the one that this returns, counted from 1
  function automatic int next_first();
    return firsts_scheduled + 1;
  endfunction

  task automatic wait_frame_started(input int number);
    while (lane0_firsts < number) @(posedge clk);
  endtask

  task automatic wait_lane_sent(input int words);
    int start;
    start = lane0_sent;
    while (lane0_sent - start < words) @(posedge clk);
  endtask

  task automatic wait_frames_checked(input int count, input string what);
    int waited = 0;
    while (frames_checked < count) begin
      @(posedge clk);
      if (++waited > 60000) begin
        fail($sformatf("%s: %0d frames out, waited for %0d", what, frames_checked, count));
        return;
      end
    end
  endtask

  // resets
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    rst_n_moved = $realtime;
    lane0_queue.delete();
    #(length_ns);
    rst_n = 1'b1;
    rst_n_moved = $realtime;
    enable_model = 0;
    clear_model_counts();
  endtask

  task automatic cfg_reset(input real length_ns);
    cfg_rst_n = 1'b0;
    cfg_rst_n_moved = $realtime;
    cfg_req = 1'b0;
    master_reset = 1;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real core_ns, input real cfg_ns);
    fork
      core_reset(core_ns);
      cfg_reset(cfg_ns);
    join
  endtask

  // the resets fall at 1 ns so that a start from any state sees an edge
  task automatic start_up();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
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

  task automatic read_id();
    logic [31:0] id;
    cfg_read(REG_ID, id);
    taps = id[7:0];
    if (id[31:8] !== 24'h4757_01 || taps < 4 || taps > 8) begin
      fail($sformatf("ID reads %h", id));
      taps = 6;
    end
  endtask

  task automatic finish_run();
    wait_drained("end of run");
    $display("%0d output frames checked beat by beat", frames_checked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  `include "gw_bench_tests.svh"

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
    read_id();
    $display("run %s, seed %0d, %0d taps, clk %0.3f ns", test_name, seed, taps, clk_period_ns);
    if (!(test_name inside {"workload", "random", "warp", "margin", "order", "admission", "config", "resets", "sweep"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    started = 1;
  end

  // one process for each run keeps the generated code of each small
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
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
    if (test_name == "warp") begin
      test_warp();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "margin") begin
      test_margin();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "order") begin
      test_order();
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

  initial begin
    wait (started);
    if (test_name == "sweep") begin
      test_sweep();
      finish_run();
    end
  end

endmodule

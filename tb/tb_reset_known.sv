`timescale 1ns/1ps

module tb_reset_known;

  `include "gw_bench_defs.svh"

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real CFG_RESET_NS = 40.0;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic [63:0] lane_s_data = '0;
  logic [3:0]  lane_s_valid = '0;
  logic [3:0]  lane_s_first = '0;
  logic [3:0]  lane_s_last = '0;
  logic [63:0] lane_n_data;
  logic [3:0]  lane_n_valid;
  logic [3:0]  lane_n_first;
  logic [3:0]  lane_n_last;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  int errors = 0;
  int unsigned random_state = 32'h1234_5678;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // control outputs, judged from the end of the first reset on
  bit    judging = 0;
  string phase = "power-up";

  wire [15:0] control_outputs = {m_axis_tvalid, m_axis_tlast, m_axis_tuser, cfg_ack, lane_n_valid, lane_n_first, lane_n_last};

  task automatic judge(input string when);
    if (judging && $isunknown(control_outputs))
      fail($sformatf("%s, %s: tvalid %b tlast %b tuser %b cfg_ack %b lane_n valid %b first %b last %b", phase, when,
                     m_axis_tvalid, m_axis_tlast, m_axis_tuser, cfg_ack, lane_n_valid, lane_n_first, lane_n_last));
  endtask

  always @(posedge clk) judge("clk edge");
  always @(posedge cfg_clk) judge("cfg_clk edge");
  always @(control_outputs) #0.01 judge("output change");

  // lanes 1 to 3 carry random words, lane 0 a frame when asked
  int lane0_words = 0;
  int lane0_sent = 0;

  always @(negedge clk) begin
    int unsigned bits;
    for (int lane = 1; lane < 4; lane++) begin
      bits = draw();
      lane_s_data[16 * lane +: 16] = 16'(bits);
      lane_s_valid[lane] = bits[16];
      lane_s_first[lane] = bits[17] & bits[18];
      lane_s_last[lane] = bits[19] & bits[20];
    end
    if (lane0_sent < lane0_words) begin
      lane_s_data[15:0] = lane0_sent < 2 ? 16'(lane0_sent) : 16'(lane0_sent * 7);
      lane_s_valid[0] = 1'b1;
      lane_s_first[0] = lane0_sent == 0;
      lane_s_last[0] = lane0_sent == FRAME_WORDS - 1;
      lane0_sent++;
    end else begin
      lane_s_data[15:0] = 16'(bits >> 8);
      lane_s_valid[0] = 1'b0;
      lane_s_first[0] = 1'b0;
      lane_s_last[0] = 1'b0;
    end
  end

  task automatic start_frame(input int words);
    lane0_sent = 0;
    lane0_words = words;
  endtask

  // output ready mostly high
  always @(negedge clk) m_axis_tready = draw() % 4 != 0;

  // register master
  bit master_reset = 0;

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, input bit must_finish);
    int waited = 0;
    master_reset = 0;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (master_reset) return;
      if (++waited > CFG_TIMEOUT) begin
        if (must_finish) fail($sformatf("access to 0x%02h not acknowledged", address));
        cfg_req = 1'b0;
        return;
      end
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (master_reset) return;
      if (++waited > CFG_TIMEOUT) begin
        fail($sformatf("cfg_ack of 0x%02h stays high", address));
        return;
      end
    end
  endtask

  // resets at the minimum lengths of the specification
  task automatic core_reset();
    rst_n = 1'b0;
    lane0_words = 0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    master_reset = 1;
    #(CFG_RESET_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset();
      cfg_reset();
    join
  endtask

  task automatic enter(input string name);
    phase = name;
    $display("%0.3f ns: %s", $realtime, name);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frame_out(input string what);
    int waited = 0;
    while (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)) begin
      @(posedge clk);
      if (++waited > 3 * FRAME_INTERVAL) begin
        fail({what, ": no last beat"});
        return;
      end
    end
  endtask

  initial begin
    // every flop and memory starts unknown; the resets fall before the first clock edge
    #1.0;
    enter("both resets from power-up");
    both_resets();
    judging = 1;
    wait_cycles(20);
    access(1'b1, REG_CTRL, CTRL_ENABLE, 1);
    start_frame(FRAME_WORDS);
    wait_cycles(1500);

    // core reset alone, in the middle of a frame and an access
    enter("core reset alone");
    fork
      access(1'b0, REG_STATUS, 0, 1);
      begin
        #(3 * CFG_PERIOD_NS);
        core_reset();
      end
    join
    wait_cycles(20);
    access(1'b1, REG_CTRL, CTRL_ENABLE, 1);
    start_frame(FRAME_WORDS);
    wait_cycles(FRAME_WORDS + 200);

    // configuration reset alone, while the frame leaves and an access is in flight
    enter("configuration reset alone");
    fork
      access(1'b0, REG_FRAMES_IN, 0, 0);
      begin
        #(4 * CFG_PERIOD_NS + 7.0);
        cfg_reset();
      end
    join
    access(1'b0, REG_STATUS, 0, 1);
    wait_frame_out(phase);

    // both resets, in the middle of a frame, an output frame and an access
    enter("both resets");
    start_frame(FRAME_WORDS);
    wait_cycles(FRAME_INTERVAL);
    start_frame(FRAME_WORDS);
    wait_cycles(2000);
    fork
      access(1'b0, REG_STATUS, 0, 0);
      begin
        #(2 * CFG_PERIOD_NS + 5.0);
        both_resets();
      end
    join
    wait_cycles(20);
    access(1'b0, REG_ID, 0, 1);
    wait_cycles(200);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

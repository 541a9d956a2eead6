`timescale 1ns/1ps

module tb_gw_coef_mem #(
  parameter int TAPS = 4
);

  localparam int READ_LATENCY = 3;
  localparam int CFG_TIMEOUT = 64;
  localparam int LOW_TAPS = TAPS <= 4 ? TAPS : (TAPS + 1) / 2;
  localparam int MAX_READS = 4096;

  real period_ns = 8.695;
  string data_dir = ".";

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               read = 1'b0;
  logic [5:0]         read_phase = 6'd0;
  logic [TAPS*16-1:0] coef;
  logic               cfg_req = 1'b0;
  logic               cfg_write = 1'b0;
  logic [5:0]         cfg_phase = 6'd0;
  logic [2:0]         cfg_tap = 3'd0;
  logic [15:0]        cfg_wdata = 16'd0;
  logic               cfg_done;
  logic [15:0]        cfg_rdata;
  logic               cfg_busy;

  gw_coef_mem #(.TAPS(TAPS)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .read       (read),
    .read_phase (read_phase),
    .coef       (coef),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_phase  (cfg_phase),
    .cfg_tap    (cfg_tap),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata),
    .cfg_busy   (cfg_busy)
  );

  always #(period_ns / 2.0) clk = ~clk;

  // sram words, one sram up to 4 taps, else the low taps in u_lo and the rest in u_hi
  if (TAPS <= 4) begin : g_peek
    function automatic logic [63:0] word(input int memory, input int phase);
      return dut.g_whole.u_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[phase];
    endfunction
  end else begin : g_peek
    function automatic logic [63:0] word(input int memory, input int phase);
      if (memory == 0) return dut.g_split.u_lo.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[phase];
      return dut.g_split.u_hi.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[phase];
    endfunction
  end

  function automatic logic [15:0] sram_coef(input int phase, input int tap);
    logic [63:0] sram_word;
    if (tap < LOW_TAPS) begin
      sram_word = g_peek.word(0, phase);
      return sram_word[16 * tap +: 16];
    end
    sram_word = g_peek.word(1, phase);
    return sram_word[16 * (tap - LOW_TAPS) +: 16];
  endfunction

  // model data
  logic [15:0] model_table [64*TAPS];
  logic [15:0] model_reads [1 + MAX_READS*(TAPS+1)];
  logic [15:0] stored [64][TAPS];

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // inputs change and outputs are sampled at the falling edge
  always @(posedge clk) cycle <= cycle + 1;

  // filter reads in flight by issue cycle, with the word each must return
  logic               issued [8];
  logic [5:0]         issued_phase [8];
  logic [TAPS*16-1:0] issued_word [8];
  int                 filter_reads = 0;

  function automatic logic [TAPS*16-1:0] stored_word(input logic [5:0] phase);
    logic [TAPS*16-1:0] result;
    for (int tap = 0; tap < TAPS; tap++) result[16 * tap +: 16] = stored[phase][tap];
    return result;
  endfunction

  task automatic check_reads();
    int slot;
    slot = (cycle - READ_LATENCY) & 7;
    if (issued[slot]) begin
      checks++;
      filter_reads++;
      if (coef !== issued_word[slot])
        fail($sformatf("filter read of phase %0d: coef %h, expected %h", issued_phase[slot], coef, issued_word[slot]));
    end
    issued[slot] = 1'b0;
  endtask

  // configuration answers, one cycle long, with the read data
  int          cfg_issue_cycle = -1;
  bit          cfg_answered = 1'b1;
  logic [15:0] cfg_answer;
  int          cfg_latency_low = 1 << 30;
  int          cfg_latency_high = 0;

  task automatic check_done();
    if (cfg_done === 1'b1) begin
      if (cfg_answered) begin
        fail("cfg_done without a request, or longer than a cycle");
      end else begin
        cfg_latency_low = cycle - cfg_issue_cycle < cfg_latency_low ? cycle - cfg_issue_cycle : cfg_latency_low;
        cfg_latency_high = cycle - cfg_issue_cycle > cfg_latency_high ? cycle - cfg_issue_cycle : cfg_latency_high;
      end
      cfg_answered = 1'b1;
      cfg_answer = cfg_rdata;
    end else if (cfg_done !== 1'b0) begin
      fail($sformatf("cfg_done is %b", cfg_done));
    end
  endtask

  // check one cycle, then drive the next
  task automatic step();
    @(negedge clk);
    check_reads();
    check_done();
    cfg_req = 1'b0;
    read = 1'b0;
    read_phase = 6'($urandom);
  endtask

  task automatic filter_read(input logic [5:0] phase, input logic [TAPS*16-1:0] expected);
    int slot;
    slot = cycle & 7;
    read = 1'b1;
    read_phase = phase;
    issued[slot] = 1'b1;
    issued_phase[slot] = phase;
    issued_word[slot] = expected;
  endtask

  // one access, with at least two idle cycles after the answer as the
  // register unit leaves them
  task automatic cfg_access(input logic write, input logic [5:0] phase, input logic [2:0] tap,
                            input logic [15:0] data, output logic [15:0] answer);
    int waited;
    step();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_phase = phase;
    cfg_tap = tap;
    cfg_wdata = data;
    cfg_issue_cycle = cycle;
    cfg_answered = 1'b0;
    waited = 0;
    do begin
      step();
      waited++;
    end while (!cfg_answered && waited < CFG_TIMEOUT);
    checks++;
    if (!cfg_answered) begin
      fail($sformatf("no cfg_done for the %s of phase %0d tap %0d", write ? "write" : "read", phase, tap));
      cfg_answered = 1'b1;
    end
    answer = cfg_answer;
    step();
    repeat ($urandom_range(0, 2)) step();
  endtask

  task automatic cfg_write_word(input int phase, input int tap, input logic [15:0] data);
    logic [15:0] answer;
    cfg_access(1'b1, 6'(phase), 3'(tap), data, answer);
    if (tap < TAPS) stored[phase][tap] = data;
  endtask

  task automatic cfg_read_word(input int phase, input int tap);
    logic [15:0] answer;
    logic [15:0] expected;
    cfg_access(1'b0, 6'(phase), 3'(tap), 16'($urandom), answer);
    expected = tap < TAPS ? stored[phase][tap] : 16'd0;
    checks++;
    if (answer !== expected)
      fail($sformatf("configuration read of phase %0d tap %0d: %h, expected %h", phase, tap, answer, expected));
  endtask

  task automatic read_back_all(input bit shuffled);
    int order [64*8];
    for (int index = 0; index < 64 * 8; index++) order[index] = index;
    if (shuffled) order.shuffle();
    foreach (order[index]) cfg_read_word(order[index] / 8, order[index] % 8);
  endtask

  // every coefficient in its sram, lane and address
  task automatic peek_all(input string what);
    for (int phase = 0; phase < 64; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        checks++;
        if (sram_coef(phase, tap) !== stored[phase][tap])
          fail($sformatf("%s: %s address %0d bits %0d to %0d hold %h, phase %0d tap %0d is %h", what,
                         TAPS <= 4 ? "u_mem" : tap < LOW_TAPS ? "u_lo" : "u_hi", phase,
                         16 * (tap < LOW_TAPS ? tap : tap - LOW_TAPS) + 15,
                         16 * (tap < LOW_TAPS ? tap : tap - LOW_TAPS), sram_coef(phase, tap), phase, tap,
                         stored[phase][tap]));
      end
    end
  endtask

  task automatic drain();
    repeat (READ_LATENCY + 2) step();
  endtask

  // the model's phase sequences, one read a cycle, lines back to back as the passes read them
  task automatic pass_reads();
    int count;
    count = model_reads[0];
    for (int index = 0; index < count; index++) begin
      logic [5:0] phase;
      logic [TAPS*16-1:0] expected;
      phase = 6'(model_reads[1 + index * (TAPS + 1)]);
      for (int tap = 0; tap < TAPS; tap++) expected[16 * tap +: 16] = model_reads[2 + index * (TAPS + 1) + tap];
      checks++;
      if (expected !== stored_word(phase))
        fail($sformatf("the model's read %0d of phase %0d expects %h, the table written holds %h", index, phase,
                       expected, stored_word(phase)));
      step();
      filter_read(phase, expected);
    end
    drain();
  endtask

  task automatic read_sequence(input int phases [$], input int gap_max);
    foreach (phases[index]) begin
      step();
      filter_read(6'(phases[index]), stored_word(6'(phases[index])));
      if (gap_max > 0) repeat ($urandom_range(0, gap_max)) step();
    end
    drain();
  endtask

  task automatic other_orders();
    int phases [$];
    for (int phase = 63; phase >= 0; phase--) phases.push_back(phase);
    read_sequence(phases, 0);
    phases = {};
    for (int phase = 0; phase < 64; phase += 5) begin
      repeat (3) phases.push_back(phase);
      phases.push_back(phase ^ 1);
      phases.push_back(phase);
    end
    read_sequence(phases, 0);
    phases = {};
    repeat (600) phases.push_back($urandom_range(0, 63));
    read_sequence(phases, 0);
    read_sequence(phases, 4);
  endtask

  initial begin
    int order [64*8];
    int count;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("data_dir=%s", data_dir));
    $readmemh($sformatf("%s/coef_taps%0d.hex", data_dir, TAPS), model_table);
    $readmemh($sformatf("%s/reads_taps%0d.hex", data_dir, TAPS), model_reads);
    count = model_reads[0];
    if ($isunknown(model_table[64 * TAPS - 1]) || $isunknown(model_reads[0]) || count > MAX_READS ||
        $isunknown(model_reads[count * (TAPS + 1)])) begin
      $display("ERROR at 0 ns: model data in %s for %0d taps is missing or short", data_dir, TAPS);
      $display("BENCH FAIL: no model data");
      $finish;
    end
    for (int phase = 0; phase < 64; phase++)
      for (int tap = 0; tap < TAPS; tap++) stored[phase][tap] = 16'hxxxx;
    for (int slot = 0; slot < 8; slot++) issued[slot] = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) step();

    // every phase and tap in address order, taps past TAPS too, then the
    // model's table in random order and the taps past TAPS once more
    for (int index = 0; index < 64 * 8; index++) cfg_write_word(index / 8, index % 8, 16'($urandom));
    peek_all("random words");
    for (int index = 0; index < 64 * 8; index++) order[index] = index;
    order.shuffle();
    foreach (order[index]) begin
      int phase;
      int tap;
      phase = order[index] / 8;
      tap = order[index] % 8;
      cfg_write_word(phase, tap, tap < TAPS ? model_table[TAPS * phase + tap] : 16'($urandom));
    end
    for (int phase = 0; phase < 64; phase++)
      for (int tap = TAPS; tap < 8; tap++) cfg_write_word(phase, tap, 16'($urandom));
    peek_all("model table");

    read_back_all(1'b0);
    read_back_all(1'b1);
    pass_reads();
    other_orders();

    // single coefficients changed and put back, each read by the filter right after the answer
    for (int index = 0; index < 48; index++) begin
      int phase;
      int tap;
      phase = $urandom_range(0, 63);
      tap = $urandom_range(0, TAPS - 1);
      cfg_write_word(phase, tap, 16'($urandom));
      filter_read(6'(phase), stored_word(6'(phase)));
      step();
      filter_read(6'(phase ^ 1), stored_word(6'(phase ^ 1)));
      drain();
      if (index == 47) peek_all("single coefficients changed");
      cfg_write_word(phase, tap, model_table[TAPS * phase + tap]);
      filter_read(6'(phase), stored_word(6'(phase)));
      drain();
    end
    read_back_all(1'b1);
    pass_reads();
    peek_all("model table at the end");

    $display("NOTE taps %0d: %0d filter reads checked, configuration answers %0d to %0d cycles after the request",
             TAPS, filter_reads, cfg_latency_low, cfg_latency_high);
    if (errors == 0) $display("BENCH PASS: %0d checks at TAPS %0d", checks, TAPS);
    else $display("BENCH FAIL: %0d of %0d checks failed at TAPS %0d", errors, checks, TAPS);
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("ERROR at %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module tb_gw_coef_mem #(
  parameter int TAPS = 4
);

  localparam int READ_LATENCY = 3;
  localparam int CFG_LATENCY  = 4;
  localparam int CFG_TIMEOUT  = 64;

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
`ifndef WITHOUT_SCAN_EN
    .scan_en    (1'b0),
`endif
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

  // expected content, from the model's table
  logic [15:0] model_table [64*TAPS];
  logic [15:0] stored [64][TAPS];
  logic        old_or_new [64][TAPS];
  logic [15:0] old_value [64][TAPS];

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // inputs change and outputs are sampled at the falling edge, and cycle
  // counts rising edges
  always @(posedge clk) cycle <= cycle + 1;

  // filter reads in flight, by issue cycle
  logic       issued [8];
  logic       judged [8];
  logic [5:0] issued_phase [8];
  int         free_reads = 0;
  int         free_matched = 0;

  function automatic logic [TAPS*16-1:0] expected_word(input logic [5:0] phase);
    logic [TAPS*16-1:0] word;
    for (int k = 0; k < TAPS; k++) word[16*k +: 16] = stored[phase][k];
    return word;
  endfunction

  function automatic bit word_allowed(input logic [5:0] phase, input logic [TAPS*16-1:0] word);
    for (int k = 0; k < TAPS; k++) begin
      if (word[16*k +: 16] !== stored[phase][k] && !(old_or_new[phase][k] && word[16*k +: 16] === old_value[phase][k]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic check_reads();
    int slot;
    slot = (cycle - READ_LATENCY) & 7;
    if (issued[slot]) begin
      if (judged[slot]) begin
        checks++;
        if (!word_allowed(issued_phase[slot], coef))
          fail($sformatf("filter read of phase %0d: coef %h, expected %h", issued_phase[slot], coef,
                         expected_word(issued_phase[slot])));
      end else begin
        free_reads++;
        if (word_allowed(issued_phase[slot], coef)) free_matched++;
      end
    end
    issued[slot] = 1'b0;
  endtask

  // configuration answers, one cycle long and CFG_LATENCY cycles after the
  // request unless the request met filter reads
  int  cfg_issue_cycle = -1;
  bit  cfg_timing_free = 1'b0;
  bit  cfg_answered = 1'b1;
  logic [15:0] cfg_answer;

  task automatic check_done();
    bit due;
    due = cfg_issue_cycle >= 0 && cycle == cfg_issue_cycle + CFG_LATENCY;
    if (cfg_done === 1'b1) begin
      if (cfg_answered) begin
        fail("cfg_done without a request");
      end else if (!cfg_timing_free && !due) begin
        fail($sformatf("cfg_done %0d cycles after the request, expected %0d", cycle - cfg_issue_cycle, CFG_LATENCY));
      end
      cfg_answered = 1'b1;
      cfg_answer = cfg_rdata;
    end else begin
      if (cfg_done !== 1'b0) fail($sformatf("cfg_done is %b", cfg_done));
      if (due && !cfg_timing_free) fail("no cfg_done at the expected cycle");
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

  task automatic filter_read(input logic [5:0] phase, input bit judge = 1'b1);
    int slot;
    slot = cycle & 7;
    read = 1'b1;
    read_phase = phase;
    issued[slot] = 1'b1;
    judged[slot] = judge;
    issued_phase[slot] = phase;
  endtask

  task automatic cfg_request(input logic write, input logic [5:0] phase, input logic [2:0] tap,
                             input logic [15:0] data, input bit timing_free = 1'b0);
    if (!cfg_answered) fail("configuration request before the previous answer");
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_phase = phase;
    cfg_tap = tap;
    cfg_wdata = data;
    cfg_issue_cycle = cycle;
    cfg_timing_free = timing_free;
    cfg_answered = 1'b0;
  endtask

  // The next request follows at least two cycles after the answer, as the
  // register unit spaces them.
  task automatic cfg_access(input logic write, input logic [5:0] phase, input logic [2:0] tap,
                            input logic [15:0] data, output logic [15:0] answer);
    int waited;
    step();
    cfg_request(write, phase, tap, data);
    waited = 0;
    do begin
      step();
      waited++;
    end while (!cfg_answered && waited < CFG_TIMEOUT);
    if (!cfg_answered) fail("no cfg_done");
    answer = cfg_answer;
    step();
    repeat ($urandom_range(0, 2)) step();
  endtask

  task automatic cfg_write_word(input logic [5:0] phase, input logic [2:0] tap, input logic [15:0] data);
    logic [15:0] answer;
    cfg_access(1'b1, phase, tap, data, answer);
    if (32'(tap) < TAPS) begin
      stored[phase][tap] = data;
      old_or_new[phase][tap] = 1'b0;
    end
  endtask

  task automatic cfg_read_word(input logic [5:0] phase, input logic [2:0] tap);
    logic [15:0] answer;
    logic [15:0] expected;
    cfg_access(1'b0, phase, tap, 16'($urandom), answer);
    expected = 32'(tap) < TAPS ? stored[phase][tap] : 16'd0;
    checks++;
    if (answer !== expected && !(32'(tap) < TAPS && old_or_new[phase][tap] && answer === old_value[phase][tap]))
      fail($sformatf("configuration read of phase %0d tap %0d: %h, expected %h", phase, tap, answer, expected));
  endtask

  task automatic read_back_all(input bit shuffled);
    int order [64*8];
    for (int index = 0; index < 64 * 8; index++) order[index] = index;
    if (shuffled) order.shuffle();
    foreach (order[index]) cfg_read_word(6'(order[index] / 8), 3'(order[index] % 8));
  endtask

  task automatic drain();
    repeat (READ_LATENCY + 2) step();
  endtask

  task automatic read_sequence(input int phases [$], input int gap_max = 0);
    foreach (phases[index]) begin
      step();
      filter_read(6'(phases[index]));
      if (gap_max > 0) repeat ($urandom_range(0, gap_max)) step();
    end
    drain();
  endtask

  // filter reads in many orders
  task automatic filter_orders();
    int phases [$];

    phases = {};
    for (int phase = 0; phase < 64; phase++) phases.push_back(phase);
    read_sequence(phases);
    phases.reverse();
    read_sequence(phases);

    phases = {};
    for (int phase = 0; phase < 64; phase += 2) phases.push_back(phase);
    for (int phase = 1; phase < 64; phase += 2) phases.push_back(phase);
    read_sequence(phases);

    phases = {};
    for (int phase = 0; phase < 64; phase += 5) begin
      repeat (3) phases.push_back(phase);
      phases.push_back(phase ^ 1);
      phases.push_back(phase);
      phases.push_back(phase ^ 1);
      phases.push_back((phase + 2) % 64);
    end
    read_sequence(phases);

    phases = {};
    repeat (1500) phases.push_back($urandom_range(0, 63));
    read_sequence(phases);
    read_sequence(phases, 3);

    phases = {};
    for (int phase = 0; phase < 64; phase++) phases.push_back(phase);
    phases.shuffle();
    read_sequence(phases, 12);
  endtask

  // A coefficient access never meets a filter read in the block, so the
  // outcome of such a meeting is free. Only the reads before the request and
  // after the answer, the arrival of the answer and the memory afterwards are
  // judged, and the rest is counted in the NOTE lines.
  int busy_reads = 0;
  int busy_read_matched = 0;
  int busy_writes = 0;
  int busy_write_new = 0;

  task automatic busy_access(input logic write, input logic [5:0] phase, input logic [2:0] tap,
                             input logic [15:0] data);
    int waited;
    logic [15:0] previous;
    bit valid_tap;
    valid_tap = 32'(tap) < TAPS;
    previous = valid_tap ? stored[phase][tap] : 16'd0;

    repeat ($urandom_range(1, 6)) begin
      step();
      filter_read(6'($urandom));
    end
    step();
    cfg_request(write, phase, tap, data, 1'b1);
    if ($urandom_range(0, 3) != 0) filter_read(6'($urandom), 1'b0);
    if (write && valid_tap) begin
      old_value[phase][tap] = previous;
      old_or_new[phase][tap] = 1'b1;
      stored[phase][tap] = data;
    end
    waited = 0;
    do begin
      step();
      waited++;
      if (!cfg_answered && $urandom_range(0, 3) != 0) filter_read(6'($urandom), 1'b0);
    end while (!cfg_answered && waited < CFG_TIMEOUT);
    checks++;
    if (!cfg_answered) fail("no cfg_done for a request made during filter reads");
    if (!write && valid_tap) begin
      busy_reads++;
      if (cfg_answer === previous) busy_read_matched++;
    end
    repeat ($urandom_range(1, 6)) begin
      step();
      filter_read(6'($urandom));
    end
  endtask

  task automatic busy_test();
    logic [15:0] answer;
    for (int index = 0; index < 48; index++) begin
      logic write;
      logic [5:0] phase;
      logic [2:0] tap;
      write = index % 2;
      phase = 6'($urandom);
      tap = 3'($urandom_range(0, TAPS - 1));
      busy_access(write, phase, tap, ~stored[phase][tap]);
    end
    drain();

    // words written during reads hold the old or the new value
    for (int phase = 0; phase < 64; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (old_or_new[phase][tap]) begin
          busy_writes++;
          cfg_access(1'b0, 6'(phase), 3'(tap), 16'd0, answer);
          checks++;
          if (answer === stored[phase][tap]) busy_write_new++;
          else if (answer !== old_value[phase][tap])
            fail($sformatf("phase %0d tap %0d written during filter reads reads %h, neither %h nor %h", phase, tap,
                           answer, stored[phase][tap], old_value[phase][tap]));
          stored[phase][tap] = answer;
          old_or_new[phase][tap] = 1'b0;
        end
      end
    end
    read_back_all(1'b0);
    filter_orders();
  endtask

  initial begin
    int order [64*8];
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("data_dir=%s", data_dir));
    $readmemh($sformatf("%s/coef_taps%0d.hex", data_dir, TAPS), model_table);
    for (int index = 0; index < 64 * TAPS; index++) begin
      if ($isunknown(model_table[index])) begin
        $display("ERROR at 0 ns: coefficient table %s/coef_taps%0d.hex is missing or short", data_dir, TAPS);
        $display("BENCH FAIL: no table");
        $finish;
      end
    end
    for (int phase = 0; phase < 64; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        stored[phase][tap] = 16'hxxxx;
        old_or_new[phase][tap] = 1'b0;
      end
    end
    for (int slot = 0; slot < 8; slot++) issued[slot] = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) step();

    // every phase and tap, invalid taps too, in address order and then in
    // random order, with the invalid taps written again last
    for (int index = 0; index < 64 * 8; index++)
      cfg_write_word(6'(index / 8), 3'(index % 8), 16'($urandom));
    for (int index = 0; index < 64 * 8; index++) order[index] = index;
    order.shuffle();
    foreach (order[index]) begin
      logic [5:0] phase;
      logic [2:0] tap;
      phase = 6'(order[index] / 8);
      tap = 3'(order[index] % 8);
      cfg_write_word(phase, tap, 32'(tap) < TAPS ? model_table[TAPS * phase + tap] : 16'($urandom));
    end
    for (int phase = 0; phase < 64; phase++)
      for (int tap = TAPS; tap < 8; tap++) cfg_write_word(6'(phase), 3'(tap), 16'($urandom));

    read_back_all(1'b0);
    read_back_all(1'b1);
    filter_orders();

    // single words changed, then filter reads right after the answer
    for (int index = 0; index < 32; index++) begin
      logic [5:0] phase;
      logic [2:0] tap;
      phase = 6'($urandom);
      tap = 3'($urandom_range(0, TAPS - 1));
      cfg_write_word(phase, tap, 16'($urandom));
      step();
      filter_read(phase);
      step();
      filter_read(phase ^ 6'd1);
      drain();
    end
    read_back_all(1'b1);

    busy_test();

    $display("NOTE taps %0d: %0d configuration reads made during filter reads returned the stored word in %0d",
             TAPS, busy_reads, busy_read_matched);
    $display("NOTE taps %0d: %0d words written during filter reads hold the new value in %0d", TAPS, busy_writes,
             busy_write_new);
    $display("NOTE taps %0d: %0d filter reads issued from a request to its answer, %0d of them correct", TAPS,
             free_reads, free_matched);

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

`timescale 1ns/1ps

module tb_gw_row_pass #(
  parameter int TAPS = 4
);

  localparam int TABLES = 3;
  localparam int MAX_FRAMES = 16;
  localparam int SETUP_WORDS = 11;
  localparam int PIPELINE = 5;

  localparam int SCHEDULE_FULL = 0;
  localparam int SCHEDULE_GAPS = 1;
  localparam int SCHEDULE_LATE = 2;

  real period_ns = 8.695;
  string data_dir = ".";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [11:0] pix_data = 12'd0;
  logic [5:0]  pix_x = 6'd0;
  logic [5:0]  pix_row = 6'd0;
  logic        pix_buf = 1'b0;
  logic        drop = 1'b0;
  logic        drop_buf = 1'b0;
  logic [15:0] row_step = 16'h4000;
  logic [15:0] row_shear = 16'h0000;
  logic        terms_sel;
  logic        terms_ready;
  logic [31:0] row_start;
  logic        coef_cfg_req = 1'b0;
  logic        coef_cfg_write = 1'b0;
  logic [5:0]  coef_cfg_phase = 6'd0;
  logic [2:0]  coef_cfg_tap = 3'd0;
  logic [15:0] coef_cfg_wdata = 16'd0;
  logic        coef_cfg_done;
  logic [15:0] coef_cfg_rdata;
  logic        ct_wr_valid;
  logic        ct_wr_buf;
  logic [5:0]  ct_wr_x;
  logic [5:0]  ct_wr_y;
  logic [15:0] ct_wr_data;
  logic        ct_wr_last;
  logic        active;

  gw_row_pass #(.TAPS(TAPS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_row        (pix_row),
    .pix_buf        (pix_buf),
    .drop           (drop),
    .drop_buf       (drop_buf),
    .row_step       (row_step),
    .row_shear      (row_shear),
    .terms_sel      (terms_sel),
    .terms_ready    (terms_ready),
    .row_start      (row_start),
    .coef_cfg_req   (coef_cfg_req),
    .coef_cfg_write (coef_cfg_write),
    .coef_cfg_phase (coef_cfg_phase),
    .coef_cfg_tap   (coef_cfg_tap),
    .coef_cfg_wdata (coef_cfg_wdata),
    .coef_cfg_done  (coef_cfg_done),
    .coef_cfg_rdata (coef_cfg_rdata),
    .ct_wr_valid    (ct_wr_valid),
    .ct_wr_buf      (ct_wr_buf),
    .ct_wr_x        (ct_wr_x),
    .ct_wr_y        (ct_wr_y),
    .ct_wr_data     (ct_wr_data),
    .ct_wr_last     (ct_wr_last),
    .active         (active)
  );

  always #(period_ns / 2.0) clk = ~clk;

  // model data: tables, frame setup, pixels and expected row-pass words
  logic [15:0] tables [TABLES*64*TAPS];
  logic [31:0] setup [1+MAX_FRAMES*SETUP_WORDS];
  logic [15:0] frame_words [MAX_FRAMES*8192];
  int          frames;

  function automatic int setting(input int frame, input int field);
    return int'(setup[1 + SETUP_WORDS * frame + field]);
  endfunction

  function automatic logic [11:0] pixel(input int frame, input int y, input int x);
    return frame_words[8192 * frame + 64 * y + x][11:0];
  endfunction

  function automatic logic [15:0] expected_word(input int frame, input int y, input int x);
    return frame_words[8192 * frame + 4096 + 64 * y + x];
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // descan terms of each frame buffer, as the side store gives them
  logic [31:0] start_of [2];
  logic        ready_of [2] = '{1'b0, 1'b0};
  int          frame_of [2] = '{-1, -1};

  assign terms_ready = ready_of[terms_sel];
  assign row_start   = start_of[terms_sel];

  // row sequence of the plan: a row starts once complete, after the row
  // before it, row 0 once its terms are ready; one position a cycle
  typedef struct packed {
    logic       valid;
    logic [5:0] x;
    logic [5:0] y;
    logic       buffer;
    logic [7:0] frame;
  } position_t;

  logic       pending_valid = 1'b0;
  logic [5:0] pending_row;
  logic       pending_buf;
  logic [7:0] pending_frame;
  position_t  current = '0;
  position_t  stages [PIPELINE];
  int         words_out [MAX_FRAMES];
  bit         dropped [MAX_FRAMES];

  initial for (int stage = 0; stage < PIPELINE; stage++) stages[stage] = '0;

  always @(posedge clk) begin
    bit push;
    bit pending_live;
    bit pending_ready;
    bit current_done;
    bit start;
    push          = pix_valid && pix_x == 6'd63 && !(drop && drop_buf == pix_buf);
    pending_live  = pending_valid && !(drop && drop_buf == pending_buf);
    pending_ready = pending_live && (pending_row != 6'd0 || ready_of[pending_buf]);
    current_done  = !current.valid || current.x == 6'd63 || (drop && drop_buf == current.buffer);
    start         = current_done && pending_ready;

    if (rst_n) begin
      if (push && pending_live && !start)
        fail("bench stimulus: a row completes while the one before it waits, past the three row slots");

      for (int stage = PIPELINE - 1; stage > 0; stage--) stages[stage] <= stages[stage - 1];
      stages[0] <= current;

      if (push) begin
        pending_valid <= 1'b1;
        pending_row   <= pix_row;
        pending_buf   <= pix_buf;
        pending_frame <= 8'(frame_of[pix_buf]);
      end else begin
        pending_valid <= pending_live && !start;
      end

      current.valid <= start || !current_done;
      current.x     <= start ? 6'd0 : current.x + 6'd1;
      if (start) begin
        current.y      <= pending_row;
        current.buffer <= pending_buf;
        current.frame  <= pending_frame;
      end
    end
  end

  // output words against the row sequence and the model, every cycle
  always @(negedge clk) begin
    position_t expected;
    bit busy;
    expected = stages[PIPELINE - 1];
    busy = pending_valid || current.valid;
    for (int stage = 0; stage < PIPELINE; stage++) busy |= stages[stage].valid;
    if (rst_n) begin
      checks++;
      if (ct_wr_valid !== expected.valid) begin
        fail($sformatf("ct_wr_valid %b, expected %b (frame %0d row %0d x %0d)", ct_wr_valid, expected.valid,
                       expected.frame, expected.y, expected.x));
      end else if (expected.valid) begin
        logic [15:0] value;
        value = expected_word(expected.frame, expected.y, expected.x);
        words_out[expected.frame]++;
        if (ct_wr_buf !== expected.buffer || ct_wr_y !== expected.y || ct_wr_x !== expected.x ||
            ct_wr_last !== (expected.y == 6'd63 && expected.x == 6'd63))
          fail($sformatf("word of frame %0d buffer %0d row %0d x %0d tagged buffer %0d row %0d x %0d last %b",
                         expected.frame, expected.buffer, expected.y, expected.x, ct_wr_buf, ct_wr_y, ct_wr_x,
                         ct_wr_last));
        else if (ct_wr_data !== value)
          fail($sformatf("frame %0d row %0d x %0d: ct_wr_data %04h, model %04h", expected.frame, expected.y,
                         expected.x, ct_wr_data, value));
      end
      if (active !== busy) fail($sformatf("active %b, expected %b", active, busy));
    end
  end

  // stimulus at the falling edge
  task automatic idle_cycle();
    @(negedge clk);
    pix_valid = 1'b0;
    drop = 1'b0;
    pix_data = 12'($urandom);
  endtask

  task automatic program_table(input int index);
    for (int phase = 0; phase < 64; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        idle_cycle();
        coef_cfg_req = 1'b1;
        coef_cfg_write = 1'b1;
        coef_cfg_phase = 6'(phase);
        coef_cfg_tap = 3'(tap);
        coef_cfg_wdata = tables[64 * TAPS * index + TAPS * phase + tap];
        idle_cycle();
        coef_cfg_req = 1'b0;
        while (coef_cfg_done !== 1'b1) idle_cycle();
        idle_cycle();
      end
    end
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    do begin
      idle_cycle();
      waited++;
    end while ((active !== 1'b0 || pending_valid || current.valid) && waited < 2000);
    repeat (PIPELINE + 2) idle_cycle();
  endtask

  task automatic send_frame(input int frame);
    int  buffer;
    int  schedule;
    bit  has_drop;
    int  drop_row;
    int  drop_x;
    bit  drop_with_pixel;
    buffer          = setting(frame, 4);
    schedule        = setting(frame, 5);
    has_drop        = setting(frame, 6) != 0;
    drop_row        = setting(frame, 7);
    drop_x          = setting(frame, 8);
    drop_with_pixel = setting(frame, 9) != 0;

    repeat (setting(frame, 10)) idle_cycle();

    // admission: the buffer's terms come with the schedule
    frame_of[buffer] = frame;
    start_of[buffer] = 32'(setting(frame, 3));
    ready_of[buffer] = schedule == SCHEDULE_FULL || schedule == SCHEDULE_GAPS;

    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        if (schedule == SCHEDULE_GAPS && $urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) idle_cycle();
        @(negedge clk);
        drop = 1'b0;
        pix_valid = 1'b1;
        pix_data = pixel(frame, y, x);
        pix_x = 6'(x);
        pix_row = 6'(y);
        pix_buf = 1'(buffer);
        if (schedule == SCHEDULE_LATE && y == 0 && x == 0) fork
          begin
            @(posedge clk iff pix_valid && pix_row == 6'd0 && pix_x == 6'd63);
            @(negedge clk);
            ready_of[buffer] = 1'b1;
          end
        join_none
        if (has_drop && y == drop_row && x == drop_x) begin
          if (drop_with_pixel) begin
            drop = 1'b1;
            drop_buf = 1'(buffer);
          end else begin
            idle_cycle();
            drop = 1'b1;
            drop_buf = 1'(buffer);
          end
          dropped[frame] = 1'b1;
          idle_cycle();
          return;
        end
      end
    end
    idle_cycle();
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("data_dir=%s", data_dir));
    $readmemh($sformatf("%s/row_taps%0d_coef.hex", data_dir, TAPS), tables);
    $readmemh($sformatf("%s/row_taps%0d_setup.hex", data_dir, TAPS), setup);
    frames = int'(setup[0]);
    $readmemh($sformatf("%s/row_taps%0d_frames.hex", data_dir, TAPS), frame_words, 0, 8192 * frames - 1);
    if ($isunknown(setup[0]) || frames < 1 || frames > MAX_FRAMES || $isunknown(frame_words[8192 * frames - 1]) ||
        $isunknown(tables[TABLES * 64 * TAPS - 1])) begin
      $display("ERROR at 0 ns: row-pass data in %s for TAPS %0d is missing or short", data_dir, TAPS);
      $display("BENCH FAIL: no data");
      $finish;
    end
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      words_out[frame] = 0;
      dropped[frame] = 1'b0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) idle_cycle();

    // frames of one table and one step go back to back; between them the
    // pass is idle, as configuration needs
    for (int frame = 0; frame < frames; frame++) begin
      if (frame == 0 || setting(frame, 0) != setting(frame - 1, 0)) begin
        wait_idle();
        row_step = 16'(setting(frame, 1));
        row_shear = 16'(setting(frame, 2));
        program_table(setting(frame, 0));
      end
      send_frame(frame);
    end
    wait_idle();

    for (int frame = 0; frame < frames; frame++) begin
      checks++;
      if (!dropped[frame] && words_out[frame] != 4096)
        fail($sformatf("frame %0d gave %0d words, expected 4096", frame, words_out[frame]));
      $display("frame %0d: %0d words%s", frame, words_out[frame], dropped[frame] ? ", dropped" : "");
    end

    if (errors == 0) $display("BENCH PASS: %0d checks at TAPS %0d", checks, TAPS);
    else $display("BENCH FAIL: %0d of %0d checks failed at TAPS %0d", errors, checks, TAPS);
    $finish;
  end

  initial begin
    #(10_000_000.0);
    $display("ERROR at %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

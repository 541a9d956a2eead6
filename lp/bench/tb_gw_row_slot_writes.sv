`timescale 1ns/1ps

module tb_gw_row_slot_writes #(
  parameter int TAPS = 4
);

  localparam int SLOTS = 3;
  localparam int MAX_FRAMES = 16;
  localparam int SETUP_WORDS = 11;
  localparam int SCHEDULE_GAPS = 1;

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
  logic        terms_sel;
  logic        coef_cfg_done;
  logic [15:0] coef_cfg_rdata;
  logic        ct_wr_valid;
  logic        ct_wr_buf;
  logic [5:0]  ct_wr_x;
  logic [5:0]  ct_wr_y;
  logic [15:0] ct_wr_data;
  logic        ct_wr_last;
  logic        active;

  // the row terms are always ready and the coefficients are never loaded,
  // because only the slot registers are checked here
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
    .row_step       (16'h4000),
    .row_shear      (16'h0000),
    .terms_sel      (terms_sel),
    .terms_ready    (1'b1),
    .row_start      (32'd0),
    .coef_cfg_req   (1'b0),
    .coef_cfg_write (1'b0),
    .coef_cfg_phase (6'd0),
    .coef_cfg_tap   (3'd0),
    .coef_cfg_wdata (16'd0),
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

  // frame setup and pixels of the row-pass data
  logic [31:0] setup [1+MAX_FRAMES*SETUP_WORDS];
  logic [15:0] frame_words [MAX_FRAMES*8192];
  int          frames;

  function automatic int setting(input int frame, input int field);
    return int'(setup[1 + SETUP_WORDS * frame + field]);
  endfunction

  function automatic logic [11:0] pixel(input int frame, input int y, input int x);
    return frame_words[8192 * frame + 64 * y + x][11:0];
  endfunction

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // slot registers, read through the hierarchy
  typedef logic [64*12-1:0] slot_t;

  function automatic slot_t slot_value(input int slot);
    case (slot)
      0:       return dut.g_slot[0].pixels;
      1:       return dut.g_slot[1].pixels;
      default: return dut.g_slot[2].pixels;
    endcase
  endfunction

  slot_t at_rise [SLOTS];
  slot_t after_rise [SLOTS];
  slot_t at_fall [SLOTS];
  bit    sampled = 1'b0;

  // write presented at the last rising edge, and the slot that the row
  // order gives it
  bit          written = 1'b0;
  int          written_slot;
  int          written_x;
  logic [11:0] written_data;
  int          fill_slot = 0;
  int          writes_checked = 0;
  int          writes_of [SLOTS][64];

  initial for (int slot = 0; slot < SLOTS; slot++) for (int x = 0; x < 64; x++) writes_of[slot][x] = 0;

  // at each rising edge, before it takes effect: since the last rising edge
  // only the position written at it has changed, and nothing changed while
  // the clock was low
  always @(posedge clk) begin
    slot_t now [SLOTS];
    for (int slot = 0; slot < SLOTS; slot++) now[slot] = slot_value(slot);

    if (rst_n && sampled) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int x = 0; x < 64; x++) begin
          logic [11:0] previous;
          logic [11:0] current;
          logic [11:0] falling;
          previous = at_rise[slot][12*x +: 12];
          current  = now[slot][12*x +: 12];
          falling  = at_fall[slot][12*x +: 12];
          checks++;
          if (written && slot == written_slot && x == written_x) begin
            writes_checked++;
            writes_of[slot][x]++;
            if (current !== written_data)
              fail($sformatf("slot %0d x %0d holds %03h after its write, written %03h", slot, x, current,
                             written_data));
            else if (previous === written_data)
              fail($sformatf("bench stimulus: slot %0d x %0d written with the value it holds (%03h)", slot, x,
                             previous));
          end else if (current !== previous) begin
            fail($sformatf("slot %0d x %0d changed from %03h to %03h in a cycle that %s", slot, x, previous, current,
                           written ? $sformatf("wrote slot %0d x %0d", written_slot, written_x)
                                   : "wrote no pixel"));
          end
          if (current !== falling)
            fail($sformatf("slot %0d x %0d changed from %03h to %03h while the clock was low", slot, x, falling,
                           current));
        end
      end
    end

    at_rise = now;
    sampled = rst_n;
    written = pix_valid;
    written_slot = fill_slot;
    written_x = int'(pix_x);
    written_data = pix_data;
    if (pix_valid && pix_x == 6'd63 && !(drop && drop_buf == pix_buf)) fill_slot = (fill_slot + 1) % SLOTS;
  end

  // just after each rising edge and each falling edge: no position changes
  // between the two, so that a register loaded by the falling edge shows
  always @(posedge clk) begin
    #(period_ns / 8.0);
    for (int slot = 0; slot < SLOTS; slot++) after_rise[slot] = slot_value(slot);
  end

  always @(negedge clk) begin
    #(period_ns / 8.0);
    for (int slot = 0; slot < SLOTS; slot++) at_fall[slot] = slot_value(slot);
    if (rst_n && sampled) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int x = 0; x < 64; x++) begin
          checks++;
          if (at_fall[slot][12*x +: 12] !== after_rise[slot][12*x +: 12])
            fail($sformatf("slot %0d x %0d changed from %03h to %03h between the rising and the falling edge",
                           slot, x, after_rise[slot][12*x +: 12], at_fall[slot][12*x +: 12]));
        end
      end
    end
  end

  // stimulus at the falling edge
  int pixels_sent = 0;
  int gap_cycles = 0;
  int drops = 0;

  task automatic idle_cycle();
    @(negedge clk);
    pix_valid = 1'b0;
    drop = 1'b0;
    pix_data = 12'($urandom);
    pix_x = 6'($urandom);
  endtask

  task automatic send_frame(input int frame);
    int buffer;
    bit gaps;
    bit has_drop;
    int drop_row;
    int drop_x;
    bit drop_with_pixel;
    buffer          = setting(frame, 4);
    gaps            = setting(frame, 5) == SCHEDULE_GAPS;
    has_drop        = setting(frame, 6) != 0;
    drop_row        = setting(frame, 7);
    drop_x          = setting(frame, 8);
    drop_with_pixel = setting(frame, 9) != 0;

    repeat (setting(frame, 10)) idle_cycle();

    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        if (gaps && $urandom_range(0, 3) == 0) begin
          int length;
          length = $urandom_range(1, 3);
          gap_cycles += length;
          repeat (length) idle_cycle();
        end
        @(negedge clk);
        drop = 1'b0;
        pix_valid = 1'b1;
        pix_data = pixel(frame, y, x);
        pix_x = 6'(x);
        pix_row = 6'(y);
        pix_buf = 1'(buffer);
        pixels_sent++;
        if (has_drop && y == drop_row && x == drop_x) begin
          if (!drop_with_pixel) idle_cycle();
          drop = 1'b1;
          drop_buf = 1'(buffer);
          drops++;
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
    $readmemh($sformatf("%s/row_taps%0d_setup.hex", data_dir, TAPS), setup);
    frames = int'(setup[0]);
    if (!$isunknown(setup[0]) && frames >= 1 && frames <= MAX_FRAMES)
      $readmemh($sformatf("%s/row_taps%0d_frames.hex", data_dir, TAPS), frame_words, 0, 8192 * frames - 1);
    if ($isunknown(setup[0]) || frames < 1 || frames > MAX_FRAMES || $isunknown(frame_words[8192 * frames - 1])) begin
      $display("ERROR at 0 ns: row-pass data in %s for TAPS %0d is missing or short", data_dir, TAPS);
      $display("BENCH FAIL: no data");
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) idle_cycle();

    for (int frame = 0; frame < frames; frame++) send_frame(frame);
    repeat (8) idle_cycle();

    // the stimulus must have reached every position, with gaps and drops
    checks++;
    if (writes_checked != pixels_sent)
      fail($sformatf("%0d writes checked, %0d pixels sent", writes_checked, pixels_sent));
    for (int slot = 0; slot < SLOTS; slot++)
      for (int x = 0; x < 64; x++)
        if (writes_of[slot][x] == 0) fail($sformatf("bench stimulus: slot %0d x %0d never written", slot, x));
    if (gap_cycles == 0 || drops == 0)
      fail($sformatf("bench stimulus: %0d gap cycles and %0d drops", gap_cycles, drops));
    $display("%0d pixels in %0d frames, %0d gap cycles, %0d drops", pixels_sent, frames, gap_cycles, drops);

    if (errors == 0) $display("BENCH PASS: %0d checks, %0d writes", checks, writes_checked);
    else $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #(10_000_000.0);
    $display("ERROR at %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

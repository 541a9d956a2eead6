`timescale 1ns/1ps

module tb_gw_corner_turn;

  localparam int TAPS = 4;
  localparam int FRAMES = 8;
  localparam int READ_LATENCY = 3;

  real period_ns = 8.695;
  int seed = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         admit = 1'b0;
  logic         admit_buf = 1'b0;
  logic         drop = 1'b0;
  logic         drop_buf = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_buf = 1'b0;
  logic [5:0]   wr_x = 6'd0;
  logic [5:0]   wr_y = 6'd0;
  logic [15:0]  wr_data = 16'd0;
  logic         wr_last = 1'b0;
  logic         ready;
  logic         ready_buf;
  logic         take;
  logic         rd_valid;
  logic [5:0]   rd_x;
  logic [2:0]   rd_pair;
  logic         release_buf;
  logic [127:0] rd_data;
  logic         rd_data_valid;
  logic [1:0]   buf_free;

  logic         coef_cfg_req = 1'b0;
  logic [5:0]   coef_cfg_phase = 6'd0;
  logic [2:0]   coef_cfg_tap = 3'd0;
  logic [15:0]  coef_cfg_wdata = 16'd0;
  logic         coef_cfg_done;
  logic         out_ready = 1'b1;
  logic         pix_valid;
  logic [15:0]  pix_data;
  logic         pix_sof;
  logic         pix_eof;
  logic         pix_buf;
  logic         col_active;

  gw_corner_turn dut (
    .clk           (clk),
    .rst_n         (rst_n),
`ifndef WITHOUT_SCAN_EN
    .scan_en       (1'b0),
`endif
    .admit         (admit),
    .admit_buf     (admit_buf),
    .drop          (drop),
    .drop_buf      (drop_buf),
    .wr_valid      (wr_valid),
    .wr_buf        (wr_buf),
    .wr_x          (wr_x),
    .wr_y          (wr_y),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .ready         (ready),
    .ready_buf     (ready_buf),
    .take          (take),
    .rd_valid      (rd_valid),
    .rd_x          (rd_x),
    .rd_pair       (rd_pair),
    .release_buf   (release_buf),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .buf_free      (buf_free)
  );

  // the column pass issues the reads, with identity coefficients so that
  // its output repeats the words read
  gw_col_pass #(.TAPS(TAPS)) u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ct_ready         (ready),
    .ct_ready_buf     (ready_buf),
    .ct_take          (take),
    .ct_rd_valid      (rd_valid),
    .ct_rd_x          (rd_x),
    .ct_rd_pair       (rd_pair),
    .ct_release       (release_buf),
    .ct_rd_data       (rd_data),
    .ct_rd_data_valid (rd_data_valid),
    .col_shear        (16'h0000),
    .col_step         (16'h4000),
    .col_start        (32'd0),
    .coef_cfg_req     (coef_cfg_req),
    .coef_cfg_write   (1'b1),
    .coef_cfg_phase   (coef_cfg_phase),
    .coef_cfg_tap     (coef_cfg_tap),
    .coef_cfg_wdata   (coef_cfg_wdata),
    .coef_cfg_done    (coef_cfg_done),
    .coef_cfg_rdata   (),
    .out_ready        (out_ready),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_eof          (pix_eof),
    .pix_buf          (pix_buf),
    .active           (col_active)
  );

  always #(period_ns / 2.0) clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic [15:0] frame_word(input int frame, input int x, input int y);
    return 16'((frame * 4096 + 64 * y + x) * 40503 + 7919);
  endfunction

  // scoreboard: what each buffer holds, from the writes the unit took
  logic [15:0] written [2][64][64];
  int          frame_in [2] = '{-1, -1};
  int          read_frame = -1;
  int          read_buffer = 0;
  int          taken [$];
  int          next_frame = 0;
  bit          complete [2] = '{1'b0, 1'b0};
  int          both_written = 0;

  // reads in flight by the cycle they were issued
  logic       issued [8];
  logic [5:0] issued_x [8];
  logic [2:0] issued_pair [8];
  logic       issued_buffer [8];
  int         cycle = 0;
  int         reads_checked = 0;
  int         reads_per_buffer [2] = '{0, 0};

  // values as the unit samples them at the rising edge
  always @(posedge clk) begin
    int slot;
    if (rst_n) begin
      if (wr_valid) written[wr_buf][wr_x][wr_y] = wr_data;
      if (wr_valid && wr_last) complete[wr_buf] = 1'b1;
      if (release_buf) complete[read_buffer] = 1'b0;

      // frames leave in the order they were written
      if (take) begin
        if (complete[!ready_buf]) both_written++;
        read_buffer = ready_buf;
        read_frame = frame_in[ready_buf];
        checks++;
        if (read_frame != next_frame) fail($sformatf("buffer %0d taken with frame %0d, expected frame %0d", ready_buf,
                                                     read_frame, next_frame));
        next_frame++;
        taken.push_back(read_frame);
      end

      slot = (cycle - READ_LATENCY) & 7;
      checks++;
      if (rd_data_valid !== issued[slot]) begin
        fail($sformatf("rd_data_valid %b, expected %b", rd_data_valid, issued[slot]));
      end else if (issued[slot]) begin
        reads_checked++;
        reads_per_buffer[issued_buffer[slot]]++;
        for (int row = 0; row < 8; row++) begin
          logic [15:0] expected;
          expected = written[issued_buffer[slot]][issued_x[slot]][8 * issued_pair[slot] + row];
          if (rd_data[16 * row +: 16] !== expected)
            fail($sformatf("buffer %0d column %0d row %0d: rd_data %04h, written %04h", issued_buffer[slot],
                           issued_x[slot], 8 * issued_pair[slot] + row, rd_data[16 * row +: 16], expected));
        end
      end

      slot = cycle & 7;
      issued[slot] = rd_valid;
      issued_x[slot] = rd_x;
      issued_pair[slot] = rd_pair;
      issued_buffer[slot] = read_buffer;
    end
    cycle++;
  end

  // output stream: column order, each word as written
  int out_frame = -1;
  int out_count = 0;
  int frames_out = 0;

  always @(posedge clk) begin
    if (rst_n && pix_valid === 1'b1 && out_ready) begin
      int u;
      int v;
      if (out_count == 0) begin
        if (taken.size() == 0) begin
          fail("output pixel with no frame taken");
          out_frame = -1;
        end else begin
          out_frame = taken.pop_front();
        end
      end
      u = out_count / 64;
      v = out_count % 64;
      checks++;
      if (pix_data !== frame_word(out_frame, u, v) || pix_sof !== (out_count == 0) || pix_eof !== (out_count == 4095))
        fail($sformatf("frame %0d output %0d (column %0d row %0d): %04h sof %b eof %b, expected %04h", out_frame,
                       out_count, u, v, pix_data, pix_sof, pix_eof, frame_word(out_frame, u, v)));
      out_count++;
      if (out_count == 4096) begin
        out_count = 0;
        frames_out++;
      end
    end
  end

  // output stalls: short and long, with one stall that outlasts a whole
  // frame write so that both buffers wait written
  bit long_stall = 1'b0;

  int lengths [10] = '{1, 2, 3, 4, 5, 7, 8, 9, 17, 40};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed + 1));
    @(posedge rst_n);
    forever begin
      repeat ($urandom_range(1, 90)) @(negedge clk);
      if (long_stall) begin
        @(posedge clk iff release_buf === 1'b1);
        @(negedge clk);
        out_ready = 1'b0;
        repeat (7000) @(negedge clk);
        long_stall = 1'b0;
      end else if ($urandom_range(0, 2) == 0) begin
        out_ready = 1'b0;
        repeat (lengths[$urandom_range(0, 9)]) @(negedge clk);
      end else begin
        repeat ($urandom_range(1, 3)) begin
          out_ready = 1'b0;
          @(negedge clk);
          out_ready = 1'b1;
          repeat ($urandom_range(0, 2)) @(negedge clk);
        end
      end
      out_ready = 1'b1;
    end
  end

  // writer: frames into whichever buffer is free, as the row pass fills them
  task automatic write_frame(input int frame, input bit cut);
    int buffer;
    while (buf_free === 2'b00) @(negedge clk);
    buffer = buf_free[0] ? 0 : 1;
    repeat ($urandom_range(1, 30)) @(negedge clk);
    admit = 1'b1;
    admit_buf = 1'(buffer);
    @(negedge clk);
    admit = 1'b0;
    frame_in[buffer] = frame;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 64; x++) begin
        if ($urandom_range(0, 15) == 0) begin
          wr_valid = 1'b0;
          repeat ($urandom_range(1, 4)) @(negedge clk);
        end
        wr_valid = 1'b1;
        wr_buf = 1'(buffer);
        wr_x = 6'(x);
        wr_y = 6'(y);
        wr_data = frame_word(frame, x, y);
        wr_last = x == 63 && y == 63;
        @(negedge clk);
        if (cut && y == 20 && x == 17) begin
          wr_valid = 1'b0;
          wr_last = 1'b0;
          drop = 1'b1;
          drop_buf = 1'(buffer);
          @(negedge clk);
          drop = 1'b0;
          frame_in[buffer] = -1;
          return;
        end
      end
    end
    wr_valid = 1'b0;
    wr_last = 1'b0;
    wr_data = 16'($urandom);
  endtask

  initial begin
    int frame;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int slot = 0; slot < 8; slot++) issued[slot] = 1'b0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // phase 0 of the column pass passes tap TAPS / 2 - 1 through
    for (int tap = 0; tap < TAPS; tap++) begin
      coef_cfg_req = 1'b1;
      coef_cfg_phase = 6'd0;
      coef_cfg_tap = 3'(tap);
      coef_cfg_wdata = tap == TAPS / 2 - 1 ? 16'h4000 : 16'h0000;
      @(negedge clk);
      coef_cfg_req = 1'b0;
      while (coef_cfg_done !== 1'b1) @(negedge clk);
      repeat (2) @(negedge clk);
    end

    frame = 0;
    while (frame < FRAMES) begin
      if (frame == 3) write_frame(100, 1'b1);
      if (frame == 4) long_stall = 1'b1;
      write_frame(frame, 1'b0);
      frame++;
    end

    fork
      wait (frames_out == FRAMES);
      begin
        repeat (60000) @(negedge clk);
        fail("output frames missing");
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    checks++;
    if (buf_free !== 2'b11 || col_active !== 1'b0) fail($sformatf("buffers %b and column pass active %b at the end",
                                                                   buf_free, col_active));
    $display("%0d frames out, %0d reads checked (%0d of buffer 0, %0d of buffer 1), %0d taken with both written",
             frames_out, reads_checked, reads_per_buffer[0], reads_per_buffer[1], both_written);
    checks++;
    if (both_written == 0) fail("no frame was taken with both buffers written");

    if (errors == 0) $display("BENCH PASS: %0d checks", checks);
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

`timescale 1ns/1ps

module tb_gw_frame_buffers;

  localparam int TAPS = 4;
  localparam int READ_LATENCY = 3;
  localparam int ACCESS_DELAY_MAX = 4;
  localparam int FRAME_INTERVAL = 4352;
  localparam int ROW_DELAY = 12;
  localparam int WORST_GAP = 254;

  real period_ns = 8.695;
  int seed = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        admit = 1'b0;
  logic        admit_buf = 1'b0;
  logic        drop = 1'b0;
  logic        drop_buf = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_buf = 1'b0;
  logic [5:0]  wr_x = 6'd0;
  logic [5:0]  wr_y = 6'd0;
  logic [15:0] wr_data = 16'd0;
  logic        wr_last = 1'b0;
  logic        ready;
  logic        ready_buf;
  logic        take;
  logic        rd_valid;
  logic [5:0]  rd_x;
  logic [3:0]  rd_word;
  logic        release_buf;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic [1:0]  buf_free;

  logic        coef_cfg_req = 1'b0;
  logic [5:0]  coef_cfg_phase = 6'd0;
  logic [2:0]  coef_cfg_tap = 3'd0;
  logic [15:0] coef_cfg_wdata = 16'd0;
  logic        coef_cfg_done;
  logic        out_ready = 1'b1;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_sof;
  logic        pix_eof;
  logic        pix_buf;
  logic        col_active;

  gw_corner_turn dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .rd_word       (rd_word),
    .release_buf   (release_buf),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .buf_free      (buf_free)
  );

  // The column pass reads the buffers with one identity coefficient, so
  // that each output pixel repeats the intermediate pixel at its place.
  gw_col_pass #(.TAPS(TAPS)) u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .ct_ready         (ready),
    .ct_ready_buf     (ready_buf),
    .ct_take          (take),
    .ct_rd_valid      (rd_valid),
    .ct_rd_x          (rd_x),
    .ct_rd_word       (rd_word),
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

  // frame sram contents and pins
  function automatic logic [63:0] sram_word(input int buffer, input int address);
    if (buffer == 0) return dut.u_ct_frame0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    return dut.u_ct_frame1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  typedef struct packed {
    logic        enable;
    logic        write;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } sram_pins_t;

  function automatic sram_pins_t sram_pins(input int buffer);
    if (buffer == 0)
      return {dut.u_ct_frame0.enable, dut.u_ct_frame0.write, dut.u_ct_frame0.addr, dut.u_ct_frame0.wdata,
              dut.u_ct_frame0.wmask};
    return {dut.u_ct_frame1.enable, dut.u_ct_frame1.write, dut.u_ct_frame1.addr, dut.u_ct_frame1.wdata,
            dut.u_ct_frame1.wmask};
  endfunction

  // ownership as the port events give it
  typedef enum int {FREE, WRITING, WRITTEN, READING} owner_t;

  owner_t      owner [2] = '{FREE, FREE};
  int          frame_in [2] = '{-1, -1};
  int          written_order [$];
  logic [15:0] written [2][64][64];
  int          read_buffer = -1;
  int          read_frame = -1;
  int          taken [$];
  int          next_frame = 0;
  longint      released_at [2] = '{-1, -1};
  int          both_written = 0;

  // port requests not yet seen at the sram pins
  typedef struct packed {
    logic [9:0]  address;
    logic [1:0]  lane;
    logic [15:0] data;
    longint      cycle;
  } request_t;

  request_t    write_requests [2][$];
  request_t    read_requests [2][$];
  int          sram_writes [2] = '{0, 0};
  int          sram_reads [2] = '{0, 0};

  // reads by issue cycle, and the column read order of the taken frame
  logic        issued [8];
  logic [5:0]  issued_x [8];
  logic [3:0]  issued_word [8];
  int          issued_buffer [8];
  int          read_index = 0;
  int          arrived_index = 0;
  longint      column_first_read [64];
  longint      read_before = -1;
  bit          strict_timing = 1'b0;
  bit          stalled_in_frame = 1'b0;
  int          reads_checked = 0;
  int          column_gap_first = -1;
  longint      cycle = 0;

  // address map checks on written frames
  longint      peek_due [2] = '{-1, -1};
  int          frames_peeked = 0;

  task automatic peek_frame(input int buffer);
    for (int x = 0; x < 64; x++) begin
      for (int g = 0; g < 16; g++) begin
        logic [63:0] word;
        word = sram_word(buffer, 16 * x + g);
        for (int lane = 0; lane < 4; lane++) begin
          checks++;
          if (word[16 * lane +: 16] !== written[buffer][x][4 * g + lane])
            fail($sformatf("frame SRAM %0d address %0d lane %0d holds %04h, pixel (%0d, %0d) of frame %0d is %04h",
                           buffer, 16 * x + g, lane, word[16 * lane +: 16], x, 4 * g + lane, frame_in[buffer],
                           written[buffer][x][4 * g + lane]));
        end
      end
    end
    frames_peeked++;
  endtask

  // port events, sram pins and read data, as sampled at the rising edge
  always @(posedge clk) begin
    int slot;
    sram_pins_t pins;
    if (rst_n) begin
      // free flags follow the owners of the cycle before
      checks++;
      if (buf_free !== {owner[1] == FREE, owner[0] == FREE})
        fail($sformatf("buf_free %b, buffer 0 %s and buffer 1 %s", buf_free, owner[0].name(), owner[1].name()));

      // the older written frame is offered first
      checks++;
      if (ready === 1'b1 && (written_order.size() == 0 || ready_buf !== 1'(written_order[0])))
        fail($sformatf("ready with buffer %b, written buffers in order %p", ready_buf, written_order));

      // writer side
      if (admit) begin
        checks++;
        if (owner[admit_buf] != FREE) fail($sformatf("admitted into buffer %0d, which is %s", admit_buf,
                                                      owner[admit_buf].name()));
        owner[admit_buf] = WRITING;
      end
      if (wr_valid) begin
        request_t request;
        checks++;
        if (owner[wr_buf] != WRITING) fail($sformatf("write to buffer %0d, which is %s", wr_buf, owner[wr_buf].name()));
        written[wr_buf][wr_x][wr_y] = wr_data;
        request.address = {wr_x, wr_y[5:2]};
        request.lane = wr_y[1:0];
        request.data = wr_data;
        request.cycle = cycle;
        write_requests[wr_buf].push_back(request);
        if (wr_last) begin
          owner[wr_buf] = WRITTEN;
          written_order.push_back(wr_buf);
          peek_due[wr_buf] = cycle + ACCESS_DELAY_MAX + 1;
        end
      end
      if (drop) begin
        owner[drop_buf] = FREE;
        frame_in[drop_buf] = -1;
      end

      // reader side
      if (take) begin
        checks++;
        if (ready !== 1'b1 || written_order.size() == 0) begin
          fail("take without a written frame");
        end else begin
          if (owner[!written_order[0]] == WRITTEN) both_written++;
          read_buffer = written_order.pop_front();
          read_frame = frame_in[read_buffer];
          owner[read_buffer] = READING;
          if (read_frame != next_frame) fail($sformatf("buffer %0d taken with frame %0d, expected frame %0d",
                                                       read_buffer, read_frame, next_frame));
          next_frame++;
          taken.push_back(read_frame);
          read_index = 0;
          arrived_index = 0;
          stalled_in_frame = 1'b0;
        end
      end
      if (out_ready !== 1'b1) stalled_in_frame = 1'b1;

      // column order, 16 words a column, one column every 64 cycles at full rate
      if (rd_valid === 1'b1) begin
        request_t request;
        checks++;
        if (read_buffer < 0 || owner[read_buffer] != READING) begin
          fail("read with no frame taken");
        end else if (read_index >= 1024) begin
          fail($sformatf("read of column %0d word %0d after the whole frame was read", rd_x, rd_word));
        end else if (rd_x !== 6'(read_index / 16) || rd_word !== 4'(read_index % 16)) begin
          fail($sformatf("read %0d of frame %0d is column %0d word %0d, expected column %0d word %0d", read_index,
                         read_frame, rd_x, rd_word, read_index / 16, read_index % 16));
        end
        if (read_index % 16 == 0) column_first_read[(read_index / 16) % 64] = cycle;
        if (strict_timing && !stalled_in_frame) begin
          if (read_index % 16 != 0 && cycle != read_before + 1)
            fail($sformatf("read %0d of frame %0d comes %0d cycles after the one before", read_index, read_frame,
                           cycle - read_before));
          if (read_index % 16 == 0 && read_index >= 32 && cycle != column_first_read[read_index / 16 - 1] + 64)
            fail($sformatf("column %0d of frame %0d starts %0d cycles after column %0d", read_index / 16, read_frame,
                           cycle - column_first_read[read_index / 16 - 1], read_index / 16 - 1));
          if (read_index == 16) column_gap_first = int'(cycle - column_first_read[0]);
        end
        read_before = cycle;
        read_index++;
        if (read_buffer >= 0) begin
          request.address = {rd_x, rd_word};
          request.lane = 2'd0;
          request.data = 16'd0;
          request.cycle = cycle;
          read_requests[read_buffer].push_back(request);
        end
      end

      // every sram access answers a port request of its owner
      for (int buffer = 0; buffer < 2; buffer++) begin
        pins = sram_pins(buffer);
        if (pins.enable === 1'b1 && pins.write === 1'b1) begin
          request_t request;
          logic [63:0] lane_mask;
          sram_writes[buffer]++;
          checks++;
          if (read_requests[buffer].size() > 0)
            fail($sformatf("frame SRAM %0d written while a read of it is in flight", buffer));
          if (write_requests[buffer].size() == 0) begin
            fail($sformatf("frame SRAM %0d written at address %0d with no write request", buffer, pins.address));
          end else begin
            request = write_requests[buffer].pop_front();
            lane_mask = 64'hffff << (16 * request.lane);
            if (pins.address !== request.address || pins.mask !== lane_mask ||
                pins.data[16 * request.lane +: 16] !== request.data)
              fail($sformatf("frame SRAM %0d write: address %0d mask %h data %h, expected address %0d lane %0d data %04h",
                             buffer, pins.address, pins.mask, pins.data, request.address, request.lane,
                             request.data));
          end
        end else if (pins.enable === 1'b1 && pins.write === 1'b0) begin
          request_t request;
          sram_reads[buffer]++;
          checks++;
          if (write_requests[buffer].size() > 0)
            fail($sformatf("frame SRAM %0d read while a write to it is in flight", buffer));
          if (read_requests[buffer].size() == 0) begin
            fail($sformatf("frame SRAM %0d read at address %0d with no read request", buffer, pins.address));
          end else begin
            request = read_requests[buffer].pop_front();
            if (pins.address !== request.address)
              fail($sformatf("frame SRAM %0d read at address %0d, expected %0d (column %0d word %0d)", buffer,
                             pins.address, request.address, request.address[9:4], request.address[3:0]));
          end
        end else if (pins.enable !== 1'b0) begin
          fail($sformatf("frame SRAM %0d enable %b write %b", buffer, pins.enable, pins.write));
        end
        checks++;
        if (write_requests[buffer].size() > 0 && cycle - write_requests[buffer][0].cycle > ACCESS_DELAY_MAX)
          fail($sformatf("write request to buffer %0d not seen at its SRAM after %0d cycles", buffer,
                         ACCESS_DELAY_MAX));
        if (read_requests[buffer].size() > 0 && cycle - read_requests[buffer][0].cycle >= READ_LATENCY)
          fail($sformatf("read request to buffer %0d not seen at its SRAM after %0d cycles", buffer, READ_LATENCY));
        if (cycle == peek_due[buffer]) peek_frame(buffer);
      end

      // read data, READ_LATENCY cycles after the request
      slot = int'((cycle - READ_LATENCY) & 7);
      checks++;
      if (rd_data_valid !== issued[slot]) begin
        fail($sformatf("rd_data_valid %b, expected %b", rd_data_valid, issued[slot]));
      end else if (issued[slot]) begin
        reads_checked++;
        for (int lane = 0; lane < 4; lane++) begin
          logic [15:0] expected;
          expected = written[issued_buffer[slot]][issued_x[slot]][4 * issued_word[slot] + lane];
          if (rd_data[16 * lane +: 16] !== expected)
            fail($sformatf("buffer %0d column %0d word %0d lane %0d: rd_data %04h, written %04h", issued_buffer[slot],
                           issued_x[slot], issued_word[slot], lane, rd_data[16 * lane +: 16], expected));
        end
        arrived_index++;
      end

      // the buffer goes back when the last word of column 63 arrives
      if (release_buf === 1'b1) begin
        checks++;
        if (read_buffer < 0 || owner[read_buffer] != READING) begin
          fail("release with no frame taken");
        end else begin
          if (arrived_index != 1024 || !(rd_data_valid === 1'b1 && issued[slot] && issued_x[slot] == 6'd63 &&
                                         issued_word[slot] == 4'd15))
            fail($sformatf("buffer %0d released after %0d words, not as word 15 of column 63 arrives", read_buffer,
                           arrived_index));
          owner[read_buffer] = FREE;
          released_at[read_buffer] = cycle;
          frame_in[read_buffer] = -1;
        end
      end else if (release_buf !== 1'b0) begin
        fail($sformatf("release_buf is %b", release_buf));
      end

      slot = int'(cycle & 7);
      issued[slot] = rd_valid === 1'b1;
      issued_x[slot] = rd_x;
      issued_word[slot] = rd_word;
      issued_buffer[slot] = read_buffer;
    end
    cycle++;
  end

  // output stream in column order, each pixel as written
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

  // frames admitted at their first word into a free buffer
  typedef struct {
    int     frame;
    int     buffer;
    longint first;
    int     gap;
    bit     cut;
    bit     holes;
  } job_t;

  job_t   jobs [$];
  int     shortest_wait = 1 << 30;
  longint input_end = 0;

  task automatic arrive(input int frame, input int gap, input bit cut, input bit holes, input bit at_once);
    job_t job;
    int buffer;
    if (buf_free === 2'b00) begin
      if (at_once) fail($sformatf("no free buffer at the first word of frame %0d", frame));
      while (buf_free === 2'b00) @(negedge clk);
    end
    if (buf_free === 2'b11) buffer = holes ? $urandom_range(0, 1) : 0;
    else buffer = buf_free[0] ? 0 : 1;
    if (at_once && released_at[buffer] >= 0 && cycle - released_at[buffer] < shortest_wait)
      shortest_wait = int'(cycle - released_at[buffer]);
    admit = 1'b1;
    admit_buf = 1'(buffer);
    frame_in[buffer] = frame;
    job.frame = frame;
    job.buffer = buffer;
    job.first = cycle;
    job.gap = gap;
    job.cut = cut;
    job.holes = holes;
    jobs.push_back(job);
    input_end = cut ? cycle + 2 + gap + 64 * 20 + 18 : cycle + 2 + gap + 4096;
    @(negedge clk);
    admit = 1'b0;
  endtask

  // The row pass writes row y once its last pixel is in, one pixel a
  // cycle, so the last rows of a frame are written after the next frame's
  // first word.
  int rows_written = 0;

  initial begin
    job_t job;
    forever begin
      wait (jobs.size() > 0);
      job = jobs.pop_front();
      for (int y = 0; y < 64; y++) begin
        while (cycle < job.first + 2 + job.gap + 64 * y + 63 + ROW_DELAY) @(negedge clk);
        for (int x = 0; x < 64; x++) begin
          if (job.holes && $urandom_range(0, 15) == 0) begin
            wr_valid = 1'b0;
            repeat ($urandom_range(1, 4)) @(negedge clk);
          end
          wr_valid = 1'b1;
          wr_buf = 1'(job.buffer);
          wr_x = 6'(x);
          wr_y = 6'(y);
          wr_data = frame_word(job.frame, x, y);
          wr_last = x == 63 && y == 63;
          @(negedge clk);
          if (job.cut && y == 20 && x == 17) begin
            wr_valid = 1'b0;
            wr_last = 1'b0;
            drop = 1'b1;
            drop_buf = 1'(job.buffer);
            @(negedge clk);
            drop = 1'b0;
            break;
          end
        end
        wr_valid = 1'b0;
        wr_last = 1'b0;
        wr_data = 16'($urandom);
        if (job.cut && y == 20) break;
        rows_written++;
      end
    end
  end

  // output stalls, short and long, with one stall that outlasts a whole
  // frame write so that both buffers wait written
  bit stalls_on = 1'b0;
  bit long_stall = 1'b0;

  int lengths [10] = '{1, 2, 3, 4, 5, 7, 8, 9, 17, 40};

  initial begin
    @(posedge rst_n);
    forever begin
      wait (stalls_on);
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

  task automatic drain(input int frames, input string what);
    fork
      wait (frames_out == frames && jobs.size() == 0);
      begin
        repeat (40000) @(negedge clk);
        fail($sformatf("%s: %0d of %0d frames out", what, frames_out, frames));
      end
    join_any
    disable fork;
    repeat (200) @(negedge clk);
    checks++;
    if (buf_free !== 2'b11 || col_active !== 1'b0)
      fail($sformatf("%s: buffers %b and column pass active %b after the last frame", what, buf_free, col_active));
  endtask

  initial begin
    int frame;
    int pause;
    longint start;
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

    // Frames at the minimum interval with no stall, in the worst legal
    // pattern (a frame stretched to end just before the next) and at full
    // rate. Each frame must find a buffer free at its first word.
    strict_timing = 1'b1;
    start = cycle;
    frame = 0;
    for (int index = 0; index < 7; index++) begin
      while (cycle < start + index * FRAME_INTERVAL) @(negedge clk);
      arrive(frame, index % 3 == 0 ? WORST_GAP : 0, 1'b0, 1'b0, 1'b1);
      frame++;
    end
    drain(frame, "frames at the minimum interval");
    $display("NOTE column 1 starts %0d cycles after column 0, and a buffer came free at least %0d cycles before the frame that needs it",
             column_gap_first, shortest_wait);
    checks++;
    if (column_gap_first < 16) fail($sformatf("column 1 starts %0d cycles after column 0", column_gap_first));
    strict_timing = 1'b0;

    // random arrivals, holes in the rows and output stalls, with one frame cut
    // and one stall that outlasts a frame so that both buffers wait written
    stalls_on = 1'b1;
    for (int index = 0; index < 8; index++) begin
      pause = $urandom_range(1, 30);
      while (cycle < input_end + pause) @(negedge clk);
      if (index == 3) begin
        arrive(100, 0, 1'b1, 1'b1, 1'b0);
        while (cycle < input_end + pause) @(negedge clk);
      end
      if (index == 4) long_stall = 1'b1;
      arrive(frame, $urandom_range(0, 1) ? WORST_GAP : 0, 1'b0, 1'b1, 1'b0);
      frame++;
    end
    drain(frame, "frames with stalls");
    stalls_on = 1'b0;

    $display("%0d frames out, %0d reads checked, %0d frames peeked, SRAM writes %0d and %0d, reads %0d and %0d, %0d taken with both written",
             frames_out, reads_checked, frames_peeked, sram_writes[0], sram_writes[1], sram_reads[0], sram_reads[1],
             both_written);
    checks++;
    if (both_written == 0) fail("no frame was taken with both buffers written");
    checks++;
    if (sram_reads[0] + sram_reads[1] != 1024 * frames_out)
      fail($sformatf("%0d frame SRAM reads for %0d frames", sram_reads[0] + sram_reads[1], frames_out));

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

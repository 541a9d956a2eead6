module gw_frame_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane0_valid,
  input  logic        lane0_first,
  input  logic        lane0_last,
  input  logic [15:0] lane0_data,
  input  logic        enable,
  input  logic        abort,
  input  logic [1:0]  buf_free,
  output logic        admit,
  output logic        admit_buf,
  output logic        hdr_valid,
  output logic        hdr_is_y,
  output logic [15:0] hdr_data,
  output logic        hdr_buf,
  output logic        pix_valid,
  output logic [11:0] pix_data,
  output logic [5:0]  pix_x,
  output logic [5:0]  pix_row,
  output logic        pix_buf,
  output logic        drop,
  output logic        drop_buf,
  output logic        count_malformed,
  output logic        count_no_buffer,
  output logic        count_abort,
  output logic        receiving
);

  localparam logic [11:0] LastPixel = 12'd4095;

  // frame state
  logic        in_frame;
  logic        frame_buf;
  logic        expect_y;
  logic [11:0] pix_index;

  // a frame admitted and dropped by the same word is dropped one cycle later
  logic        kill_pending;
  logic        kill_buf;
  logic        kill_abort;

  // buf_free follows an admit or drop output one cycle later, so the decision in between uses the
  // outcome of the last own action instead
  logic [1:0]  recent;
  logic [1:0]  recent_busy;

  logic        word_buf;
  logic [15:0] word_data;

  // lane word
  logic word_first;
  logic word_last;
  logic in_word;
  logic header_y;
  logic pixel;
  logic final_pixel;
  logic malformed_word;
  logic pixel_ok;
  logic header_y_ok;

  assign word_first     = lane0_valid & lane0_first;
  assign word_last      = lane0_valid & lane0_last;
  assign in_word        = lane0_valid & ~lane0_first & in_frame;
  assign header_y       = in_word & expect_y;
  assign pixel          = in_word & ~expect_y;
  assign final_pixel    = pix_index == LastPixel - 12'd1;
  assign malformed_word = in_word & (word_last ^ (pixel & final_pixel));
  assign pixel_ok       = pixel & ~malformed_word;
  assign header_y_ok    = header_y & ~malformed_word;

  // buffer released by this word or by a pending kill
  logic       drop_old;
  logic       release_now;
  logic       release_buf;
  logic [1:0] free_view;

  assign drop_old    = word_first & in_frame;
  assign release_now = drop_old | kill_pending;
  assign release_buf = kill_pending ? kill_buf : frame_buf;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (recent[b]) begin
        free_view[b] = ~recent_busy[b];
      end else begin
        free_view[b] = buf_free[b];
      end
      if (release_now && release_buf == 1'(b)) begin
        free_view[b] = 1'b1;
      end
    end
  end

  // admission
  logic admit_now;
  logic admit_to;
  logic no_buffer_now;

  assign admit_now     = word_first & enable & (drop_old | free_view[0] | free_view[1]);
  assign admit_to      = drop_old ? frame_buf : ~free_view[0];
  assign no_buffer_now = word_first & enable & ~admit_now;

  // frame alive after the word, before abort
  logic alive;
  logic frame_done;

  assign frame_done = pixel_ok & final_pixel;

  always_comb begin
    if (word_first) begin
      alive = admit_now & ~word_last;
    end else if (in_word) begin
      alive = ~malformed_word & ~frame_done;
    end else begin
      alive = in_frame;
    end
  end

  // drops
  logic abort_now;
  logic kill_next;
  logic drop_now;
  logic drop_to;
  logic malformed_now;
  logic abort_drop_now;

  assign abort_now      = abort & alive;
  assign kill_next      = admit_now & (word_last | abort);
  assign abort_drop_now = abort_now & ~admit_now;
  assign drop_now       = release_now | malformed_word | abort_drop_now;
  assign drop_to        = kill_pending ? kill_buf : frame_buf;
  assign malformed_now  = drop_old | malformed_word | (kill_pending & ~kill_abort);

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      frame_buf    <= 1'b0;
      expect_y     <= 1'b0;
      pix_index    <= 12'd0;
      kill_pending <= 1'b0;
      kill_buf     <= 1'b0;
      kill_abort   <= 1'b0;
    end else begin
      in_frame     <= alive & ~abort;
      kill_pending <= kill_next;
      if (admit_now) begin
        frame_buf  <= admit_to;
        expect_y   <= 1'b1;
        pix_index  <= LastPixel;
        kill_buf   <= admit_to;
        kill_abort <= ~word_last;
      end else begin
        if (header_y_ok) begin
          expect_y <= 1'b0;
        end
        if (pixel_ok) begin
          pix_index <= pix_index + 12'd1;
        end
      end
    end
  end

  // last own action on each buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent      <= 2'b00;
      recent_busy <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        recent[b] <= (admit_now && admit_to == 1'(b)) || (drop_now && drop_to == 1'(b));
        if (admit_now && admit_to == 1'(b)) begin
          recent_busy[b] <= 1'b1;
        end else if (drop_now && drop_to == 1'(b)) begin
          recent_busy[b] <= 1'b0;
        end
      end
    end
  end

  // registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit           <= 1'b0;
      hdr_valid       <= 1'b0;
      hdr_is_y        <= 1'b0;
      pix_valid       <= 1'b0;
      drop            <= 1'b0;
      drop_buf        <= 1'b0;
      word_buf        <= 1'b0;
      count_malformed <= 1'b0;
      count_no_buffer <= 1'b0;
      count_abort     <= 1'b0;
    end else begin
      admit           <= admit_now;
      hdr_valid       <= admit_now | header_y_ok;
      hdr_is_y        <= header_y_ok;
      pix_valid       <= pixel_ok;
      drop            <= drop_now;
      drop_buf        <= drop_to;
      word_buf        <= admit_now ? admit_to : frame_buf;
      count_malformed <= malformed_now;
      count_no_buffer <= no_buffer_now;
      count_abort     <= abort_drop_now | (kill_pending & kill_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (lane0_valid) begin
      word_data <= lane0_data;
    end
  end

  assign admit_buf = word_buf;
  assign hdr_buf   = word_buf;
  assign pix_buf   = word_buf;
  assign hdr_data  = word_data;
  assign pix_data  = word_data[11:0];
  assign pix_x     = pix_index[5:0];
  assign pix_row   = pix_index[11:6];

  // busy until own admits and drops have reached buf_free
  assign receiving = in_frame | (|recent);

  a_buf_free_latency_0 : assert property (@(posedge clk) disable iff (!rst_n)
                                           recent[0] |=> buf_free[0] == !$past(recent_busy[0]));
  a_buf_free_latency_1 : assert property (@(posedge clk) disable iff (!rst_n)
                                           recent[1] |=> buf_free[1] == !$past(recent_busy[1]));

endmodule

module gw_col_pass #(
  parameter int TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ct_ready,
  input  logic         ct_ready_buf,
  output logic         ct_take,
  output logic         ct_rd_valid,
  output logic [5:0]   ct_rd_x,
  output logic [2:0]   ct_rd_pair,
  output logic         ct_release,
  input  logic [127:0] ct_rd_data,
  input  logic         ct_rd_data_valid,

  input  logic [15:0]  col_shear,
  input  logic [15:0]  col_step,
  input  logic [31:0]  col_start,

  input  logic         coef_cfg_req,
  input  logic         coef_cfg_write,
  input  logic [5:0]   coef_cfg_phase,
  input  logic [2:0]   coef_cfg_tap,
  input  logic [15:0]  coef_cfg_wdata,
  output logic         coef_cfg_done,
  output logic [15:0]  coef_cfg_rdata,

  input  logic         out_ready,
  output logic         pix_valid,
  output logic [15:0]  pix_data,
  output logic         pix_sof,
  output logic         pix_eof,
  output logic         pix_buf,
  output logic         active
);

  localparam int OFFSET = TAPS / 2 - 1;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    PRELOAD = 3'd1,
    WAIT    = 3'd2,
    RUN     = 3'd3,
    DRAIN   = 3'd4
  } pass_state_t;

  pass_state_t state;
  logic [2:0]  preload_pair;
  logic [3:0]  load_count;
  logic        release_pending;
  logic        frame_buf;

  // positions
  logic        current_valid;
  logic [5:0]  current_u;
  logic [5:0]  current_v;
  logic [31:0] position;
  logic [31:0] column_base;
  logic [31:0] step;
  logic [31:0] shear;
  logic        run_start;
  logic        column_end;
  logic        current_valid_next;
  logic [31:0] position_next;

  assign step               = {{14{col_step[15]}}, col_step, 2'b00};
  assign shear              = {{14{col_shear[15]}}, col_shear, 2'b00};
  assign run_start          = state == WAIT && load_count == 4'd8;
  assign column_end         = current_v == 6'd63;
  assign current_valid_next = run_start || (current_valid && !(column_end && current_u == 6'd63));
  assign position_next      = run_start ? column_base : column_end ? column_base + shear : position + step;

  // frame sequence
  assign ct_take = state == IDLE && ct_ready;
  assign active  = state != IDLE;
  assign pix_buf = frame_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      preload_pair <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (ct_ready) begin
            state <= PRELOAD;
          end
        end
        PRELOAD: begin
          if (out_ready) begin
            preload_pair <= preload_pair + 3'd1;
            if (preload_pair == 3'd7) begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (out_ready && run_start) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (out_ready && !current_valid_next) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (out_ready && pix_valid && pix_eof) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ct_take) begin
      frame_buf   <= ct_ready_buf;
      column_base <= col_start;
    end else if (out_ready && current_valid && column_end) begin
      column_base <= column_base + shear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_u     <= 6'd0;
      current_v     <= 6'd0;
    end else if (out_ready) begin
      current_valid <= current_valid_next;
      if (run_start) begin
        current_u <= 6'd0;
        current_v <= 6'd0;
      end else if (current_valid) begin
        current_u <= column_end ? current_u + 6'd1 : current_u;
        current_v <= current_v + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      position <= position_next;
    end
  end

  // corner-turn reads: column 0 before the run, then column u + 1 during the
  // first eight items of column u. A read is issued only in a cycle that
  // moves the last item of column u - 1 out of the window stage, so the half
  // being refilled is no longer read.
  logic preload_read;
  logic column_read;

  assign preload_read = state == PRELOAD;
  assign column_read  = current_valid && current_v[5:3] == 3'd0 && current_u != 6'd63;
  assign ct_rd_valid  = out_ready && (preload_read || column_read);
  assign ct_rd_x      = preload_read ? 6'd0 : current_u + 6'd1;
  assign ct_rd_pair   = preload_read ? preload_pair : current_v[2:0];

  // read data arrives in issue order, eight words a column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count      <= 4'd0;
      release_pending <= 1'b0;
    end else begin
      if (ct_take) begin
        load_count <= 4'd0;
      end else if (ct_rd_data_valid) begin
        load_count <= load_count + 4'd1;
      end
      if (ct_rd_valid && ct_rd_x == 6'd63 && ct_rd_pair == 3'd7) begin
        release_pending <= 1'b1;
      end else if (ct_release) begin
        release_pending <= 1'b0;
      end
    end
  end

  assign ct_release = release_pending && ct_rd_data_valid && load_count[2:0] == 3'd7;

  // double column buffer, each half split at row 32. Words of a region
  // arrive in row order, so a region shifts by eight rows a word and needs
  // no write decoder.
  logic [1:0][1:0][32*16-1:0] region_rows;

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar region = 0; region < 2; region++) begin : g_region
      logic region_clk;

      gw_clock_gate u_gate (
        .clk         (clk),
        .enable      (ct_rd_data_valid && load_count[3] == 1'(half) && load_count[2] == 1'(region)),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
      );

      logic [32*16-1:0] rows;

      always_ff @(posedge region_clk) begin
        rows <= {ct_rd_data, rows[32*16-1:128]};
      end

      assign region_rows[half][region] = rows;
    end
  end

  // coefficient sram; its clock stops with the pipeline so that a stalled
  // read is neither repeated nor overwritten at the pins
  logic               coef_clk;
  logic               coef_busy;
  logic [TAPS*16-1:0] coef;

  gw_clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (out_ready || coef_cfg_req || coef_busy),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  gw_coef_mem #(.TAPS(TAPS)) u_coef_col (
    .clk        (coef_clk),
    .rst_n      (rst_n),
    .read       (current_valid_next),
    .read_phase (position_next[15:10]),
    .coef       (coef),
    .cfg_req    (coef_cfg_req),
    .cfg_write  (coef_cfg_write),
    .cfg_phase  (coef_cfg_phase),
    .cfg_tap    (coef_cfg_tap),
    .cfg_wdata  (coef_cfg_wdata),
    .cfg_done   (coef_cfg_done),
    .cfg_rdata  (coef_cfg_rdata),
    .cfg_busy   (coef_busy)
  );

  // window selects
  logic       select_valid;
  logic       select_half;
  logic       select_sof;
  logic       select_eof;
  logic [5:0] select_index [TAPS];
  logic       select_inside [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (out_ready) begin
      select_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      select_half <= current_u[0];
      select_sof  <= current_u == 6'd0 && current_v == 6'd0;
      select_eof  <= current_u == 6'd63 && current_v == 6'd63;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_select
    logic signed [16:0] index;

    assign index = 17'($signed(position[31:16])) + 17'(k - OFFSET);

    always_ff @(posedge clk) begin
      if (out_ready) begin
        select_index[k]  <= index[5:0];
        select_inside[k] <= index[16:6] == 11'd0;
      end
    end
  end

  // window multiplexers: half, then 32:1 in each region, then 2:1
  logic [32*16-1:0]   half_rows [2];
  logic [TAPS*16-1:0] window;
  logic               sample_valid;
  logic               sample_sof;
  logic               sample_eof;
  logic [TAPS*16-1:0] sample;

  assign half_rows[0] = select_half ? region_rows[1][0] : region_rows[0][0];
  assign half_rows[1] = select_half ? region_rows[1][1] : region_rows[0][1];

  for (genvar k = 0; k < TAPS; k++) begin : g_window
    logic [15:0] low;
    logic [15:0] high;

    assign low  = half_rows[0][16*select_index[k][4:0] +: 16];
    assign high = half_rows[1][16*select_index[k][4:0] +: 16];
    assign window[16*k +: 16] = !select_inside[k] ? 16'd0 : select_index[k][5] ? high : low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (out_ready) begin
      sample_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      sample     <= window;
      sample_sof <= select_sof;
      sample_eof <= select_eof;
    end
  end

  // filter
  logic [1:0] out_tag;

  gw_poly_filter #(
    .TAPS         (TAPS),
    .SAMPLE_WIDTH (16),
    .SHIFT        (14),
    .TAG_WIDTH    (2)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_ready),
    .in_valid  (sample_valid),
    .in_coef   (coef),
    .in_sample (sample),
    .in_tag    ({sample_sof, sample_eof}),
    .out_valid (pix_valid),
    .out_data  (pix_data),
    .out_tag   (out_tag),
    .busy      ()
  );

  assign pix_sof = out_tag[1];
  assign pix_eof = out_tag[0];

  // read data only for a frame in progress
  assert property (@(posedge clk) disable iff (!rst_n) ct_rd_data_valid |-> state != IDLE);

endmodule

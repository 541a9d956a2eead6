module gw_row_pass #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic [11:0] pix_data,
  input  logic [5:0]  pix_x,
  input  logic [5:0]  pix_row,
  input  logic        pix_buf,
  input  logic        drop,
  input  logic        drop_buf,

  input  logic [15:0] row_step,
  input  logic [15:0] row_shear,
  output logic        terms_sel,
  input  logic        terms_ready,
  input  logic [31:0] row_start,

  input  logic        coef_cfg_req,
  input  logic        coef_cfg_write,
  input  logic [5:0]  coef_cfg_phase,
  input  logic [2:0]  coef_cfg_tap,
  input  logic [15:0] coef_cfg_wdata,
  output logic        coef_cfg_done,
  output logic [15:0] coef_cfg_rdata,

  output logic        ct_wr_valid,
  output logic        ct_wr_buf,
  output logic [5:0]  ct_wr_x,
  output logic [5:0]  ct_wr_y,
  output logic [15:0] ct_wr_data,
  output logic        ct_wr_last,
  output logic        active
);

  localparam int OFFSET = TAPS / 2 - 1;

  // triple row buffer
  logic [1:0]       write_slot;
  logic [2:0][64*12-1:0] slot_pixels;
  logic             push;

  assign push = pix_valid && pix_x == 6'd63 && !(drop && drop_buf == pix_buf);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
    end else if (push) begin
      write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
    end
  end

  // pixels arrive in x order, so each slot is a shift register and needs no
  // write decoder; a row cut short by a drop is pushed out by the next one
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic slot_clk;

    gw_clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_valid && write_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [64*12-1:0] pixels;

    always_ff @(posedge slot_clk) begin
      pixels <= {pix_data, pixels[64*12-1:12]};
    end

    assign slot_pixels[s] = pixels;
  end

  // completed row waiting for its turn
  logic       pending_valid;
  logic [5:0] pending_row;
  logic       pending_buf;
  logic [1:0] pending_slot;
  logic       pending_live;
  logic       pending_ready;

  // row in progress, one position a cycle
  logic        current_valid;
  logic [5:0]  current_x;
  logic [5:0]  current_y;
  logic        current_buf;
  logic [1:0]  current_slot;
  logic [31:0] position;
  logic [31:0] row_base;
  logic        current_done;
  logic        start;

  assign pending_live  = pending_valid && !(drop && drop_buf == pending_buf);
  assign pending_ready = pending_live && (pending_row != 6'd0 || terms_ready);
  assign current_done  = !current_valid || current_x == 6'd63 || (drop && drop_buf == current_buf);
  assign start         = current_done && pending_ready;
  assign terms_sel     = pending_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_buf   <= 1'b0;
    end else if (push) begin
      pending_valid <= 1'b1;
      pending_buf   <= pix_buf;
    end else begin
      pending_valid <= pending_live && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      pending_row  <= pix_row;
      pending_slot <= write_slot;
    end
  end

  // positions: row start plus 4 q y, then plus 4 p for each output pixel
  logic [31:0] step;
  logic [31:0] shear;
  logic [31:0] row_base_next;
  logic [31:0] position_next;
  logic        current_valid_next;

  assign step               = {{14{row_step[15]}}, row_step, 2'b00};
  assign shear              = {{14{row_shear[15]}}, row_shear, 2'b00};
  assign row_base_next      = pending_row == 6'd0 ? row_start : row_base + shear;
  assign position_next      = start ? row_base_next : position + step;
  assign current_valid_next = start || !current_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_x     <= 6'd0;
    end else begin
      current_valid <= current_valid_next;
      current_x     <= start ? 6'd0 : current_x + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    position <= position_next;
    if (start) begin
      current_y    <= pending_row;
      current_buf  <= pending_buf;
      current_slot <= pending_slot;
      row_base     <= row_base_next;
    end
  end

  // coefficient sram, addressed by the phase of the next position
  logic [TAPS*16-1:0] coef;

  gw_coef_mem #(.TAPS(TAPS)) u_coef_row (
    .clk        (clk),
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
    .cfg_busy   ()
  );

  // window selects
  logic        select_valid;
  logic [5:0]  select_x;
  logic [5:0]  select_y;
  logic        select_buf;
  logic [1:0]  select_slot;
  logic [5:0]  select_index [TAPS];
  logic        select_inside [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_x    <= current_x;
    select_y    <= current_y;
    select_buf  <= current_buf;
    select_slot <= current_slot;
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_select
    logic signed [16:0] index;

    assign index = 17'($signed(position[31:16])) + 17'(k - OFFSET);

    always_ff @(posedge clk) begin
      select_index[k]  <= index[5:0];
      select_inside[k] <= index[16:6] == 11'd0;
    end
  end

  // window multiplexers
  logic [64*12-1:0]     window_row;
  logic [TAPS*12-1:0]   window;
  logic                 sample_valid;
  logic [5:0]           sample_x;
  logic [5:0]           sample_y;
  logic                 sample_buf;
  logic [TAPS*12-1:0]   sample;

  always_comb begin
    case (select_slot)
      2'd0:    window_row = slot_pixels[0];
      2'd1:    window_row = slot_pixels[1];
      default: window_row = slot_pixels[2];
    endcase
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_window
    assign window[12*k +: 12] = select_inside[k] ? window_row[12*select_index[k] +: 12] : 12'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample     <= window;
    sample_x   <= select_x;
    sample_y   <= select_y;
    sample_buf <= select_buf;
  end

  // filter
  logic        filter_busy;
  logic [12:0] out_tag;

  gw_poly_filter #(
    .TAPS         (TAPS),
    .SAMPLE_WIDTH (12),
    .SHIFT        (10),
    .TAG_WIDTH    (13)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (sample_valid),
    .in_coef   (coef),
    .in_sample (sample),
    .in_tag    ({sample_buf, sample_y, sample_x}),
    .out_valid (ct_wr_valid),
    .out_data  (ct_wr_data),
    .out_tag   (out_tag),
    .busy      (filter_busy)
  );

  assign ct_wr_buf  = out_tag[12];
  assign ct_wr_y    = out_tag[11:6];
  assign ct_wr_x    = out_tag[5:0];
  assign ct_wr_last = &out_tag[11:0];

  assign active = pending_valid | current_valid | select_valid | sample_valid | filter_busy;

  // the descan terms are due long before row 0 is complete
  assert property (@(posedge clk) disable iff (!rst_n) pending_valid && pending_row == 6'd0 |-> terms_ready);

  // three slots hold one row in progress and one waiting
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !pending_live || start);

endmodule

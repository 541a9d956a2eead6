module gw_regs #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_level,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        ack_level,
  output logic [31:0] resp_rdata,
  output logic        enable,
  output logic        abort,
  output logic [15:0] row_step,
  output logic [15:0] row_shear,
  output logic [15:0] col_shear,
  output logic [15:0] col_step,
  output logic [31:0] shift_x0,
  output logic [31:0] shift_y0,
  output logic [15:0] gain_xx,
  output logic [15:0] gain_xy,
  output logic [15:0] gain_yx,
  output logic [15:0] gain_yy,
  input  logic        admit,
  input  logic        count_malformed,
  input  logic        count_no_buffer,
  input  logic        count_abort,
  input  logic        frame_sent,
  output logic [15:0] frames_in_count,
  input  logic        receiving,
  input  logic [1:0]  buf_free,
  input  logic        row_active,
  input  logic        col_active,
  input  logic        out_active,
  output logic        coef_cfg_req,
  output logic        coef_cfg_write,
  output logic        coef_cfg_pass,
  output logic [5:0]  coef_cfg_phase,
  output logic [2:0]  coef_cfg_tap,
  output logic [15:0] coef_cfg_wdata,
  input  logic        coef_row_done,
  input  logic [15:0] coef_row_rdata,
  input  logic        coef_col_done,
  input  logic [15:0] coef_col_rdata
);

  // register map
  localparam logic [7:0] AddrId            = 8'h00;
  localparam logic [7:0] AddrCtrl          = 8'h01;
  localparam logic [7:0] AddrStatus        = 8'h02;
  localparam logic [7:0] AddrFramesIn      = 8'h03;
  localparam logic [7:0] AddrFramesOut     = 8'h04;
  localparam logic [7:0] AddrDropMalformed = 8'h05;
  localparam logic [7:0] AddrDropNoBuffer  = 8'h06;
  localparam logic [7:0] AddrDropAbort     = 8'h07;
  localparam logic [7:0] AddrRowStep       = 8'h10;
  localparam logic [7:0] AddrRowShear      = 8'h11;
  localparam logic [7:0] AddrColShear      = 8'h12;
  localparam logic [7:0] AddrColStep       = 8'h13;
  localparam logic [7:0] AddrShiftX0       = 8'h14;
  localparam logic [7:0] AddrShiftY0       = 8'h15;
  localparam logic [7:0] AddrGainXx        = 8'h16;
  localparam logic [7:0] AddrGainXy        = 8'h17;
  localparam logic [7:0] AddrGainYx        = 8'h18;
  localparam logic [7:0] AddrGainYy        = 8'h19;
  localparam logic [7:0] AddrCoefAddr      = 8'h20;
  localparam logic [7:0] AddrCoefData      = 8'h21;

  localparam logic [31:0] IdValue = {16'h4757, 8'h01, 8'(TAPS)};

  // request synchronizer
  logic req_seen;

  gw_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_seen)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the line is, so the request
  // counts as seen low only after it has settled.
  logic [1:0] settle;
  logic       seen_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle   <= 2'd0;
      seen_low <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end else if (!req_seen) begin
        seen_low <= 1'b1;
      end
    end
  end

  // idle
  logic idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~enable & ~receiving & (buf_free == 2'b11) & ~row_active & ~col_active & ~out_active;
    end
  end

  // request decode
  logic coef_busy;
  logic serve;
  logic accepted;
  logic write_now;
  logic ctrl_write;
  logic coef_start;

  assign serve      = req_seen & seen_low & ~ack_level & ~coef_busy;
  assign accepted   = idle | (cmd_write ? cmd_addr == AddrCtrl : cmd_addr != AddrCoefData);
  assign write_now  = serve & accepted & cmd_write;
  assign ctrl_write = write_now & (cmd_addr == AddrCtrl);
  assign coef_start = serve & accepted & (cmd_addr == AddrCoefData);

  // control
  logic clear_status;
  logic clear_counts;

  assign clear_status = ctrl_write & cmd_wdata[2];
  assign clear_counts = ctrl_write & cmd_wdata[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      abort  <= 1'b0;
    end else begin
      abort <= ctrl_write & cmd_wdata[1];
      if (ctrl_write) begin
        enable <= cmd_wdata[0];
      end
    end
  end

  // configuration words
  logic [9:0] config_load;

  for (genvar word = 0; word < 10; word++) begin : g_load
    assign config_load[word] = write_now && cmd_addr == AddrRowStep + 8'(word);
  end

  gw_cfg_word #(.WIDTH(16), .RESET_VALUE(16'h4000)) u_row_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[0]),
    .wdata   (cmd_wdata[15:0]),
    .value   (row_step)
  );

  gw_cfg_word #(.WIDTH(16)) u_row_shear (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[1]),
    .wdata   (cmd_wdata[15:0]),
    .value   (row_shear)
  );

  gw_cfg_word #(.WIDTH(16)) u_col_shear (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[2]),
    .wdata   (cmd_wdata[15:0]),
    .value   (col_shear)
  );

  gw_cfg_word #(.WIDTH(16), .RESET_VALUE(16'h4000)) u_col_step (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[3]),
    .wdata   (cmd_wdata[15:0]),
    .value   (col_step)
  );

  gw_cfg_word #(.WIDTH(32)) u_shift_x0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[4]),
    .wdata   (cmd_wdata),
    .value   (shift_x0)
  );

  gw_cfg_word #(.WIDTH(32)) u_shift_y0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[5]),
    .wdata   (cmd_wdata),
    .value   (shift_y0)
  );

  gw_cfg_word #(.WIDTH(16)) u_gain_xx (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[6]),
    .wdata   (cmd_wdata[15:0]),
    .value   (gain_xx)
  );

  gw_cfg_word #(.WIDTH(16)) u_gain_xy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[7]),
    .wdata   (cmd_wdata[15:0]),
    .value   (gain_xy)
  );

  gw_cfg_word #(.WIDTH(16)) u_gain_yx (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[8]),
    .wdata   (cmd_wdata[15:0]),
    .value   (gain_yx)
  );

  gw_cfg_word #(.WIDTH(16)) u_gain_yy (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (config_load[9]),
    .wdata   (cmd_wdata[15:0]),
    .value   (gain_yy)
  );

  // coefficient address
  logic [9:0] coef_addr;
  logic       coef_done;
  logic       last_tap;

  assign coef_done = coef_busy & (coef_addr[9] ? coef_col_done : coef_row_done);
  assign last_tap  = coef_addr[2:0] >= 3'(TAPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_addr <= 10'd0;
    end else if (write_now && cmd_addr == AddrCoefAddr) begin
      coef_addr <= cmd_wdata[9:0];
    end else if (coef_done) begin
      if (last_tap) begin
        coef_addr <= {coef_addr[9:3] + 7'd1, 3'd0};
      end else begin
        coef_addr <= coef_addr + 10'd1;
      end
    end
  end

  assign coef_cfg_pass  = coef_addr[9];
  assign coef_cfg_phase = coef_addr[8:3];
  assign coef_cfg_tap   = coef_addr[2:0];

  // A coefficient write keeps its data in the response register until the access is done.
  assign coef_cfg_wdata = resp_rdata[15:0];

  // coefficient access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy      <= 1'b0;
      coef_cfg_req   <= 1'b0;
      coef_cfg_write <= 1'b0;
    end else begin
      coef_cfg_req <= coef_start;
      if (coef_start) begin
        coef_busy      <= 1'b1;
        coef_cfg_write <= cmd_write;
      end else if (coef_done) begin
        coef_busy <= 1'b0;
      end
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else if (coef_done || (serve && !coef_start)) begin
      ack_level <= 1'b1;
    end else if (!req_seen) begin
      ack_level <= 1'b0;
    end
  end

  // counters
  logic [15:0] frames_in;
  logic [15:0] frames_out;
  logic [15:0] drop_malformed;
  logic [15:0] drop_no_buffer;
  logic [15:0] drop_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in      <= 16'd0;
      frames_out     <= 16'd0;
      drop_malformed <= 16'd0;
      drop_no_buffer <= 16'd0;
      drop_abort     <= 16'd0;
    end else if (clear_counts) begin
      frames_in      <= 16'd0;
      frames_out     <= 16'd0;
      drop_malformed <= 16'd0;
      drop_no_buffer <= 16'd0;
      drop_abort     <= 16'd0;
    end else begin
      frames_in      <= frames_in + 16'(admit);
      frames_out     <= frames_out + 16'(frame_sent);
      drop_malformed <= drop_malformed + 16'(count_malformed);
      drop_no_buffer <= drop_no_buffer + 16'(count_no_buffer);
      drop_abort     <= drop_abort + 16'(count_abort);
    end
  end

  assign frames_in_count = frames_in;

  // sticky status
  logic status_malformed;
  logic status_no_buffer;
  logic status_aborted;
  logic status_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_malformed <= 1'b0;
      status_no_buffer <= 1'b0;
      status_aborted   <= 1'b0;
      status_refused   <= 1'b0;
    end else if (clear_status) begin
      status_malformed <= 1'b0;
      status_no_buffer <= 1'b0;
      status_aborted   <= 1'b0;
      status_refused   <= 1'b0;
    end else begin
      status_malformed <= status_malformed | count_malformed;
      status_no_buffer <= status_no_buffer | count_no_buffer;
      status_aborted   <= status_aborted | count_abort;
      status_refused   <= status_refused | (serve & ~accepted);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (cmd_addr)
      AddrId:            read_value = IdValue;
      AddrCtrl:          read_value = {31'd0, enable};
      AddrStatus:        read_value = {20'd0, status_refused, status_aborted, status_no_buffer, status_malformed,
                                       4'd0, ~buf_free, receiving, idle};
      AddrFramesIn:      read_value = {16'd0, frames_in};
      AddrFramesOut:     read_value = {16'd0, frames_out};
      AddrDropMalformed: read_value = {16'd0, drop_malformed};
      AddrDropNoBuffer:  read_value = {16'd0, drop_no_buffer};
      AddrDropAbort:     read_value = {16'd0, drop_abort};
      AddrRowStep:       read_value = {16'd0, row_step};
      AddrRowShear:      read_value = {16'd0, row_shear};
      AddrColShear:      read_value = {16'd0, col_shear};
      AddrColStep:       read_value = {16'd0, col_step};
      AddrShiftX0:       read_value = shift_x0;
      AddrShiftY0:       read_value = shift_y0;
      AddrGainXx:        read_value = {16'd0, gain_xx};
      AddrGainXy:        read_value = {16'd0, gain_xy};
      AddrGainYx:        read_value = {16'd0, gain_yx};
      AddrGainYy:        read_value = {16'd0, gain_yy};
      AddrCoefAddr:      read_value = {22'd0, coef_addr};
      default:           read_value = 32'd0;
    endcase
  end

  // response: 0 for writes and refused accesses
  logic [15:0] coef_rdata;

  assign coef_rdata = coef_addr[9] ? coef_col_rdata : coef_row_rdata;

  always_ff @(posedge clk) begin
    if (coef_start) begin
      resp_rdata <= {16'd0, cmd_wdata[15:0]};
    end else if (coef_done) begin
      resp_rdata <= coef_cfg_write ? 32'd0 : {16'd0, coef_rdata};
    end else if (serve) begin
      resp_rdata <= (cmd_write || !accepted) ? 32'd0 : read_value;
    end
  end

endmodule

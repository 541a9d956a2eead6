module gangway_dcr #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [63:0] lane_s_data,
  input  logic [3:0]  lane_s_valid,
  input  logic [3:0]  lane_s_first,
  input  logic [3:0]  lane_s_last,
  output logic [63:0] lane_n_data,
  output logic [3:0]  lane_n_valid,
  output logic [3:0]  lane_n_first,
  output logic [3:0]  lane_n_last,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        m_axis_tready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic rst_core_n;
  logic rst_cfg_n;

  gw_reset_sync u_rst_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  gw_reset_sync u_rst_sync_cfg (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_cfg_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // lanes
  logic        lane0_valid;
  logic        lane0_first;
  logic        lane0_last;
  logic [15:0] lane0_data;

  gw_lane_port u_lane_port (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .lane_s_data  (lane_s_data),
    .lane_s_valid (lane_s_valid),
    .lane_s_first (lane_s_first),
    .lane_s_last  (lane_s_last),
    .lane_n_data  (lane_n_data),
    .lane_n_valid (lane_n_valid),
    .lane_n_first (lane_n_first),
    .lane_n_last  (lane_n_last),
    .lane0_valid  (lane0_valid),
    .lane0_first  (lane0_first),
    .lane0_last   (lane0_last),
    .lane0_data   (lane0_data)
  );

  // configuration registers
  logic        enable;
  logic        abort;
  logic [15:0] row_step;
  logic [15:0] row_shear;
  logic [15:0] col_shear;
  logic [15:0] col_step;
  logic [31:0] shift_x0;
  logic [31:0] shift_y0;
  logic [15:0] gain_xx;
  logic [15:0] gain_xy;
  logic [15:0] gain_yx;
  logic [15:0] gain_yy;
  logic [15:0] frames_in_count;

  // frame admission and parsing
  logic [1:0]  buf_free;
  logic        admit;
  logic        admit_buf;
  logic        hdr_valid;
  logic        hdr_is_y;
  logic [15:0] hdr_data;
  logic        hdr_buf;
  logic        pix_valid;
  logic [11:0] pix_data;
  logic [5:0]  pix_x;
  logic [5:0]  pix_row;
  logic        pix_buf;
  logic        drop;
  logic        drop_buf;
  logic        count_malformed;
  logic        count_no_buffer;
  logic        count_abort;
  logic        receiving;

  gw_frame_in u_frame_in (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .lane0_valid     (lane0_valid),
    .lane0_first     (lane0_first),
    .lane0_last      (lane0_last),
    .lane0_data      (lane0_data),
    .enable          (enable),
    .abort           (abort),
    .buf_free        (buf_free),
    .admit           (admit),
    .admit_buf       (admit_buf),
    .hdr_valid       (hdr_valid),
    .hdr_is_y        (hdr_is_y),
    .hdr_data        (hdr_data),
    .hdr_buf         (hdr_buf),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_x           (pix_x),
    .pix_row         (pix_row),
    .pix_buf         (pix_buf),
    .drop            (drop),
    .drop_buf        (drop_buf),
    .count_malformed (count_malformed),
    .count_no_buffer (count_no_buffer),
    .count_abort     (count_abort),
    .receiving       (receiving)
  );

  // descan model
  logic        terms_valid;
  logic        terms_buf;
  logic [31:0] terms_row_start;
  logic [31:0] terms_col_start;

  gw_descan u_descan (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .hdr_valid   (hdr_valid),
    .hdr_is_y    (hdr_is_y),
    .hdr_data    (hdr_data),
    .hdr_buf     (hdr_buf),
    .drop        (drop),
    .drop_buf    (drop_buf),
    .shift_x0    (shift_x0),
    .shift_y0    (shift_y0),
    .gain_xx     (gain_xx),
    .gain_xy     (gain_xy),
    .gain_yx     (gain_yx),
    .gain_yy     (gain_yy),
    .row_shear   (row_shear),
    .terms_valid (terms_valid),
    .terms_buf   (terms_buf),
    .row_start   (terms_row_start),
    .col_start   (terms_col_start)
  );

  // side store
  logic        row_terms_sel;
  logic        row_terms_ready;
  logic [31:0] row_start;
  logic        col_terms_sel;
  logic [31:0] col_start;
  logic        out_hdr_sel;
  logic [15:0] out_scan_x;
  logic [15:0] out_scan_y;
  logic [15:0] out_seq;

  gw_frame_store u_frame_store (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .admit           (admit),
    .admit_buf       (admit_buf),
    .admit_seq       (frames_in_count),
    .hdr_valid       (hdr_valid),
    .hdr_is_y        (hdr_is_y),
    .hdr_data        (hdr_data),
    .hdr_buf         (hdr_buf),
    .terms_valid     (terms_valid),
    .terms_buf       (terms_buf),
    .terms_row_start (terms_row_start),
    .terms_col_start (terms_col_start),
    .drop            (drop),
    .drop_buf        (drop_buf),
    .row_sel         (row_terms_sel),
    .row_terms_ready (row_terms_ready),
    .row_start       (row_start),
    .col_sel         (col_terms_sel),
    .col_start       (col_start),
    .out_sel         (out_hdr_sel),
    .out_scan_x      (out_scan_x),
    .out_scan_y      (out_scan_y),
    .out_seq         (out_seq)
  );

  // coefficient access from the register file
  logic        coef_cfg_req;
  logic        coef_cfg_write;
  logic        coef_cfg_pass;
  logic [5:0]  coef_cfg_phase;
  logic [2:0]  coef_cfg_tap;
  logic [15:0] coef_cfg_wdata;
  logic        coef_row_done;
  logic [15:0] coef_row_rdata;
  logic        coef_col_done;
  logic [15:0] coef_col_rdata;

  // row pass
  logic        ct_wr_valid;
  logic        ct_wr_buf;
  logic [5:0]  ct_wr_x;
  logic [5:0]  ct_wr_y;
  logic [15:0] ct_wr_data;
  logic        ct_wr_last;
  logic        row_active;

  gw_row_pass #(.TAPS(TAPS)) u_row_pass (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_row        (pix_row),
    .pix_buf        (pix_buf),
    .drop           (drop),
    .drop_buf       (drop_buf),
    .row_step       (row_step),
    .row_shear      (row_shear),
    .terms_sel      (row_terms_sel),
    .terms_ready    (row_terms_ready),
    .row_start      (row_start),
    .coef_cfg_req   (coef_cfg_req & ~coef_cfg_pass),
    .coef_cfg_write (coef_cfg_write),
    .coef_cfg_phase (coef_cfg_phase),
    .coef_cfg_tap   (coef_cfg_tap),
    .coef_cfg_wdata (coef_cfg_wdata),
    .coef_cfg_done  (coef_row_done),
    .coef_cfg_rdata (coef_row_rdata),
    .ct_wr_valid    (ct_wr_valid),
    .ct_wr_buf      (ct_wr_buf),
    .ct_wr_x        (ct_wr_x),
    .ct_wr_y        (ct_wr_y),
    .ct_wr_data     (ct_wr_data),
    .ct_wr_last     (ct_wr_last),
    .active         (row_active)
  );

  // corner turn
  logic         ct_ready;
  logic         ct_take;
  logic         ct_rd_valid;
  logic [5:0]   ct_rd_x;
  logic [2:0]   ct_rd_pair;
  logic         ct_release;
  logic [127:0] ct_rd_data;
  logic         ct_rd_data_valid;

  gw_corner_turn u_corner_turn (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .admit         (admit),
    .admit_buf     (admit_buf),
    .drop          (drop),
    .drop_buf      (drop_buf),
    .wr_valid      (ct_wr_valid),
    .wr_buf        (ct_wr_buf),
    .wr_x          (ct_wr_x),
    .wr_y          (ct_wr_y),
    .wr_data       (ct_wr_data),
    .wr_last       (ct_wr_last),
    .ready         (ct_ready),
    .ready_buf     (col_terms_sel),
    .take          (ct_take),
    .rd_valid      (ct_rd_valid),
    .rd_x          (ct_rd_x),
    .rd_pair       (ct_rd_pair),
    .release_buf   (ct_release),
    .rd_data       (ct_rd_data),
    .rd_data_valid (ct_rd_data_valid),
    .buf_free      (buf_free)
  );

  // column pass
  logic        out_ready;
  logic        col_pix_valid;
  logic [15:0] col_pix_data;
  logic        col_pix_sof;
  logic        col_pix_eof;
  logic        col_pix_buf;
  logic        col_active;

  gw_col_pass #(.TAPS(TAPS)) u_col_pass (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .ct_ready         (ct_ready),
    .ct_ready_buf     (col_terms_sel),
    .ct_take          (ct_take),
    .ct_rd_valid      (ct_rd_valid),
    .ct_rd_x          (ct_rd_x),
    .ct_rd_pair       (ct_rd_pair),
    .ct_release       (ct_release),
    .ct_rd_data       (ct_rd_data),
    .ct_rd_data_valid (ct_rd_data_valid),
    .col_shear        (col_shear),
    .col_step         (col_step),
    .col_start        (col_start),
    .coef_cfg_req     (coef_cfg_req & coef_cfg_pass),
    .coef_cfg_write   (coef_cfg_write),
    .coef_cfg_phase   (coef_cfg_phase),
    .coef_cfg_tap     (coef_cfg_tap),
    .coef_cfg_wdata   (coef_cfg_wdata),
    .coef_cfg_done    (coef_col_done),
    .coef_cfg_rdata   (coef_col_rdata),
    .out_ready        (out_ready),
    .pix_valid        (col_pix_valid),
    .pix_data         (col_pix_data),
    .pix_sof          (col_pix_sof),
    .pix_eof          (col_pix_eof),
    .pix_buf          (col_pix_buf),
    .active           (col_active)
  );

  // output stream
  logic frame_sent;
  logic out_active;

  gw_out_stream u_out_stream (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .pix_valid     (col_pix_valid),
    .pix_data      (col_pix_data),
    .pix_sof       (col_pix_sof),
    .pix_eof       (col_pix_eof),
    .pix_buf       (col_pix_buf),
    .out_ready     (out_ready),
    .hdr_sel       (out_hdr_sel),
    .hdr_scan_x    (out_scan_x),
    .hdr_scan_y    (out_scan_y),
    .hdr_seq       (out_seq),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .frame_sent    (frame_sent),
    .active        (out_active)
  );

  // register port, cfg_clk side
  logic        req_level;
  logic        cmd_write;
  logic [7:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        ack_level;
  logic [31:0] resp_rdata;

  gw_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_cfg_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .req_level  (req_level),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .ack_level  (ack_level),
    .resp_rdata (resp_rdata),
    .core_up    (rst_core_n)
  );

  // register file, core side
  gw_regs #(.TAPS(TAPS)) u_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .req_level       (req_level),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ack_level       (ack_level),
    .resp_rdata      (resp_rdata),
    .enable          (enable),
    .abort           (abort),
    .row_step        (row_step),
    .row_shear       (row_shear),
    .col_shear       (col_shear),
    .col_step        (col_step),
    .shift_x0        (shift_x0),
    .shift_y0        (shift_y0),
    .gain_xx         (gain_xx),
    .gain_xy         (gain_xy),
    .gain_yx         (gain_yx),
    .gain_yy         (gain_yy),
    .admit           (admit),
    .count_malformed (count_malformed),
    .count_no_buffer (count_no_buffer),
    .count_abort     (count_abort),
    .frame_sent      (frame_sent),
    .frames_in_count (frames_in_count),
    .receiving       (receiving),
    .buf_free        (buf_free),
    .row_active      (row_active),
    .col_active      (col_active),
    .out_active      (out_active),
    .coef_cfg_req    (coef_cfg_req),
    .coef_cfg_write  (coef_cfg_write),
    .coef_cfg_pass   (coef_cfg_pass),
    .coef_cfg_phase  (coef_cfg_phase),
    .coef_cfg_tap    (coef_cfg_tap),
    .coef_cfg_wdata  (coef_cfg_wdata),
    .coef_row_done   (coef_row_done),
    .coef_row_rdata  (coef_row_rdata),
    .coef_col_done   (coef_col_done),
    .coef_col_rdata  (coef_col_rdata)
  );

endmodule

module gangway_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic [63:0]  lane_s_data,
  input  logic [3:0]   lane_s_valid,
  input  logic [3:0]   lane_s_first,
  input  logic [3:0]   lane_s_last,
  output logic [63:0]  lane_n_data,
  output logic [3:0]   lane_n_valid,
  output logic [3:0]   lane_n_first,
  output logic [3:0]   lane_n_last,

  output logic [31:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tvalid,
  output logic [1:0]   m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic [1:0]   m_axis_tready,

  input  logic [1:0]   cfg_req,
  input  logic [1:0]   cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic [1:0]   cfg_ack,
  output logic [63:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // lanes between the two blocks, joined by abutment
  logic [63:0] lane_mid_data;
  logic [3:0]  lane_mid_valid;
  logic [3:0]  lane_mid_first;
  logic [3:0]  lane_mid_last;

  gangway_dcr u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .lane_s_data   (lane_s_data),
    .lane_s_valid  (lane_s_valid),
    .lane_s_first  (lane_s_first),
    .lane_s_last   (lane_s_last),
    .lane_n_data   (lane_mid_data),
    .lane_n_valid  (lane_mid_valid),
    .lane_n_first  (lane_mid_first),
    .lane_n_last   (lane_mid_last),
    .m_axis_tdata  (m_axis_tdata[15:0]),
    .m_axis_tvalid (m_axis_tvalid[0]),
    .m_axis_tlast  (m_axis_tlast[0]),
    .m_axis_tuser  (m_axis_tuser[0]),
    .m_axis_tready (m_axis_tready[0]),
    .cfg_req       (cfg_req[0]),
    .cfg_we        (cfg_we[0]),
    .cfg_addr      (cfg_addr[7:0]),
    .cfg_wdata     (cfg_wdata[31:0]),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[31:0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  gangway_dcr u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .lane_s_data   (lane_mid_data),
    .lane_s_valid  (lane_mid_valid),
    .lane_s_first  (lane_mid_first),
    .lane_s_last   (lane_mid_last),
    .lane_n_data   (lane_n_data),
    .lane_n_valid  (lane_n_valid),
    .lane_n_first  (lane_n_first),
    .lane_n_last   (lane_n_last),
    .m_axis_tdata  (m_axis_tdata[31:16]),
    .m_axis_tvalid (m_axis_tvalid[1]),
    .m_axis_tlast  (m_axis_tlast[1]),
    .m_axis_tuser  (m_axis_tuser[1]),
    .m_axis_tready (m_axis_tready[1]),
    .cfg_req       (cfg_req[1]),
    .cfg_we        (cfg_we[1]),
    .cfg_addr      (cfg_addr[15:8]),
    .cfg_wdata     (cfg_wdata[63:32]),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[63:32]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

endmodule

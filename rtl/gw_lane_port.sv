module gw_lane_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] lane_s_data,
  input  logic [3:0]  lane_s_valid,
  input  logic [3:0]  lane_s_first,
  input  logic [3:0]  lane_s_last,
  output logic [63:0] lane_n_data,
  output logic [3:0]  lane_n_valid,
  output logic [3:0]  lane_n_first,
  output logic [3:0]  lane_n_last,
  output logic        lane0_valid,
  output logic        lane0_first,
  output logic        lane0_last,
  output logic [15:0] lane0_data
);

  logic [47:0] north_data;
  logic [2:0]  north_valid;
  logic [2:0]  north_first;
  logic [2:0]  north_last;

  // lane 0 input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane0_first <= 1'b0;
      lane0_last  <= 1'b0;
    end else begin
      lane0_valid <= lane_s_valid[0];
      lane0_first <= lane_s_first[0];
      lane0_last  <= lane_s_last[0];
    end
  end

  always_ff @(posedge clk) begin
    lane0_data <= lane_s_data[15:0];
  end

  // feedthrough of lanes 1 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_valid <= 3'd0;
      north_first <= 3'd0;
      north_last  <= 3'd0;
    end else begin
      north_valid <= lane_s_valid[3:1];
      north_first <= lane_s_first[3:1];
      north_last  <= lane_s_last[3:1];
    end
  end

  always_ff @(posedge clk) begin
    north_data <= lane_s_data[63:16];
  end

  // north lane 3 is idle
  assign lane_n_data  = {16'd0, north_data};
  assign lane_n_valid = {1'b0, north_valid};
  assign lane_n_first = {1'b0, north_first};
  assign lane_n_last  = {1'b0, north_last};

endmodule

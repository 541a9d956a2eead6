module gw_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        req_level,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        ack_level,
  input  logic [31:0] resp_rdata,
  input  logic        core_up
);

  logic ack_seen;
  logic core_seen_up;

  gw_sync u_sync_ack (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  gw_sync u_sync_core_up (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_up),
    .q     (core_seen_up)
  );

  // A request is passed on only after the line has been low for three cycles with the core up. This
  // covers the synchronizers after this side's reset, and lets the core see the line low after its own.
  logic [1:0] settle;
  logic       settled;

  assign settled = settle == 2'd3;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (!core_seen_up) begin
      settle <= 2'd0;
    end else if (!req_level && !settled) begin
      settle <= settle + 2'd1;
    end
  end

  // handshake
  logic cut;
  logic take;

  assign take = cfg_req & ~req_level & ~cfg_ack & ~cut & core_seen_up & ~ack_seen & settled;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      cfg_ack   <= 1'b0;
      cut       <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (take) begin
      req_level <= 1'b1;
    end else if (req_level && !cfg_ack) begin
      if (ack_seen) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= resp_rdata;
      end else if (!core_seen_up) begin
        req_level <= 1'b0;
        cut       <= 1'b1;
      end
    end else if (cut) begin
      if (core_seen_up && !ack_seen) begin
        cut       <= 1'b0;
        cfg_ack   <= 1'b1;
        cfg_rdata <= 32'd0;
      end
    end else if (cfg_ack && !cfg_req) begin
      cfg_ack   <= 1'b0;
      req_level <= 1'b0;
    end
  end

  // held command, read by the core only while the request is up
  always_ff @(posedge cfg_clk) begin
    if (take) begin
      cmd_write <= cfg_we;
      cmd_addr  <= cfg_addr;
      cmd_wdata <= cfg_wdata;
    end
  end

endmodule

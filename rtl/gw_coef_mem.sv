module gw_coef_mem #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               read,
  input  logic [5:0]         read_phase,
  output logic [TAPS*16-1:0] coef,

  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic [5:0]         cfg_phase,
  input  logic [2:0]         cfg_tap,
  input  logic [15:0]        cfg_wdata,
  output logic               cfg_done,
  output logic [15:0]        cfg_rdata,
  output logic               cfg_busy
);

  localparam int LOW_TAPS  = (TAPS + 1) / 2;
  localparam int HIGH_TAPS = TAPS - LOW_TAPS;

  // configuration target
  logic       tap_valid;
  logic       tap_high;
  logic [1:0] lane;

  assign tap_valid = 32'(cfg_tap) < TAPS;
  assign tap_high  = 32'(cfg_tap) >= LOW_TAPS;
  assign lane      = tap_high ? 2'(32'(cfg_tap) - LOW_TAPS) : cfg_tap[1:0];

  // sram input registers
  logic        enable_low;
  logic        enable_high;
  logic        write;
  logic [5:0]  address;
  logic [15:0] write_data;
  logic [3:0]  write_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_low  <= 1'b0;
      enable_high <= 1'b0;
      write       <= 1'b0;
    end else if (cfg_req) begin
      enable_low  <= !cfg_write || (tap_valid && !tap_high);
      enable_high <= !cfg_write || (tap_valid && tap_high);
      write       <= cfg_write;
    end else begin
      enable_low  <= read;
      enable_high <= read;
      write       <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    address    <= cfg_req ? cfg_phase : read_phase;
    write_data <= cfg_wdata;
    write_lane <= 4'b0001 << lane;
  end

  logic [63:0] wmask;
  logic [63:0] rdata_low;
  logic [63:0] rdata_high;

  for (genvar j = 0; j < 4; j++) begin : g_mask
    assign wmask[16*j +: 16] = {16{write_lane[j]}};
  end

  gw_sram_64x64 u_lo (
    .clk    (clk),
    .enable (enable_low),
    .write  (write),
    .addr   (address),
    .wdata  ({4{write_data}}),
    .wmask  (wmask),
    .rdata  (rdata_low)
  );

  gw_sram_64x64 u_hi (
    .clk    (clk),
    .enable (enable_high),
    .write  (write),
    .addr   (address),
    .wdata  ({4{write_data}}),
    .wmask  (wmask),
    .rdata  (rdata_high)
  );

  // capture at the pins, used lanes only
  always_ff @(posedge clk) begin
    coef[16*LOW_TAPS-1:0] <= rdata_low[16*LOW_TAPS-1:0];
    coef[16*TAPS-1:16*LOW_TAPS] <= rdata_high[16*HIGH_TAPS-1:0];
  end

  // configuration sequence: request, sram access, capture, answer
  logic [2:0]  cfg_stage;
  logic [2:0]  read_tap;
  logic        read_zero;
  logic [15:0] tap_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stage <= 3'd0;
    end else begin
      cfg_stage <= {cfg_stage[1:0], cfg_req};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      read_tap  <= cfg_tap;
      read_zero <= cfg_write || !tap_valid;
    end
  end

  always_comb begin
    tap_word = 16'd0;
    for (int k = 0; k < TAPS; k++) begin
      if (32'(read_tap) == k) begin
        tap_word = coef[16*k +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= cfg_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_stage[2]) begin
      cfg_rdata <= read_zero ? 16'd0 : tap_word;
    end
  end

  assign cfg_busy = |cfg_stage;

endmodule

module gw_poly_filter #(
  parameter int TAPS         = 4,
  parameter int SAMPLE_WIDTH = 12,
  parameter int SHIFT        = 10,
  parameter int TAG_WIDTH    = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic                         in_valid,
  input  logic [TAPS*16-1:0]           in_coef,
  input  logic [TAPS*SAMPLE_WIDTH-1:0] in_sample,
  input  logic [TAG_WIDTH-1:0]         in_tag,
  output logic                         out_valid,
  output logic [15:0]                  out_data,
  output logic [TAG_WIDTH-1:0]         out_tag,
  output logic                         busy
);

  // a product fits in SAMPLE_WIDTH + 16 signed bits, and the sum of TAPS
  // products plus the rounding constant in $clog2(TAPS) more
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + 16;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + $clog2(TAPS);

  // multiply
  logic                                 product_valid;
  logic [TAG_WIDTH-1:0]                 product_tag;
  logic signed [PRODUCT_WIDTH-1:0]      product [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (enable) begin
      product_valid <= in_valid;
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [15:0]             coef;
    logic signed [SAMPLE_WIDTH:0]   sample;
    logic signed [PRODUCT_WIDTH-1:0] tap_product;

    assign coef         = in_coef[16*k +: 16];
    assign sample       = {1'b0, in_sample[SAMPLE_WIDTH*k +: SAMPLE_WIDTH]};
    assign tap_product = PRODUCT_WIDTH'(coef * sample);

    always_ff @(posedge clk) begin
      if (enable) begin
        product[k] <= tap_product;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      product_tag <= in_tag;
    end
  end

  // adder tree, with the rounding constant as one more term
  logic                         sum_valid;
  logic [TAG_WIDTH-1:0]         sum_tag;
  logic signed [SUM_WIDTH-1:0]  sum;
  logic signed [SUM_WIDTH-1:0]  total;

  always_comb begin
    total = SUM_WIDTH'(1) <<< (SHIFT - 1);
    for (int k = 0; k < TAPS; k++) begin
      total = total + SUM_WIDTH'(product[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (enable) begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      sum     <= total;
      sum_tag <= product_tag;
    end
  end

  // round and clamp to unsigned 12.4
  logic        negative;
  logic        overflow;
  logic [15:0] clamped;

  assign negative = sum[SUM_WIDTH-1];
  assign overflow = |sum[SUM_WIDTH-2:SHIFT+16];
  assign clamped  = negative ? 16'd0 : overflow ? 16'hffff : sum[SHIFT +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      out_data <= clamped;
      out_tag  <= sum_tag;
    end
  end

  assign busy = product_valid | sum_valid | out_valid;

endmodule

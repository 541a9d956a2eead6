module gw_cfg_word #(
  parameter int               WIDTH       = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  // The clock also runs during reset, so that a simulation that starts with the reset already low
  // still clears these flops.
  logic gated_clk;

  gw_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The flops hold the value relative to its reset value, so that every one of them resets to 0.
  logic [WIDTH-1:0] stored;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= wdata ^ RESET_VALUE;
    end
  end

  assign value = stored ^ RESET_VALUE;

endmodule

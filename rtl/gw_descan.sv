module gw_descan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hdr_valid,
  input  logic        hdr_is_y,
  input  logic [15:0] hdr_data,
  input  logic        hdr_buf,
  input  logic        drop,
  input  logic        drop_buf,
  input  logic [31:0] shift_x0,
  input  logic [31:0] shift_y0,
  input  logic [15:0] gain_xx,
  input  logic [15:0] gain_xy,
  input  logic [15:0] gain_yx,
  input  logic [15:0] gain_yy,
  input  logic [15:0] row_shear,
  output logic        terms_valid,
  output logic        terms_buf,
  output logic [31:0] row_start,
  output logic [31:0] col_start
);

  localparam int AccWidth = 46;

  function automatic logic signed [29:0] saturate(input logic signed [AccWidth-1:0] value);
    if (value > AccWidth'(signed'(30'sh1fff_ffff))) begin
      return 30'sh1fff_ffff;
    end else if (value < AccWidth'(signed'(30'sh2000_0000))) begin
      return 30'sh2000_0000;
    end else begin
      return value[29:0];
    end
  endfunction

  // sequence steps
  localparam logic [3:0] StepIdle   = 4'd0;
  localparam logic [3:0] StepXxSx   = 4'd1;
  localparam logic [3:0] StepXySy   = 4'd2;
  localparam logic [3:0] StepYxSx   = 4'd3;
  localparam logic [3:0] StepYySy   = 4'd4;
  localparam logic [3:0] StepTySum  = 4'd5;
  localparam logic [3:0] StepTy     = 4'd6;
  localparam logic [3:0] StepLow    = 4'd7;
  localparam logic [3:0] StepHigh   = 4'd8;
  localparam logic [3:0] StepShear  = 4'd9;
  localparam logic [3:0] StepRow    = 4'd10;

  logic [3:0]  step;
  logic        work_buf;
  logic [15:0] scan_x;
  logic [15:0] scan_y;

  logic start;
  logic cancel;

  assign start  = hdr_valid & hdr_is_y & ~(drop & drop_buf == hdr_buf);
  assign cancel = drop & drop_buf == work_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= StepIdle;
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= step == StepRow && !cancel && !start;
      if (start) begin
        step <= StepXxSx;
      end else if (cancel || step == StepRow) begin
        step <= StepIdle;
      end else if (step != StepIdle) begin
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      work_buf <= hdr_buf;
    end
  end

  // multiplier operands
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [31:0] product;
  logic signed [29:0] term_x;
  logic signed [29:0] term_y;

  always_comb begin
    case (step)
      StepXxSx: operand_a = gain_xx;
      StepXySy: operand_a = gain_xy;
      StepYxSx: operand_a = gain_yx;
      StepYySy: operand_a = gain_yy;
      default:  operand_a = row_shear;
    endcase
  end

  always_comb begin
    case (step)
      StepXxSx, StepYxSx: operand_b = scan_x;
      StepLow:            operand_b = term_y[15:0];
      default:            operand_b = scan_y;
    endcase
  end

  always_ff @(posedge clk) begin
    product <= operand_a * operand_b;
  end

  // scan words; scan y is reused for the high part of ty
  always_ff @(posedge clk) begin
    if (hdr_valid && !hdr_is_y) begin
      scan_x <= hdr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scan_y <= hdr_data;
    end else if (step == StepLow) begin
      scan_y <= 16'(signed'(term_y[29:16])) + 16'(term_y[15]);
    end
  end

  // accumulator
  logic signed [AccWidth-1:0] acc;
  logic signed [AccWidth-1:0] acc_base;
  logic signed [AccWidth-1:0] acc_addend;

  always_comb begin
    case (step)
      StepXySy: acc_base = AccWidth'(signed'(shift_x0));
      StepYySy: acc_base = AccWidth'(signed'(shift_y0));
      StepHigh: acc_base = '0;
      default:  acc_base = acc;
    endcase
  end

  assign acc_addend = (step == StepShear) ? AccWidth'(product) <<< 16 : AccWidth'(product);

  always_ff @(posedge clk) begin
    if (step == StepXySy || step == StepYxSx || step == StepYySy || step == StepTySum ||
        step == StepHigh || step == StepShear) begin
      acc <= acc_base + acc_addend;
    end
  end

  // terms; term_x ends as row_start
  logic signed [32:0] row_sum;

  assign row_sum = 33'(term_x) - 33'(acc >>> 14);

  always_ff @(posedge clk) begin
    if (step == StepYySy) begin
      term_x <= saturate(acc);
    end else if (step == StepRow) begin
      term_x <= saturate(AccWidth'(row_sum));
    end
  end

  always_ff @(posedge clk) begin
    if (step == StepTy) begin
      term_y <= saturate(acc);
    end
  end

  assign terms_buf = work_buf;
  assign row_start = 32'(term_x);
  assign col_start = 32'(term_y);

endmodule

module gw_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        admit,
  input  logic        admit_buf,
  input  logic [15:0] admit_seq,
  input  logic        hdr_valid,
  input  logic        hdr_is_y,
  input  logic [15:0] hdr_data,
  input  logic        hdr_buf,
  input  logic        terms_valid,
  input  logic        terms_buf,
  input  logic [31:0] terms_row_start,
  input  logic [31:0] terms_col_start,
  input  logic        drop,
  input  logic        drop_buf,
  input  logic        row_sel,
  output logic        row_terms_ready,
  output logic [31:0] row_start,
  input  logic        col_sel,
  output logic [31:0] col_start,
  input  logic        out_sel,
  output logic [15:0] out_scan_x,
  output logic [15:0] out_scan_y,
  output logic [15:0] out_seq
);

  logic [15:0] scan_x    [2];
  logic [15:0] scan_y    [2];
  logic [15:0] seq       [2];
  logic [31:0] row_value [2];
  logic [31:0] col_value [2];
  logic [1:0]  ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    logic mine_admit;
    logic mine_drop;
    logic mine_hdr;
    logic mine_terms;

    assign mine_admit = admit && admit_buf == 1'(entry);
    assign mine_drop  = drop && drop_buf == 1'(entry);
    assign mine_hdr   = hdr_valid && hdr_buf == 1'(entry);
    assign mine_terms = terms_valid && terms_buf == 1'(entry);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[entry] <= 1'b0;
      end else if (mine_admit || mine_drop) begin
        ready[entry] <= 1'b0;
      end else if (mine_terms) begin
        ready[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (mine_admit) begin
        seq[entry] <= admit_seq;
      end
      if (mine_hdr && !hdr_is_y) begin
        scan_x[entry] <= hdr_data;
      end
      if (mine_hdr && hdr_is_y) begin
        scan_y[entry] <= hdr_data;
      end
      if (mine_terms) begin
        row_value[entry] <= terms_row_start;
        col_value[entry] <= terms_col_start;
      end
    end

  end

  // read ports
  assign row_terms_ready = ready[row_sel];
  assign row_start       = row_value[row_sel];
  assign col_start       = col_value[col_sel];
  assign out_scan_x      = scan_x[out_sel];
  assign out_scan_y      = scan_y[out_sel];
  assign out_seq         = seq[out_sel];

endmodule

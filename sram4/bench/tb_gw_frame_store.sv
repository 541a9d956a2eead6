`timescale 1ns/1ps

module tb_gw_frame_store;

  localparam int CYCLES = 20000;

  real period_ns = 8.695;
  int seed = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        admit = 1'b0;
  logic        admit_buf = 1'b0;
  logic [15:0] admit_seq = 16'd0;
  logic        hdr_valid = 1'b0;
  logic        hdr_is_y = 1'b0;
  logic [15:0] hdr_data = 16'd0;
  logic        hdr_buf = 1'b0;
  logic        terms_valid = 1'b0;
  logic        terms_buf = 1'b0;
  logic [31:0] terms_row_start = 32'd0;
  logic [31:0] terms_col_start = 32'd0;
  logic        drop = 1'b0;
  logic        drop_buf = 1'b0;
  logic        row_sel = 1'b0;
  logic        row_terms_ready;
  logic [31:0] row_start;
  logic        col_sel = 1'b0;
  logic [31:0] col_start;
  logic        out_sel = 1'b0;
  logic [15:0] out_scan_x;
  logic [15:0] out_scan_y;
  logic [15:0] out_seq;

  gw_frame_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .admit           (admit),
    .admit_buf       (admit_buf),
    .admit_seq       (admit_seq),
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
    .row_sel         (row_sel),
    .row_terms_ready (row_terms_ready),
    .row_start       (row_start),
    .col_sel         (col_sel),
    .col_start       (col_start),
    .out_sel         (out_sel),
    .out_scan_x      (out_scan_x),
    .out_scan_y      (out_scan_y),
    .out_seq         (out_seq)
  );

  always #(period_ns / 2.0) clk = !clk;

  // reference: each entry's terms are ready from its terms event until that
  // entry is admitted again or dropped; each value holds its last write
  bit          ready [2];
  logic [15:0] seq [2];
  logic [15:0] scan_x [2];
  logic [15:0] scan_y [2];
  logic [31:0] row_value [2];
  logic [31:0] col_value [2];
  bit          known [2];
  int          errors = 0;
  int          checks = 0;
  int          drops_beside_ready = 0;

  task automatic expect_equal(input string what, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      errors++;
      if (errors <= 20) $display("ERROR at %0.3f ns: %s is %h, expected %h", $realtime, what, value, expected);
    end
  endtask

  task automatic check_outputs();
    expect_equal($sformatf("row_terms_ready of entry %0d", row_sel), row_terms_ready, ready[row_sel]);
    if (known[row_sel]) expect_equal($sformatf("row_start of entry %0d", row_sel), row_start, row_value[row_sel]);
    if (known[col_sel]) expect_equal($sformatf("col_start of entry %0d", col_sel), col_start, col_value[col_sel]);
    if (known[out_sel]) begin
      expect_equal($sformatf("out_scan_x of entry %0d", out_sel), out_scan_x, scan_x[out_sel]);
      expect_equal($sformatf("out_scan_y of entry %0d", out_sel), out_scan_y, scan_y[out_sel]);
      expect_equal($sformatf("out_seq of entry %0d", out_sel), out_seq, seq[out_sel]);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(negedge clk);
    for (int entry = 0; entry < 2; entry++) begin
      expect_equal($sformatf("row_terms_ready of entry %0d after reset", entry), 32'(ready[entry]), 32'd0);
    end

    // both entries are filled first, so that every value is known
    for (int entry = 0; entry < 2; entry++) begin
      admit = 1'b1;
      admit_buf = 1'(entry);
      admit_seq = 16'($urandom);
      hdr_valid = 1'b1;
      hdr_buf = 1'(entry);
      hdr_is_y = 1'b0;
      hdr_data = 16'($urandom);
      @(posedge clk);
      seq[entry] = admit_seq;
      scan_x[entry] = hdr_data;
      ready[entry] = 0;
      @(negedge clk);
      admit = 1'b0;
      hdr_is_y = 1'b1;
      hdr_data = 16'($urandom);
      terms_valid = 1'b1;
      terms_buf = 1'(entry);
      terms_row_start = $urandom;
      terms_col_start = $urandom;
      @(posedge clk);
      scan_y[entry] = hdr_data;
      row_value[entry] = terms_row_start;
      col_value[entry] = terms_col_start;
      ready[entry] = 1;
      known[entry] = 1;
      @(negedge clk);
      hdr_valid = 1'b0;
      terms_valid = 1'b0;
    end

    // random events on both entries, the selects changed between edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      automatic int event_kind = $urandom_range(0, 9);
      admit = event_kind == 0;
      drop = event_kind == 1;
      admit_buf = 1'($urandom);
      drop_buf = 1'($urandom);
      admit_seq = 16'($urandom);
      hdr_valid = $urandom_range(0, 3) == 0;
      hdr_buf = 1'($urandom);
      hdr_is_y = 1'($urandom);
      hdr_data = 16'($urandom);
      terms_valid = $urandom_range(0, 4) == 0;
      terms_buf = 1'($urandom);
      terms_row_start = $urandom;
      terms_col_start = $urandom;
      if (drop && ready[!drop_buf]) drops_beside_ready++;
      @(posedge clk);
      for (int entry = 0; entry < 2; entry++) begin
        automatic bit mine_admit = admit && admit_buf == 1'(entry);
        automatic bit mine_drop = drop && drop_buf == 1'(entry);
        if (mine_admit || mine_drop) ready[entry] = 0;
        else if (terms_valid && terms_buf == 1'(entry)) ready[entry] = 1;
        if (mine_admit) seq[entry] = admit_seq;
        if (hdr_valid && hdr_buf == 1'(entry) && !hdr_is_y) scan_x[entry] = hdr_data;
        if (hdr_valid && hdr_buf == 1'(entry) && hdr_is_y) scan_y[entry] = hdr_data;
        if (terms_valid && terms_buf == 1'(entry)) begin
          row_value[entry] = terms_row_start;
          col_value[entry] = terms_col_start;
        end
      end
      #(period_ns / 4.0);
      for (int select = 0; select < 2; select++) begin
        row_sel = 1'($urandom);
        col_sel = 1'($urandom);
        out_sel = 1'($urandom);
        #(period_ns / 8.0);
        check_outputs();
      end
      @(negedge clk);
    end

    if (drops_beside_ready == 0) begin
      errors++;
      $display("ERROR: no drop came while the other entry's terms were ready");
    end
    if (errors == 0) $display("BENCH PASS: %0d checks, %0d drops beside a ready entry", checks, drops_beside_ready);
    else $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

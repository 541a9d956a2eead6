module gangway_dcr (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire clk_leaf;
 wire stage;
 wire d_buffered;

 sg13g2_buf_4 clock_buffer (.A(clk), .X(clk_leaf));
 sg13g2_buf_1 input_buffer (.A(d), .X(d_buffered));
 sg13g2_dfrbpq_1 first (.CLK(clk_leaf), .D(d_buffered), .RESET_B(rst_n), .Q(stage));
 sg13g2_dfrbpq_1 second (.CLK(clk_leaf), .D(stage), .RESET_B(rst_n), .Q(q));
endmodule

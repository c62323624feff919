// Two flops of chain 0 behind a clock gate that scan_en does not open: broken
module chain (clk, rst_n, scan_en, scan_mode, scan_in, d, q, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 input d;
 output q;
 output [1:0] scan_out;

 wire gclk;
 wire n1;
 wire n2;
 wire n3;
 wire n5;
 wire n6;

 sg13g2_lgcp_1 g0 (.CLK(clk), .GATE(d), .GCLK(gclk));
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(n1));
 sg13g2_buf_2 b0 (.A(n1), .X(n2));
 sg13g2_sdfrbpq_1 f1 (.CLK(gclk), .D(n1), .RESET_B(rst_n), .SCD(n2), .SCE(scan_en), .Q(n3));
 sg13g2_sdfrbpq_1 f2 (.CLK(gclk), .D(n3), .RESET_B(rst_n), .SCD(n3), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 f3 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(n5));
 sg13g2_sdfrbpq_1 f4 (.CLK(clk), .D(n5), .RESET_B(rst_n), .SCD(n5), .SCE(scan_en), .Q(n6));
 sg13g2_and2_1 a0 (.A(n6), .B(n3), .X(q));
 assign scan_out[1] = n6;
endmodule

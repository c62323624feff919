module top (clk, rst_n, scan_en, scan_mode, scan_in, d, q, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [3:0] scan_in;
 input d;
 output [1:0] q;
 output [3:0] scan_out;

 wire n1;

 chain u_first (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[1:0]), .d(d), .q(n1), .scan_out(scan_out[1:0]));
 chain u_second (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in[3:2]), .d(n1), .q(q[1]), .scan_out(scan_out[3:2]));
 sg13g2_buf_2 b0 (.A(n1), .X(q[0]));
endmodule

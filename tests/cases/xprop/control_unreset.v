module control (clk, rst_n, in_valid, in_data, out_valid, out_data);
 input clk;
 input rst_n;
 input in_valid;
 input [1:0] in_data;
 output out_valid;
 output [1:0] out_data;

 wire high;
 wire toggle;
 wire next;

 sg13g2_tiehi t0 (.L_HI(high));
 sg13g2_dfrbpq_1 p0 (.CLK(clk), .D(next), .RESET_B(high), .Q(toggle));
 sg13g2_xor2_1 x0 (.A(toggle), .B(in_valid), .X(next));
 sg13g2_dfrbpq_1 v0 (.CLK(clk), .D(toggle), .RESET_B(rst_n), .Q(out_valid));
 sg13g2_dfrbpq_1 d0 (.CLK(clk), .D(in_data[0]), .RESET_B(high), .Q(out_data[0]));
 sg13g2_dfrbpq_1 d1 (.CLK(clk), .D(in_data[1]), .RESET_B(high), .Q(out_data[1]));
endmodule

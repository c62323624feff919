// Control flop behind a clock gate whose enable is never reset: unknown
module control (clk, rst_n, in_valid, in_data, out_valid, out_data);
 input clk;
 input rst_n;
 input in_valid;
 input [1:0] in_data;
 output out_valid;
 output [1:0] out_data;

 wire high;
 wire low;
 wire load;
 wire gclk;
 wire toggle;

 sg13g2_tiehi t0 (.L_HI(high));
 sg13g2_tielo t1 (.L_LO(low));
 sg13g2_dfrbpq_1 e0 (.CLK(clk), .D(in_data[0]), .RESET_B(high), .Q(load));
 sg13g2_slgcp_1 g0 (.CLK(clk), .GATE(load), .SCE(low), .GCLK(gclk));
 sg13g2_inv_1 i0 (.A(out_valid), .Y(toggle));
 sg13g2_dfrbpq_1 v0 (.CLK(gclk), .D(toggle), .RESET_B(rst_n), .Q(out_valid));
 sg13g2_dfrbpq_1 d0 (.CLK(clk), .D(in_data[0]), .RESET_B(high), .Q(out_data[0]));
 sg13g2_dfrbpq_1 d1 (.CLK(clk), .D(in_data[1]), .RESET_B(high), .Q(out_data[1]));
endmodule

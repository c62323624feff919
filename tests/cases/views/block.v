module view_block (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output [1:0] q;

  wire d0_buf;
  wire d1_buf;
  wire q0_reg;
  wire q1_reg;

  sg13g2_buf_1 u_in0 (.A(d[0]), .X(d0_buf));
  sg13g2_buf_1 u_in1 (.A(d[1]), .X(d1_buf));
  sg13g2_dfrbpq_1 u_reg0 (.CLK(clk), .D(d0_buf), .RESET_B(rst_n), .Q(q0_reg));
  sg13g2_dfrbpq_1 u_reg1 (.CLK(clk), .D(d1_buf), .RESET_B(rst_n), .Q(q1_reg));
  sg13g2_buf_1 u_out0 (.A(q0_reg), .X(q[0]));
  sg13g2_buf_1 u_out1 (.A(q1_reg), .X(q[1]));
endmodule

// Clock gate

module fpe_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Hold the gate open in scan shift through the cell's test enable
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule

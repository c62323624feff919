// Open clock gate for proofs

module fpe_clkgate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Pass the clock. The proofs read only registers on the free clock, and
  // the solver steps every register on one clock anyway.
  assign gclk = clk;

endmodule

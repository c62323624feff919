// One reset brought into one clock: a two-flop synchronizer without a reset
// of its own, whose first stage alone samples the raw port
module fpe_rst_clocked (
  input  logic clk,
  input  logic rst_n,
  output logic q
);

  fpe_sync u_release (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (q)
  );

endmodule

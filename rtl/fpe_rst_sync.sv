// Reset synchronizer

module fpe_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  // Assert at once, release after two edges
  fpe_sync u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Hand the raw reset to the tester in scan mode
  assign rst_n_out = scan_mode ? rst_n : released;

endmodule

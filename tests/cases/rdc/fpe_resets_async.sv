// Reset distribution in which the raw resets clear the synchronizers at once (bad input)

module fpe_resets (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic axil_rst_n,
  output logic cross_clk_rst_n,
  output logic cross_axil_rst_n
);

  logic either_rst_n;

  // Own domains
  fpe_rst_sync u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  fpe_rst_sync u_axil (
    .clk       (axil_clk),
    .rst_n     (axil_aresetn),
    .scan_mode (scan_mode),
    .rst_n_out (axil_rst_n)
  );

  // Both halves of the clk and axil_clk crossings
  assign either_rst_n = rst_n & axil_aresetn;

  fpe_rst_sync u_cross_clk (
    .clk       (clk),
    .rst_n     (either_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_clk_rst_n)
  );

  fpe_rst_sync u_cross_axil (
    .clk       (axil_clk),
    .rst_n     (either_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cross_axil_rst_n)
  );

endmodule

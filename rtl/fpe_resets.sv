// Reset distribution
//
// Every reset that leaves this module asserts and releases on an edge of its
// own clock. A raw reset port reaches only the first stage of a two-flop
// synchronizer, so its asynchronous assertion never reaches, inside a clock
// cycle, a register, a clock-gate enable or an output that this reset does
// not clear. Each reset asserts at the second or third rising edge of its
// clock after the port falls, and releases at the second rising edge after
// the port rises, as before. Scan mode hands the raw resets to the tester.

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

  logic core_in_clk;
  logic axil_in_clk;
  logic axil_in_axil;
  logic core_in_axil;

  // rst_n in clk, and axil_aresetn in axil_clk: the own domains
  fpe_rst_clocked u_core (
    .clk   (clk),
    .rst_n (rst_n),
    .q     (core_in_clk)
  );

  fpe_rst_clocked u_axil (
    .clk   (axil_clk),
    .rst_n (axil_aresetn),
    .q     (axil_in_axil)
  );

  // axil_aresetn in clk, and rst_n in axil_clk, for the two halves of every
  // signal that crosses between clk and axil_clk
  fpe_rst_clocked u_cross_clk (
    .clk   (clk),
    .rst_n (axil_aresetn),
    .q     (axil_in_clk)
  );

  fpe_rst_clocked u_cross_axil (
    .clk   (axil_clk),
    .rst_n (rst_n),
    .q     (core_in_axil)
  );

  assign core_rst_n = scan_mode ? rst_n : core_in_clk;
  assign axil_rst_n = scan_mode ? axil_aresetn : axil_in_axil;

  // Either reset clears both halves of the crossings. Both inputs of each
  // AND are registers of the same clock.
  assign cross_clk_rst_n = scan_mode ? (rst_n & axil_aresetn) : (core_in_clk & axil_in_clk);
  assign cross_axil_rst_n = scan_mode ? (rst_n & axil_aresetn) : (axil_in_axil & core_in_axil);

endmodule

// List buffer SRAM, 256 x 64

module fpe_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] sram_dout;
  logic        read_q;
  logic        capture_clk;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Note each edge that changes the macro output
  // The output changes on a read, and on a memory-test access with the read
  // enable set, and holds otherwise.
  always_ff @(posedge clk)
    read_q <= bist_en ? bist_men && bist_ren : en && !we;

  // Capture the macro output
  // The clock-to-output of the macro leaves no room for logic in front of
  // this register, so it is gated on its clock instead of given an enable.
  // It loads only in the cycle after a read, since the output it would take
  // in any other cycle equals what it already holds.
  fpe_clkgate u_capture_gate (
    .clk     (clk),
    .en      (read_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk)
    dout <= sram_dout;

endmodule

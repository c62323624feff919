// Memory test case: TAP, controller and SRAMs

module bist_case (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_aresetn,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic         mbist_run;
  logic         mbist_active;
  logic         mbist_done;
  logic [11:0]  mbist_fail;
  logic [11:0]  bist_en;
  logic [11:0]  bist_men;
  logic [11:0]  bist_wen;
  logic [11:0]  bist_ren;
  logic [7:0]   bist_addr;
  logic [11:0]  bist_bit;
  logic [511:0] list_raw;
  logic [191:0] buf_raw;
  logic [511:0] list_dout;
  logic [191:0] buf_dout;
  logic         read_q;

  // Tie off the functional outputs
  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = 64'd0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = 2'd0;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = 32'd0;
  assign s_axil_rresp = 2'd0;
  assign s_axil_rvalid = 1'b0;
  assign scan_out = 12'd0;

  fpe_tap u_tap (
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_active (mbist_active),
    .mbist_fail   (mbist_fail)
  );

  fpe_mbist u_mbist (
    .clk        (clk),
    .core_rst_n (rst_n),
    .run        (mbist_run),
    .active     (mbist_active),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .list_dout  (list_dout),
    .buf_dout   (buf_dout)
  );

  // SRAMs under the names that they have in the top's netlist
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_a_word0.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[63:0]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[0]),
    .A_BIST_MEN(bist_men[0]), .A_BIST_WEN(bist_wen[0]), .A_BIST_REN(bist_ren[0]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[0]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_a_word1.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[127:64]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[1]),
    .A_BIST_MEN(bist_men[1]), .A_BIST_WEN(bist_wen[1]), .A_BIST_REN(bist_ren[1]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[1]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_a_word2.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[191:128]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[2]),
    .A_BIST_MEN(bist_men[2]), .A_BIST_WEN(bist_wen[2]), .A_BIST_REN(bist_ren[2]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[2]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_a_word3.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[255:192]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[3]),
    .A_BIST_MEN(bist_men[3]), .A_BIST_WEN(bist_wen[3]), .A_BIST_REN(bist_ren[3]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[3]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_b_word0.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[319:256]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[4]),
    .A_BIST_MEN(bist_men[4]), .A_BIST_WEN(bist_wen[4]), .A_BIST_REN(bist_ren[4]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[4]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_b_word1.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[383:320]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[5]),
    .A_BIST_MEN(bist_men[5]), .A_BIST_WEN(bist_wen[5]), .A_BIST_REN(bist_ren[5]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[5]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_b_word2.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[447:384]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[6]),
    .A_BIST_MEN(bist_men[6]), .A_BIST_WEN(bist_wen[6]), .A_BIST_REN(bist_ren[6]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[6]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_list_buf.u_bank_b_word3.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(64'd0), .A_DLY(1'b1),
    .A_DOUT(list_raw[511:448]), .A_BM({64{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[7]),
    .A_BIST_MEN(bist_men[7]), .A_BIST_WEN(bist_wen[7]), .A_BIST_REN(bist_ren[7]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_bit[7]}}), .A_BIST_BM({64{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_tgt_buf.u_low.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(48'd0), .A_DLY(1'b1),
    .A_DOUT(buf_raw[47:0]), .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[8]),
    .A_BIST_MEN(bist_men[8]), .A_BIST_WEN(bist_wen[8]), .A_BIST_REN(bist_ren[8]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({48{bist_bit[8]}}), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_tgt_buf.u_high.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(48'd0), .A_DLY(1'b1),
    .A_DOUT(buf_raw[95:48]), .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[9]),
    .A_BIST_MEN(bist_men[9]), .A_BIST_WEN(bist_wen[9]), .A_BIST_REN(bist_ren[9]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({48{bist_bit[9]}}), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_res_buf.u_low.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(48'd0), .A_DLY(1'b1),
    .A_DOUT(buf_raw[143:96]), .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[10]),
    .A_BIST_MEN(bist_men[10]), .A_BIST_WEN(bist_wen[10]), .A_BIST_REN(bist_ren[10]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({48{bist_bit[10]}}), .A_BIST_BM({48{1'b1}})
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_res_buf.u_high.u_sram  (
    .A_CLK(clk), .A_MEN(1'b0), .A_WEN(1'b0), .A_REN(1'b0), .A_ADDR(8'd0), .A_DIN(48'd0), .A_DLY(1'b1),
    .A_DOUT(buf_raw[191:144]), .A_BM({48{1'b1}}), .A_BIST_CLK(clk), .A_BIST_EN(bist_en[11]),
    .A_BIST_MEN(bist_men[11]), .A_BIST_WEN(bist_wen[11]), .A_BIST_REN(bist_ren[11]), .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({48{bist_bit[11]}}), .A_BIST_BM({48{1'b1}})
  );

  // Capture the outputs in the cycle after a read
  always_ff @(posedge clk)
    read_q <= bist_en[0] && bist_men[0] && bist_ren[0];

  always_ff @(posedge clk) begin
    if (read_q) begin
      list_dout <= list_raw;
      buf_dout <= buf_raw;
    end
  end

endmodule

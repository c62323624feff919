// Lochan-FPE top level

module fpe_top (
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  // Resets
  logic              core_rst_n;
  logic              axil_rst_n;
  logic              cross_clk_rst_n;
  logic              cross_axil_rst_n;

  // Registers and status
  logic              ctrl_enable;
  logic [31:0]       eps2;
  logic              err_valid;
  logic [3:0]        err_code;
  logic              group_sent;
  logic              terms_valid;
  logic [15:0]       terms_add;
  logic              core_ready;
  logic              busy;
  logic [1:0]        bank_full;
  logic [7:0]        tgt_groups;
  logic [7:0]        res_groups;

  // Memory test
  logic              mbist_run;
  logic              mbist_done;
  logic              mbist_active;
  logic [11:0]       mbist_fail;
  logic [11:0]       bist_en;
  logic [11:0]       bist_men;
  logic [11:0]       bist_wen;
  logic [11:0]       bist_ren;
  logic [7:0]        bist_addr;
  logic [11:0]       bist_bit;

  // Header cycle of the input stream
  logic              in_header;

  // List buffer
  logic              list_alloc;
  logic [7:0]        list_alloc_tag;
  logic [31:0]       list_alloc_eps2;
  logic [8:0]        list_alloc_particles;
  logic [7:0]        list_alloc_last;
  logic              list_alloc_empty;
  logic              list_alloc_dropped;
  logic              list_close;
  logic              list_abort;
  logic              list_fill_free;
  logic              list_wr_en;
  logic [1:0]        list_wr_word;
  logic [7:0]        list_wr_addr;
  logic [63:0]       list_wr_data;
  logic [1:0]        list_owned;
  logic [1:0]        list_complete;
  logic [1:0][8:0]   list_particles;
  logic [1:0][7:0]   list_last;
  logic [1:0]        list_empty;
  logic [1:0][7:0]   list_tag;
  logic [1:0][31:0]  list_eps2;
  logic [1:0]        list_dropped;
  logic              list_release;
  logic              list_release_bank;
  logic              list_rd_en;
  logic              list_rd_cell;
  logic              list_rd_bank;
  logic [7:0]        list_rd_addr;
  logic [511:0]      list_dout;

  // Target buffer
  logic              tgt_wr_en;
  logic [95:0]       tgt_wr_data;
  logic              tgt_commit;
  logic              tgt_rollback;
  logic              tgt_room;
  logic              tgt_tag_write;
  logic [7:0]        tgt_tag;
  logic              tgt_pair;
  logic [7:0]        tgt_head_tag;
  logic              tgt_waiting;
  logic              tgt_rd_req;
  logic              tgt_rd_grant;
  logic [95:0]       tgt_dout;

  // Result buffer
  logic              res_room;
  logic              res_pending;
  logic              res_window;
  logic              res_reserve;
  logic [7:0]        res_reserve_tag;
  logic              res_reserve_dropped;
  logic              res_wr_en;
  logic [7:0]        res_wr_addr;
  logic [95:0]       res_wr_data;
  logic              res_group_done;
  logic              res_rd_req;
  logic [7:0]        res_rd_addr_low;
  logic [7:0]        res_rd_addr_high;
  logic              res_rd_grant;
  logic [95:0]       res_dout;
  logic              res_ready;
  logic [7:0]        res_head_tag;
  logic              res_head_dropped;
  logic              res_header_taken;

  // Partition ports
  logic [3:0]        bc_valid;
  logic [1:0]        west_kind;
  logic              west_first;
  logic              west_last;
  logic [2:0]        west_slot;
  logic [223:0]      west_data;
  logic [1:0]        east_kind;
  logic              east_first;
  logic              east_last;
  logic [2:0]        east_slot;
  logic [223:0]      east_data;
  logic [3:0]        rs_valid;
  logic [3:0][47:0]  rs_sum;
  logic [3:0][7:0]   rs_exp;
  logic [3:0][2:0]   rs_slot;
  logic [3:0][1:0]   rs_axis;

  // Reset synchronizers
  fpe_resets u_resets (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_n),
    .axil_aresetn     (axil_aresetn),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .axil_rst_n       (axil_rst_n),
    .cross_clk_rst_n  (cross_clk_rst_n),
    .cross_axil_rst_n (cross_axil_rst_n)
  );

  // Control and status registers
  fpe_regs u_regs (
    .axil_clk         (axil_clk),
    .clk              (clk),
    .axil_rst_n       (axil_rst_n),
    .core_rst_n       (core_rst_n),
    .cross_axil_rst_n (cross_axil_rst_n),
    .cross_clk_rst_n  (cross_clk_rst_n),
    .scan_en          (scan_en),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .ctrl_enable      (ctrl_enable),
    .eps2             (eps2),
    .err_valid        (err_valid),
    .err_code         (err_code),
    .group_sent       (group_sent),
    .terms_valid      (terms_valid),
    .terms_add        (terms_add),
    .core_ready       (core_ready),
    .busy             (busy),
    .bank_full        (bank_full),
    .bist_active      (mbist_active),
    .tgt_groups       (tgt_groups),
    .res_groups       (res_groups)
  );

  // TAP and memory test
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
    .core_rst_n (core_rst_n),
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
    .buf_dout   ({res_dout, tgt_dout})
  );

  // Input stream
  fpe_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .ctrl_enable    (ctrl_enable),
    .eps2           (eps2),
    .bist_active    (mbist_active),
    .core_ready     (core_ready),
    .err_valid      (err_valid),
    .err_code       (err_code),
    .header         (in_header),
    .list_alloc     (list_alloc),
    .list_tag       (list_alloc_tag),
    .list_eps2      (list_alloc_eps2),
    .list_particles (list_alloc_particles),
    .list_last      (list_alloc_last),
    .list_empty     (list_alloc_empty),
    .list_dropped   (list_alloc_dropped),
    .list_close     (list_close),
    .list_abort     (list_abort),
    .list_fill_free (list_fill_free),
    .list_wr_en     (list_wr_en),
    .list_wr_word   (list_wr_word),
    .list_wr_addr   (list_wr_addr),
    .list_wr_data   (list_wr_data),
    .tgt_wr_en      (tgt_wr_en),
    .tgt_wr_data    (tgt_wr_data),
    .tgt_commit     (tgt_commit),
    .tgt_rollback   (tgt_rollback),
    .tgt_room       (tgt_room),
    .tgt_tag_write  (tgt_tag_write),
    .tgt_tag        (tgt_tag),
    .tgt_pair       (tgt_pair),
    .tgt_head_tag   (tgt_head_tag),
    .tgt_waiting    (tgt_waiting)
  );

  // List banks
  fpe_list_buf u_list_buf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .header          (in_header),
    .alloc           (list_alloc),
    .alloc_tag       (list_alloc_tag),
    .alloc_eps2      (list_alloc_eps2),
    .alloc_particles (list_alloc_particles),
    .alloc_last      (list_alloc_last),
    .alloc_empty     (list_alloc_empty),
    .alloc_dropped   (list_alloc_dropped),
    .close           (list_close),
    .abort           (list_abort),
    .fill_free       (list_fill_free),
    .wr_en           (list_wr_en),
    .wr_word         (list_wr_word),
    .wr_addr         (list_wr_addr),
    .wr_data         (list_wr_data),
    .owned           (list_owned),
    .complete        (list_complete),
    .particles       (list_particles),
    .last            (list_last),
    .empty           (list_empty),
    .tag             (list_tag),
    .eps2            (list_eps2),
    .dropped         (list_dropped),
    .release_en      (list_release),
    .release_bank    (list_release_bank),
    .rd_en           (list_rd_en),
    .rd_cell         (list_rd_cell),
    .rd_bank         (list_rd_bank),
    .rd_addr         (list_rd_addr),
    .dout            (list_dout),
    .bist_en         (bist_en[7:0]),
    .bist_men        (bist_men[7:0]),
    .bist_wen        (bist_wen[7:0]),
    .bist_ren        (bist_ren[7:0]),
    .bist_addr       (bist_addr),
    .bist_bit        (bist_bit[7:0])
  );

  // Target groups
  fpe_tgt_buf u_tgt_buf (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .wr_en     (tgt_wr_en),
    .wr_data   (tgt_wr_data),
    .commit    (tgt_commit),
    .rollback  (tgt_rollback),
    .room      (tgt_room),
    .header    (in_header),
    .tag_write (tgt_tag_write),
    .tag_in    (tgt_tag),
    .pair      (tgt_pair),
    .head_tag  (tgt_head_tag),
    .waiting   (tgt_waiting),
    .groups    (tgt_groups),
    .rd_req    (tgt_rd_req),
    .rd_grant  (tgt_rd_grant),
    .dout      (tgt_dout),
    .bist_en   (bist_en[9:8]),
    .bist_men  (bist_men[9:8]),
    .bist_wen  (bist_wen[9:8]),
    .bist_ren  (bist_ren[9:8]),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit[9:8])
  );

  // Entry sequencer and spine
  fpe_bcast u_bcast (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .list_owned        (list_owned),
    .list_complete     (list_complete),
    .list_particles    (list_particles),
    .list_last         (list_last),
    .list_empty        (list_empty),
    .list_tag          (list_tag),
    .list_eps2         (list_eps2),
    .list_dropped      (list_dropped),
    .list_release      (list_release),
    .list_release_bank (list_release_bank),
    .list_rd_en        (list_rd_en),
    .list_rd_cell      (list_rd_cell),
    .list_rd_bank      (list_rd_bank),
    .list_rd_addr      (list_rd_addr),
    .list_dout         (list_dout),
    .tgt_rd_req        (tgt_rd_req),
    .tgt_rd_grant      (tgt_rd_grant),
    .tgt_dout          (tgt_dout),
    .res_room          (res_room),
    .res_window        (res_window),
    .res_reserve       (res_reserve),
    .res_tag           (res_reserve_tag),
    .res_dropped       (res_reserve_dropped),
    .terms_valid       (terms_valid),
    .terms_add         (terms_add),
    .bc_valid          (bc_valid),
    .west_kind         (west_kind),
    .west_first        (west_first),
    .west_last         (west_last),
    .west_slot         (west_slot),
    .west_data         (west_data),
    .east_kind         (east_kind),
    .east_first        (east_first),
    .east_last         (east_last),
    .east_slot         (east_slot),
    .east_data         (east_data)
  );

  // Partitions, west pair
  fpe_part u_part0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_valid  (bc_valid[0]),
    .bc_kind   (west_kind),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_slot   (west_slot),
    .bc_data   (west_data),
    .rs_valid  (rs_valid[0]),
    .rs_sum    (rs_sum[0]),
    .rs_exp    (rs_exp[0]),
    .rs_slot   (rs_slot[0]),
    .rs_axis   (rs_axis[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  fpe_part u_part2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_valid  (bc_valid[2]),
    .bc_kind   (west_kind),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_slot   (west_slot),
    .bc_data   (west_data),
    .rs_valid  (rs_valid[2]),
    .rs_sum    (rs_sum[2]),
    .rs_exp    (rs_exp[2]),
    .rs_slot   (rs_slot[2]),
    .rs_axis   (rs_axis[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  // Partitions, east pair
  fpe_part u_part1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_valid  (bc_valid[1]),
    .bc_kind   (east_kind),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_slot   (east_slot),
    .bc_data   (east_data),
    .rs_valid  (rs_valid[1]),
    .rs_sum    (rs_sum[1]),
    .rs_exp    (rs_exp[1]),
    .rs_slot   (rs_slot[1]),
    .rs_axis   (rs_axis[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  fpe_part u_part3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bc_valid  (bc_valid[3]),
    .bc_kind   (east_kind),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_slot   (east_slot),
    .bc_data   (east_data),
    .rs_valid  (rs_valid[3]),
    .rs_sum    (rs_sum[3]),
    .rs_exp    (rs_exp[3]),
    .rs_slot   (rs_slot[3]),
    .rs_axis   (rs_axis[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in[11:10]),
    .scan_out  (scan_out[11:10])
  );

  // Top-level chains are stitched in the flow
  assign scan_out[3:0] = 4'b0000;

  // Result drain and FP32 conversion
  fpe_drain u_drain (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rs_valid   (rs_valid),
    .rs_sum     (rs_sum),
    .rs_exp     (rs_exp),
    .rs_slot    (rs_slot),
    .rs_axis    (rs_axis),
    .wr_en      (res_wr_en),
    .wr_addr    (res_wr_addr),
    .wr_data    (res_wr_data),
    .group_done (res_group_done)
  );

  // Result groups
  fpe_res_buf u_res_buf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .reserve_window  (res_window),
    .reserve         (res_reserve),
    .reserve_tag     (res_reserve_tag),
    .reserve_dropped (res_reserve_dropped),
    .room            (res_room),
    .pending         (res_pending),
    .wr_en           (res_wr_en),
    .wr_addr         (res_wr_addr),
    .wr_data         (res_wr_data),
    .group_done      (res_group_done),
    .rd_req          (res_rd_req),
    .rd_addr_low     (res_rd_addr_low),
    .rd_addr_high    (res_rd_addr_high),
    .rd_grant        (res_rd_grant),
    .dout            (res_dout),
    .ready           (res_ready),
    .head_tag        (res_head_tag),
    .head_dropped    (res_head_dropped),
    .header_taken    (res_header_taken),
    .group_sent      (group_sent),
    .groups          (res_groups),
    .bist_en         (bist_en[11:10]),
    .bist_men        (bist_men[11:10]),
    .bist_wen        (bist_wen[11:10]),
    .bist_ren        (bist_ren[11:10]),
    .bist_addr       (bist_addr),
    .bist_bit        (bist_bit[11:10])
  );

  // Output stream
  fpe_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .group_ready   (res_ready),
    .head_tag      (res_head_tag),
    .head_dropped  (res_head_dropped),
    .header_taken  (res_header_taken),
    .rd_req        (res_rd_req),
    .rd_addr_low   (res_rd_addr_low),
    .rd_addr_high  (res_rd_addr_high),
    .rd_grant      (res_rd_grant),
    .dout          (res_dout),
    .group_sent    (group_sent)
  );

  // Status for the registers
  // A list counts as busy from its last beat until its result packet has
  // left, so a complete list that waits for its start is busy too.
  assign busy = res_pending || list_complete != 2'b00;
  assign bank_full = list_owned;

endmodule

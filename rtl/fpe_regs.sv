// AXI4-Lite registers

module fpe_regs (
  input  logic        axil_clk,
  input  logic        clk,
  input  logic        axil_rst_n,
  input  logic        core_rst_n,
  input  logic        cross_axil_rst_n,
  input  logic        cross_clk_rst_n,
  input  logic        scan_en,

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

  output logic        ctrl_enable,
  output logic [31:0] eps2,

  input  logic        err_valid,
  input  logic [3:0]  err_code,
  input  logic        group_sent,
  input  logic        terms_valid,
  input  logic [15:0] terms_add,

  input  logic        core_ready,
  input  logic        busy,
  input  logic [1:0]  bank_full,
  input  logic        bist_active,
  input  logic [7:0]  tgt_groups,
  input  logic [7:0]  res_groups
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EPS2 = 12'h010;
  localparam logic [11:0] ADDR_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_TERMS_LO = 12'h018;
  localparam logic [11:0] ADDR_TERMS_HI = 12'h01C;
  localparam logic [11:0] ADDR_ERRORS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4650_4531;
  localparam logic [31:0] EPS2_RESET = 32'h3380_0000;
  localparam logic [3:0] SLOTS_FIELD = 4'(fpe_pkg::SLOTS);
  localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'd256, 8'd0, 4'd4, SLOTS_FIELD};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // axil_clk domain
  logic        write_seen_q;
  logic        write_ready;
  logic        write_accept;
  logic        write_legal;
  logic        ctrl_write;
  logic        eps2_write;
  logic        clear_write;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic        read_ready;
  logic        read_accept;
  logic [31:0] read_value;
  logic        read_legal;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        enable_q;
  logic [31:0] eps2_q;
  logic        clear_request_q;
  logic [31:0] terms_high_q;
  logic        write_clk;
  logic        read_clk;

  // clk domain
  logic        clear_seen_q;
  logic        clear_done_q;
  logic        clear_now;
  logic [31:0] groups_q;
  logic        group_sent_q;
  logic [63:0] terms_q;
  logic [16:0] terms_low_sum;
  logic [2:0]  terms_carry;
  logic [47:0] terms_upper_next;
  logic [1:0]  terms_full_q;
  logic [15:0] error_count_q;
  logic [3:0]  error_last_q;
  logic        groups_clk;
  logic        terms_clk;
  logic        errors_clk;

  // Write channel

  // Sample the request without a reset, so that a write offered in the
  // first cycle after reset is already seen when the slave opens in the
  // second. AXI keeps both valids high until the handshake.
  always_ff @(posedge axil_clk) begin
    write_seen_q <= s_axil_awvalid & s_axil_wvalid;
  end

  // Open only when both halves of the crossing are out of reset. Both
  // resets change on axil_clk edges, so the readies do too.
  assign write_ready = axil_rst_n & cross_axil_rst_n & ~bvalid_q & write_seen_q;
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;

  // Decode the write
  always_comb begin
    write_legal = 1'b0;
    ctrl_write = 1'b0;
    eps2_write = 1'b0;
    case (s_axil_awaddr)
      ADDR_CTRL: begin
        write_legal = 1'b1;
        ctrl_write = write_accept;
      end
      ADDR_EPS2: begin
        write_legal = 1'b1;
        eps2_write = write_accept;
      end
      default: begin
        write_legal = 1'b0;
      end
    endcase
  end

  assign clear_write = ctrl_write & s_axil_wstrb[0] & s_axil_wdata[1];

  // Write response
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (write_accept) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_legal ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // Gate the control registers to offered writes
  // This gate and the read gate stop axil_clk, the clock of the registers
  // that they serve. Every gate here also opens in reset, because a
  // simulator applies an asynchronous reset only on an edge of the clock or
  // the reset, and one that is low from the start would never arrive.
  fpe_clkgate u_write_gate (
    .clk     (axil_clk),
    .en      (write_seen_q || !axil_rst_n),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // Control registers
  always_ff @(posedge write_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      enable_q <= 1'b1;
    end else if (ctrl_write && s_axil_wstrb[0]) begin
      enable_q <= s_axil_wdata[0];
    end
  end

  always_ff @(posedge write_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      eps2_q <= EPS2_RESET;
    end else if (eps2_write) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (s_axil_wstrb[lane]) begin
          eps2_q[8*lane +: 8] <= s_axil_wdata[8*lane +: 8];
        end
      end
    end
  end

  assign ctrl_enable = enable_q;
  assign eps2 = eps2_q;

  // Read channel
  assign read_ready = axil_rst_n & cross_axil_rst_n & ~rvalid_q;
  assign s_axil_arready = read_ready;
  assign read_accept = read_ready & s_axil_arvalid;

  // Select the read value. Counters and status come straight from clk
  // registers, which is safe because axil_clk is timed as a divided clk.
  always_comb begin
    read_legal = 1'b1;
    case (s_axil_araddr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CTRL: read_value = {31'd0, enable_q};
      ADDR_STATUS: read_value = {8'd0, res_groups, tgt_groups, 3'd0, bist_active, bank_full, busy, core_ready};
      ADDR_EPS2: read_value = eps2_q;
      ADDR_GROUPS: read_value = groups_q;
      ADDR_TERMS_LO: read_value = terms_q[31:0];
      ADDR_TERMS_HI: read_value = terms_high_q;
      ADDR_ERRORS: read_value = {4'd0, error_last_q, 8'd0, error_count_q};
      default: begin
        read_value = 32'd0;
        read_legal = 1'b0;
      end
    endcase
  end

  // Read response
  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      rvalid_q <= 1'b0;
    end else if (read_accept) begin
      rvalid_q <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // Gate the read data and the TERMS high word to read requests and writes
  // A write can clear the high word, so offered writes open this gate too.
  fpe_clkgate u_read_gate (
    .clk     (axil_clk),
    .en      (s_axil_arvalid || write_seen_q || !axil_rst_n || !cross_axil_rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else if (read_accept) begin
      rresp_q <= read_legal ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= read_value;
    end
  end

  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  // Latch the high word of TERMS
  always_ff @(posedge read_clk or negedge cross_axil_rst_n) begin
    if (!cross_axil_rst_n) begin
      terms_high_q <= 32'd0;
    end else if (clear_write) begin
      terms_high_q <= 32'd0;
    end else if (read_accept && s_axil_araddr == ADDR_TERMS_LO) begin
      terms_high_q <= terms_q[63:32];
    end
  end

  // CLEAR crossing, axil_clk half. The request is a level held until the
  // clk half has taken it, and a new CLEAR cannot be accepted before the
  // clk half has dropped it again.
  always_ff @(posedge axil_clk or negedge cross_axil_rst_n) begin
    if (!cross_axil_rst_n) begin
      clear_request_q <= 1'b0;
    end else if (clear_write) begin
      clear_request_q <= 1'b1;
    end else if (clear_seen_q) begin
      clear_request_q <= 1'b0;
    end
  end

  // Check that a CLEAR never meets a handshake in progress
  always @(posedge axil_clk) begin
    assert (!(clear_write && (clear_request_q || clear_seen_q)));
  end

  // CLEAR crossing, clk half. Every reset asserts on an edge of its clock
  // (fpe_resets), so a reset of either half changes clear_now and the
  // counters' gate enables only at a clk edge, and a CLEAR clears every
  // counter or none. The done flag resets to 1, so a reset can end a clear
  // but never start one.
  always_ff @(posedge clk or negedge cross_clk_rst_n) begin
    if (!cross_clk_rst_n) begin
      clear_seen_q <= 1'b0;
      clear_done_q <= 1'b1;
    end else begin
      clear_seen_q <= clear_request_q;
      clear_done_q <= clear_seen_q;
    end
  end

  assign clear_now = clear_seen_q & ~clear_done_q;

  // Count a sent group one cycle after its last beat. The register keeps
  // m_axis_tready, which arrives late from the host, out of the increment.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_sent_q <= 1'b0;
    end else begin
      group_sent_q <= group_sent;
    end
  end

  // Gate each counter to its events and to a CLEAR
  // clear_now needs clear_seen_q, so that flag opens every counter's gate.
  fpe_clkgate u_groups_gate (
    .clk     (clk),
    .en      (group_sent_q || clear_seen_q || !core_rst_n),
    .test_en (scan_en),
    .gclk    (groups_clk)
  );

  fpe_clkgate u_terms_gate (
    .clk     (clk),
    .en      (terms_valid || clear_seen_q || !core_rst_n),
    .test_en (scan_en),
    .gclk    (terms_clk)
  );

  fpe_clkgate u_errors_gate (
    .clk     (clk),
    .en      (err_valid || clear_seen_q || !core_rst_n),
    .test_en (scan_en),
    .gclk    (errors_clk)
  );

  // Counters
  always_ff @(posedge groups_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      groups_q <= 32'd0;
    end else if (clear_now) begin
      groups_q <= 32'd0;
    end else if (group_sent_q) begin
      groups_q <= groups_q + 32'd1;
    end
  end

  // Add into the low 16 bits of TERMS and carry into the three chunks of
  // 16 bits above. A registered all-ones flag on the lower two chunks lets
  // a carry cross the upper 48 bits through two gates, because one 64-bit
  // carry chain does not fit in a clk cycle.
  assign terms_low_sum = {1'b0, terms_q[15:0]} + {1'b0, terms_add};
  assign terms_carry[0] = terms_low_sum[16];
  assign terms_carry[1] = terms_carry[0] & terms_full_q[0];
  assign terms_carry[2] = terms_carry[1] & terms_full_q[1];

  always_comb begin
    for (int chunk = 0; chunk < 3; chunk++) begin
      if (terms_carry[chunk]) begin
        terms_upper_next[16*chunk +: 16] = terms_q[16 + 16*chunk +: 16] + 16'd1;
      end else begin
        terms_upper_next[16*chunk +: 16] = terms_q[16 + 16*chunk +: 16];
      end
    end
  end

  always_ff @(posedge terms_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      terms_q <= 64'd0;
      terms_full_q <= 2'b00;
    end else if (clear_now) begin
      terms_q <= 64'd0;
      terms_full_q <= 2'b00;
    end else if (terms_valid) begin
      terms_q <= {terms_upper_next, terms_low_sum[15:0]};
      terms_full_q[0] <= &terms_upper_next[15:0];
      terms_full_q[1] <= &terms_upper_next[31:16];
    end
  end

  always_ff @(posedge errors_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_count_q <= 16'd0;
      error_last_q <= 4'd0;
    end else if (clear_now) begin
      error_count_q <= 16'd0;
      error_last_q <= 4'd0;
    end else if (err_valid) begin
      if (error_count_q != 16'hFFFF) begin
        error_count_q <= error_count_q + 16'd1;
      end
      error_last_q <= err_code;
    end
  end

endmodule

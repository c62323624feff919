// AXI4-Lite register unit test

`timescale 1ns / 1ps

module ctrl_regs_tb;

  localparam real CLK_HALF = 3.571;
  localparam int MAX_EDGES = 400000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EPS2 = 12'h010;
  localparam logic [11:0] ADDR_GROUPS = 12'h014;
  localparam logic [11:0] ADDR_TERMS_LO = 12'h018;
  localparam logic [11:0] ADDR_TERMS_HI = 12'h01C;
  localparam logic [11:0] ADDR_ERRORS = 12'h020;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_aresetn = 1'b0;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic        ctrl_enable;
  logic [31:0] eps2;
  logic        err_valid = 1'b0;
  logic [3:0]  err_code = '0;
  logic        group_sent = 1'b0;
  logic        terms_valid = 1'b0;
  logic [15:0] terms_add = '0;
  logic        core_ready = 1'b0;
  logic        busy = 1'b0;
  logic [1:0]  bank_full = '0;
  logic        bist_active = 1'b0;
  logic [7:0]  tgt_groups = '0;
  logic [7:0]  res_groups = '0;

  logic core_rst_n;
  logic axil_rst_n;
  logic cross_clk_rst_n;
  logic cross_axil_rst_n;

  int phase = 0;
  int errors = 0;

  // clk edge count, and GROUPS events counted up to each edge
  int clk_edges = 0;
  int axil_edges = 0;
  int group_total [MAX_EDGES];
  logic group_seen = 1'b0;
  logic group_burst = 1'b0;

  fpe_resets u_resets (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_n),
    .axil_aresetn     (axil_aresetn),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .axil_rst_n       (axil_rst_n),
    .cross_clk_rst_n  (cross_clk_rst_n),
    .cross_axil_rst_n (cross_axil_rst_n)
  );

  fpe_regs dut (
    .axil_clk         (axil_clk),
    .clk              (clk),
    .scan_en          (1'b0),
    .axil_rst_n       (axil_rst_n),
    .core_rst_n       (core_rst_n),
    .cross_axil_rst_n (cross_axil_rst_n),
    .cross_clk_rst_n  (cross_clk_rst_n),
    .s_axil_awaddr    (awaddr),
    .s_axil_awvalid   (awvalid),
    .s_axil_awready   (awready),
    .s_axil_wdata     (wdata),
    .s_axil_wstrb     (wstrb),
    .s_axil_wvalid    (wvalid),
    .s_axil_wready    (wready),
    .s_axil_bresp     (bresp),
    .s_axil_bvalid    (bvalid),
    .s_axil_bready    (bready),
    .s_axil_araddr    (araddr),
    .s_axil_arvalid   (arvalid),
    .s_axil_arready   (arready),
    .s_axil_rdata     (rdata),
    .s_axil_rresp     (rresp),
    .s_axil_rvalid    (rvalid),
    .s_axil_rready    (rready),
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
    .bist_active      (bist_active),
    .tgt_groups       (tgt_groups),
    .res_groups       (res_groups)
  );

  // Generate both clocks from one process, so that their rising edges
  // fall in the same time step. The phase picks the aligned clk edge.
  initial begin
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    $display("ctrl_regs_tb: divider phase %0d", phase);
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axil_clk = ((clk_edges % 2) == phase);
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  // Count GROUPS events at the edge that takes them, one edge after the
  // last beat is seen
  always @(posedge clk) begin
    group_seen <= group_sent && core_rst_n;
    group_total[clk_edges + 1] <= group_total[clk_edges] + int'(group_seen && core_rst_n);
  end

  // Drive a burst of events while asked to
  always @(posedge clk) begin
    #1;
    group_sent = group_burst & ($urandom_range(0, 3) != 0);
  end

  initial begin
    #20ms;
    $display("ctrl_regs_tb: FAIL watchdog");
    $finish;
  end

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ctrl_regs_tb: FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Step to just after the next axil_clk edge
  task automatic axil_step();
    @(posedge axil_clk);
    #1;
  endtask

  // Move to the first half of an axil_clk cycle, where requests are offered
  task automatic align();
    if (axil_clk !== 1'b1) begin
      axil_step();
    end
  endtask

  task automatic clk_step();
    @(posedge clk);
    #1;
  endtask

  // Write with both channels offered together, returning the response
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp, output int accept_edge);
    align();
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = 1'b1;
    wvalid = 1'b1;
    forever begin
      @(negedge axil_clk);
      if (awready !== wready) begin
        $display("ctrl_regs_tb: FAIL awready and wready differ");
        errors++;
      end
      if (awready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1;
    accept_edge = clk_edges;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge axil_clk);
    if (!bvalid) begin
      $display("ctrl_regs_tb: FAIL no write response in the next cycle");
      errors++;
    end
    bready = 1'b1;
    @(posedge axil_clk);
    resp = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output int accept_edge);
    align();
    araddr = addr;
    arvalid = 1'b1;
    forever begin
      @(negedge axil_clk);
      if (arready) begin
        break;
      end
    end
    @(posedge axil_clk);
    #1;
    accept_edge = clk_edges;
    arvalid = 1'b0;
    @(negedge axil_clk);
    if (!rvalid) begin
      $display("ctrl_regs_tb: FAIL no read response in the next cycle");
      errors++;
    end
    rready = 1'b1;
    @(posedge axil_clk);
    data = rdata;
    resp = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    int edge_index;
    read(addr, data, resp, edge_index);
    check($sformatf("read %h", addr), {resp, data}, {expected_resp, expected});
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic [1:0] expected_resp);
    logic [1:0] resp;
    int edge_index;
    write(addr, data, strb, resp, edge_index);
    check($sformatf("write response %h", addr), resp, expected_resp);
  endtask

  // Release a reset just after an edge of its own clock
  task automatic release_resets(input logic core, input logic axil);
    if (core) begin
      @(posedge clk);
      #0.5;
      rst_n = 1'b1;
    end
    if (axil) begin
      @(posedge axil_clk);
      #0.5;
      axil_aresetn = 1'b1;
    end
  endtask

  // Offer a read in the first axil_clk cycle after the release and count
  // the cycle in which it is accepted
  task automatic first_access(input string what, input logic is_write);
    int cycle;
    axil_step();
    araddr = ADDR_ID;
    awaddr = ADDR_EPS2;
    wdata = 32'h3F80_0000;
    wstrb = 4'hF;
    arvalid = !is_write;
    awvalid = is_write;
    wvalid = is_write;
    cycle = 1;
    forever begin
      @(negedge axil_clk);
      if ((is_write && awready) || (!is_write && arready)) begin
        break;
      end
      cycle++;
      if (cycle > 10) begin
        break;
      end
    end
    check($sformatf("%s accepted in cycle", what), 64'(cycle), 64'd2);
    @(posedge axil_clk);
    #1;
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    axil_step();
    axil_step();
    rready = 1'b0;
    bready = 1'b0;
    if (is_write) begin
      check($sformatf("%s wrote", what), eps2, 32'h3F80_0000);
      expect_write(ADDR_EPS2, 32'h3380_0000, 4'hF, OKAY);
    end
  endtask

  // Read GROUPS after a CLEAR and compare with the events after the clear
  task automatic clear_and_check(input string what, output int accept_edge);
    logic [1:0] resp;
    logic [31:0] value;
    int response_edge;
    int read_edge;
    write(ADDR_CTRL, 32'h3, 4'h1, resp, accept_edge);
    response_edge = clk_edges;
    read(ADDR_GROUPS, value, resp, read_edge);
    // The clear acts two clk edges after the accepting edge and wins there
    check($sformatf("%s GROUPS after CLEAR", what), 64'(value), 64'(group_total[read_edge - 1] - group_total[accept_edge + 2]));
    if (accept_edge + 2 > response_edge) begin
      $display("ctrl_regs_tb: FAIL %s response before the clear", what);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0] resp;
    int edge_index;
    int clear_edge;
    logic [63:0] terms_model;

    group_total[0] = 0;

    $display("ctrl_regs_tb: reset both domains");
    #100;
    release_resets(1'b1, 1'b1);
    first_access("read after both resets", 1'b0);

    $display("ctrl_regs_tb: reset values");
    core_ready = 1'b1;
    expect_read(ADDR_ID, 32'h4650_4531, OKAY);
    expect_read(ADDR_CONFIG, {24'h0100_00, 4'd4, 4'(fpe_pkg::SLOTS)}, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    expect_read(ADDR_EPS2, 32'h3380_0000, OKAY);
    expect_read(ADDR_GROUPS, 32'h0, OKAY);
    expect_read(ADDR_TERMS_LO, 32'h0, OKAY);
    expect_read(ADDR_TERMS_HI, 32'h0, OKAY);
    expect_read(ADDR_ERRORS, 32'h0, OKAY);
    expect_read(ADDR_STATUS, 32'h1, OKAY);
    check("ctrl_enable", 64'(ctrl_enable), 64'h1);
    check("eps2", eps2, 32'h3380_0000);

    $display("ctrl_regs_tb: STATUS fields");
    busy = 1'b1;
    bank_full = 2'b10;
    bist_active = 1'b1;
    tgt_groups = 8'h5A;
    res_groups = 8'hC3;
    core_ready = 1'b0;
    expect_read(ADDR_STATUS, 32'h00C3_5A1A, OKAY);
    busy = 1'b0;
    bank_full = 2'b01;
    bist_active = 1'b0;
    core_ready = 1'b1;
    expect_read(ADDR_STATUS, 32'h00C3_5A05, OKAY);

    $display("ctrl_regs_tb: writes, strobes and errors");
    expect_write(ADDR_CTRL, 32'h0, 4'h1, OKAY);
    check("ctrl_enable cleared", 64'(ctrl_enable), 64'h0);
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFD, 4'hE, OKAY);
    expect_read(ADDR_CTRL, 32'h0, OKAY);
    expect_write(ADDR_CTRL, 32'hFFFF_FFFD, 4'h1, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);
    expect_write(ADDR_EPS2, 32'h1122_3344, 4'h5, OKAY);
    expect_read(ADDR_EPS2, 32'h3322_0044, OKAY);
    expect_write(ADDR_EPS2, 32'hAABB_CCDD, 4'hA, OKAY);
    expect_read(ADDR_EPS2, 32'hAA22_CC44, OKAY);
    check("eps2 output", eps2, 32'hAA22_CC44);
    expect_write(ADDR_ID, 32'h0, 4'hF, SLVERR);
    expect_read(ADDR_ID, 32'h4650_4531, OKAY);
    expect_write(ADDR_CONFIG, 32'h0, 4'hF, SLVERR);
    expect_write(ADDR_STATUS, 32'h0, 4'hF, SLVERR);
    expect_write(ADDR_GROUPS, 32'h5, 4'hF, SLVERR);
    expect_write(ADDR_TERMS_LO, 32'h5, 4'hF, SLVERR);
    expect_write(ADDR_TERMS_HI, 32'h5, 4'hF, SLVERR);
    expect_write(ADDR_ERRORS, 32'h5, 4'hF, SLVERR);
    expect_write(12'h024, 32'h5, 4'hF, SLVERR);
    expect_write(12'h00A, 32'h0, 4'hF, SLVERR);
    check("ctrl_enable kept", 64'(ctrl_enable), 64'h1);
    expect_read(12'h024, 32'h0, SLVERR);
    expect_read(12'h009, 32'h0, SLVERR);
    expect_read(12'hFFC, 32'h0, SLVERR);
    expect_read(ADDR_GROUPS, 32'h0, OKAY);

    $display("ctrl_regs_tb: read and write of EPS2 in the same cycle");
    awaddr = ADDR_EPS2;
    wdata = 32'h1234_5678;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    axil_step();
    // The write channel opens one cycle after its valids, so offer the read now
    araddr = ADDR_EPS2;
    arvalid = 1'b1;
    @(negedge axil_clk);
    check("both channels ready", {62'd0, arready, awready}, 64'h3);
    axil_step();
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    rready = 1'b1;
    bready = 1'b1;
    @(negedge axil_clk);
    check("read beside write", {rresp, rdata}, {OKAY, 32'hAA22_CC44});
    check("write beside read", bresp, OKAY);
    axil_step();
    rready = 1'b0;
    bready = 1'b0;
    expect_read(ADDR_EPS2, 32'h1234_5678, OKAY);

    $display("ctrl_regs_tb: TERMS carries into the high word, latched by TERMS_LO");
    terms_model = 0;
    clk_step();
    terms_valid = 1'b1;
    terms_add = 16'hFFFF;
    for (int i = 0; i < 65540; i++) begin
      terms_model += 64'hFFFF;
      clk_step();
    end
    terms_valid = 1'b0;
    expect_read(ADDR_TERMS_HI, 32'h0, OKAY);
    expect_read(ADDR_TERMS_LO, terms_model[31:0], OKAY);
    expect_read(ADDR_TERMS_HI, terms_model[63:32], OKAY);
    clk_step();
    terms_valid = 1'b1;
    terms_add = 16'h0007;
    clk_step();
    terms_valid = 1'b0;
    expect_read(ADDR_TERMS_HI, terms_model[63:32], OKAY);
    terms_model += 7;
    expect_read(ADDR_TERMS_LO, terms_model[31:0], OKAY);

    $display("ctrl_regs_tb: TERMS carries across the upper chunks and wraps");
    for (int start = 0; start < 2; start++) begin
      terms_model = start ? 64'hFFFF_FFFF_FFFF_FFF0 : 64'h0000_FFFF_FFFF_FFF0;
      @(negedge clk);
      dut.terms_q = terms_model;
      dut.terms_full_q = 2'b11;
      clk_step();
      terms_valid = 1'b1;
      terms_add = 16'h0020;
      clk_step();
      terms_valid = 1'b0;
      terms_model += 64'h20;
      expect_read(ADDR_TERMS_LO, terms_model[31:0], OKAY);
      expect_read(ADDR_TERMS_HI, terms_model[63:32], OKAY);
    end

    $display("ctrl_regs_tb: ERRORS saturates and keeps the latest code");
    clk_step();
    err_valid = 1'b1;
    for (int i = 0; i < 65540; i++) begin
      err_code = 4'(1 + i % 6);
      clk_step();
    end
    err_valid = 1'b0;
    expect_read(ADDR_ERRORS, {4'd0, 4'(1 + 65539 % 6), 8'd0, 16'hFFFF}, OKAY);

    $display("ctrl_regs_tb: CLEAR clears every counter and the latched high word");
    expect_write(ADDR_CTRL, 32'h3, 4'h1, OKAY);
    expect_read(ADDR_TERMS_HI, 32'h0, OKAY);
    expect_read(ADDR_TERMS_LO, 32'h0, OKAY);
    expect_read(ADDR_ERRORS, 32'h0, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);

    $display("ctrl_regs_tb: CLEAR under a stream of events");
    group_burst = 1'b1;
    for (int i = 0; i < 12; i++) begin
      clear_and_check($sformatf("pass %0d", i), edge_index);
      repeat (i % 3) begin
        clk_step();
      end
    end

    $display("ctrl_regs_tb: CLEAR against an event in the same cycle");
    group_burst = 1'b0;
    for (int gap = 0; gap < 4; gap++) begin
      fork
        clear_and_check($sformatf("gap %0d", gap), edge_index);
        begin
          repeat (gap) begin
            clk_step();
          end
          group_sent = 1'b1;
          clk_step();
          clk_step();
        end
      join
    end

    $display("ctrl_regs_tb: rst_n alone completes a pending read response");
    group_burst = 1'b1;
    expect_write(ADDR_CTRL, 32'h0, 4'h1, OKAY);
    expect_write(ADDR_EPS2, 32'h4000_0000, 4'hF, OKAY);
    araddr = ADDR_EPS2;
    arvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!arready);
    axil_step();
    arvalid = 1'b0;
    #2;
    rst_n = 1'b0;
    #1;
    check("arready in rst_n", 64'(arready), 64'h0);
    check("awready in rst_n", 64'(awready), 64'h0);
    araddr = ADDR_ID;
    arvalid = 1'b1;
    repeat (8) begin
      clk_step();
      check("arready held in rst_n", 64'(arready), 64'h0);
      check("rvalid held in rst_n", 64'(rvalid), 64'h1);
    end
    arvalid = 1'b0;
    rready = 1'b1;
    @(negedge axil_clk);
    check("response completed in rst_n", {rresp, rdata}, {OKAY, 32'h4000_0000});
    axil_step();
    rready = 1'b0;
    group_burst = 1'b0;
    release_resets(1'b1, 1'b0);
    first_access("read after rst_n", 1'b0);
    check("CTRL kept through rst_n", 64'(ctrl_enable), 64'h0);
    expect_read(ADDR_EPS2, 32'h4000_0000, OKAY);
    expect_read(ADDR_GROUPS, 32'h0, OKAY);

    $display("ctrl_regs_tb: rst_n alone with a write pending");
    rst_n = 1'b0;
    repeat (3) axil_step();
    awaddr = ADDR_EPS2;
    wdata = 32'h4040_0000;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    axil_step();
    repeat (8) begin
      clk_step();
      check("awready held in rst_n", 64'(awready), 64'h0);
    end
    release_resets(1'b1, 1'b0);
    while (!awready) begin
      @(negedge axil_clk);
    end
    axil_step();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    axil_step();
    bready = 1'b0;
    check("write held off, then taken", eps2, 32'h4040_0000);
    first_access("write after rst_n", 1'b1);

    $display("ctrl_regs_tb: axil_aresetn alone drops a pending response");
    group_burst = 1'b1;
    clear_and_check("before axil_aresetn", clear_edge);
    araddr = ADDR_CTRL;
    arvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!arready);
    axil_step();
    arvalid = 1'b0;
    @(negedge axil_clk);
    axil_aresetn = 1'b0;
    repeat (2) axil_step();
    check("rvalid dropped", 64'(rvalid), 64'h0);
    check("CTRL reset", 64'(ctrl_enable), 64'h1);
    check("EPS2 reset", eps2, 32'h3380_0000);
    repeat (4) begin
      axil_step();
      check("arready held in axil_aresetn", 64'(arready), 64'h0);
    end
    release_resets(1'b0, 1'b1);
    first_access("read after axil_aresetn", 1'b0);
    read(ADDR_GROUPS, value, resp, edge_index);
    check("GROUPS counts on through axil_aresetn", 64'(value), 64'(group_total[edge_index - 1] - group_total[clear_edge + 2]));
    group_burst = 1'b0;
    first_access("write after axil_aresetn", 1'b1);

    $display("ctrl_regs_tb: either reset during a CLEAR in flight");
    group_burst = 1'b1;
    for (int step = 0; step < 16; step++) begin
      logic core;
      int accept_edge;
      int hit_edge;
      int expected;
      core = step[0];
      clear_and_check("settle", clear_edge);
      awaddr = ADDR_CTRL;
      wdata = 32'h3;
      wstrb = 4'h1;
      awvalid = 1'b1;
      wvalid = 1'b1;
      do begin
        @(negedge axil_clk);
      end while (!awready);
      axil_step();
      accept_edge = clk_edges;
      awvalid = 1'b0;
      wvalid = 1'b0;

      // Hit at a point from the accepting edge to three clk edges later
      #(real'(step / 2) * 2.5 + 0.3);
      hit_edge = clk_edges;
      if (core) begin
        rst_n = 1'b0;
      end else begin
        axil_aresetn = 1'b0;
      end
      repeat (8) begin
        clk_step();
      end
      bready = 1'b1;
      release_resets(core, !core);
      repeat (4) begin
        axil_step();
      end
      bready = 1'b0;
      read(ADDR_GROUPS, value, resp, edge_index);

      // rst_n restarts the count, a clear that acted restarts it at its edge
      if (core) begin
        expected = group_total[edge_index - 1] - group_total[hit_edge + 2];
      end else if (hit_edge + 2 >= accept_edge + 2) begin
        expected = group_total[edge_index - 1] - group_total[accept_edge + 2];
      end else begin
        expected = group_total[edge_index - 1] - group_total[clear_edge + 2];
      end
      check($sformatf("GROUPS after %s at accept + %0d", core ? "rst_n" : "axil_aresetn", hit_edge - accept_edge), 64'(value), 64'(expected));
      $display("ctrl_regs_tb: hit %0d of 16, %s after %0d clk edges, GROUPS %0d", step + 1, core ? "rst_n" : "axil_aresetn", hit_edge - accept_edge, value);
    end
    group_burst = 1'b0;

    $display("ctrl_regs_tb: both resets together at minimum length");
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    repeat (8) begin
      clk_step();
    end
    fork
      release_resets(1'b1, 1'b0);
      release_resets(1'b0, 1'b1);
    join
    first_access("read after both resets again", 1'b0);
    expect_read(ADDR_GROUPS, 32'h0, OKAY);
    expect_read(ADDR_CTRL, 32'h1, OKAY);

    if (errors == 0) begin
      $display("ctrl_regs_tb: PASS");
    end else begin
      $display("ctrl_regs_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

// Memory test through the TAP on a netlist

`timescale 1ns / 10ps

`ifndef BIST_TOP
`define BIST_TOP fpe_top
`endif

module bist_gate_tb;

  localparam real CLK_HALF = 3.571;
  localparam real TCK_HALF = 25.0;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F9E_0001;

  // DONE is due within 3,000 clk cycles of Update-DR. A capture sees the
  // status through the TAP's two-flop synchronizer, up to three TCK
  // periods (22 clk cycles) old, so the limit on the capture is later.
  localparam int DONE_CYCLES = 3000;
  localparam int CAPTURE_CYCLES = DONE_CYCLES + 22;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_aresetn = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axis_tready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [11:0] scan_out;

  logic [11:0] expected_fail = 12'h000;
  int          clk_cycles = 0;
  int          errors = 0;

  `BIST_TOP dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_aresetn   (axil_aresetn),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // Hold one storage cell of one SRAM at a fixed value
  // The cell is set again right after every write to its word, before
  // any later read can see the written value.
`ifdef BIST_STUCK_MEMORY
  initial begin
    $display("bist_gate_tb: %s word %0d bit %0d stuck at %b", `BIST_STUCK_NAME, `BIST_STUCK_ADDRESS,
             `BIST_STUCK_BIT, `BIST_STUCK_VALUE);
    `BIST_STUCK_MEMORY[`BIST_STUCK_ADDRESS][`BIST_STUCK_BIT] = `BIST_STUCK_VALUE;
  end

  always @(`BIST_STUCK_MEMORY[`BIST_STUCK_ADDRESS]) begin
    if (`BIST_STUCK_MEMORY[`BIST_STUCK_ADDRESS][`BIST_STUCK_BIT] !== `BIST_STUCK_VALUE) begin
      `BIST_STUCK_MEMORY[`BIST_STUCK_ADDRESS][`BIST_STUCK_BIT] = `BIST_STUCK_VALUE;
    end
  end
`endif

  // Core clock, and the AXI4-Lite clock at half its rate in phase
  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      clk_cycles++;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  // TAP clock, free-running and unrelated to clk
  initial begin
    #(3.3);
    forever begin
      jtag_tck = 1'b1;
      #(TCK_HALF);
      jtag_tck = 1'b0;
      #(TCK_HALF);
    end
  end

  initial begin
    #60us;
    $display("bist_gate_tb: FAIL time-out in simulation at %.3f us", $realtime / 1000.0);
    $finish;
  end

  // Present TMS and TDI after a falling edge and take TDO at the rising one
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #1;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Shift one register from Run-Test/Idle back to Run-Test/Idle
  task automatic scan(input logic ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                      output int capture_cycle, output int update_cycle);
    logic tdo;
    data_out = '0;
    clock(1'b1, 1'b0, tdo);
    if (ir) begin
      clock(1'b1, 1'b0, tdo);
    end
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    capture_cycle = clk_cycles;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    update_cycle = clk_cycles;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    int capture_cycle;
    int update_cycle;
    scan(1'b1, 4, 32'(code), captured, capture_cycle, update_cycle);
    if (captured[3:0] !== 4'b0101) begin
      $display("bist_gate_tb: FAIL instruction register captured %b, expected 0101", captured[3:0]);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] captured;
    logic [15:0] status;
    logic [11:0] fail_bits;
    logic tdo;
    int capture_cycle;
    int update_cycle;
    int start_cycle;
    int previous_cycle;
    int polls;

    if ($value$plusargs("expect_fail=%h", expected_fail)) begin
      $display("bist_gate_tb: expecting FAIL = 0x%03h", expected_fail);
    end

    // Assert every reset, then release each in its own clock
    $display("bist_gate_tb: reset");
    repeat (16) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    @(posedge axil_clk);
    #1;
    axil_aresetn = 1'b1;
    @(negedge jtag_tck);
    jtag_trst_n = 1'b1;

    // Step to Test-Logic-Reset by TMS too, then to Run-Test/Idle
    repeat (5) begin
      clock(1'b1, 1'b0, tdo);
    end
    clock(1'b0, 1'b0, tdo);

    // Check the path through the TAP with IDCODE
    scan(1'b0, 32, 32'd0, captured, capture_cycle, update_cycle);
    if (captured !== IDCODE_VALUE) begin
      $display("bist_gate_tb: FAIL IDCODE read %h, expected %h", captured, IDCODE_VALUE);
      errors++;
    end else begin
      $display("bist_gate_tb: IDCODE %h", captured);
      $fflush();
    end

    // Start the test
    load_instruction(IR_MBIST_CTRL);
    scan(1'b0, 1, 32'd1, captured, capture_cycle, update_cycle);
    start_cycle = update_cycle;
    $display("bist_gate_tb: RUN set at clk cycle %0d, %.3f us", start_cycle, $realtime / 1000.0);
    $fflush();

    // Poll the status until DONE
    load_instruction(IR_MBIST_STATUS);
    polls = 0;
    previous_cycle = start_cycle;
    forever begin
      scan(1'b0, 16, 32'd0, captured, capture_cycle, update_cycle);
      status = captured[15:0];
      polls++;
      if (polls % 4 == 1 || status[0] !== 1'b0) begin
        $display("bist_gate_tb: poll %0d, %0d clk cycles after RUN: DONE %b ACTIVE %b FAIL %b", polls,
                 capture_cycle - start_cycle, status[0], status[1], status[13:2]);
        $fflush();
      end
      if ($isunknown(status)) begin
        $display("bist_gate_tb: FAIL unknown status %b", status);
        errors++;
        break;
      end
      if (status[0]) begin
        break;
      end
      if (capture_cycle - start_cycle > CAPTURE_CYCLES) begin
        $display("bist_gate_tb: FAIL time-out, DONE not set within %0d clk cycles of Update-DR", DONE_CYCLES);
        errors++;
        break;
      end
      previous_cycle = capture_cycle;
    end

    // Judge the result
    fail_bits = status[13:2];
    if (status[0] === 1'b1) begin
      $display("bist_gate_tb: DONE read %0d clk cycles after Update-DR, still 0 at %0d (%0d polls)",
               capture_cycle - start_cycle, previous_cycle - start_cycle, polls);
      if (status[1] !== 1'b1 || status[15:14] !== 2'b00) begin
        $display("bist_gate_tb: FAIL status %b, expected ACTIVE 1 and bits [15:14] 0", status);
        errors++;
      end
      if (fail_bits !== expected_fail) begin
        $display("bist_gate_tb: FAIL FAIL bits %b, expected %b", fail_bits, expected_fail);
        errors++;
      end else begin
        $display("bist_gate_tb: read the expected FAIL bits %b", fail_bits);
      end
    end

    // Clear RUN, which clears DONE and FAIL
    load_instruction(IR_MBIST_CTRL);
    scan(1'b0, 1, 32'd0, captured, capture_cycle, update_cycle);
    load_instruction(IR_MBIST_STATUS);
    scan(1'b0, 16, 32'd0, captured, capture_cycle, update_cycle);
    if (captured[15:0] !== 16'd0) begin
      $display("bist_gate_tb: FAIL status %b after RUN cleared, expected 0", captured[15:0]);
      errors++;
    end

    $display("bist_gate_tb: %0d clk cycles, %.3f us simulated", clk_cycles, $realtime / 1000.0);
    if (errors == 0) begin
      $display("bist_gate_tb: PASS");
    end else begin
      $display("bist_gate_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

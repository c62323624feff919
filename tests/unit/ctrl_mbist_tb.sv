// Memory test unit test through the TAP

`timescale 1ns / 1ps

module ctrl_mbist_tb;

  localparam real CLK_HALF = 3.571;
  localparam real TCK_HALF = 25.3;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_trst_n = 1'b1;
  logic         jtag_tdo;

  logic         mbist_run;
  logic         mbist_active;
  logic         mbist_done;
  logic [11:0]  mbist_fail;
  logic [11:0]  bist_en_copy;
  logic [11:0]  bist_men_copy;
  logic [11:0]  bist_wen_copy;
  logic [11:0]  bist_ren_copy;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  int           copy_errors = 0;
  logic [7:0]   bist_addr;
  logic [11:0]  bist_bit;
  logic [511:0] list_raw;
  logic [191:0] buf_raw;
  logic [511:0] list_dout;
  logic [191:0] buf_dout;
  logic [511:0] list_stuck_one = '0;
  logic [191:0] buf_stuck_zero = '0;

  int errors = 0;
  int clk_edges = 0;
  int reads = 0;
  int writes = 0;
  int sequence_errors = 0;
  int expected_index = 0;
  int seen_edge = 0;
  int done_edge = 0;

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

  fpe_mbist dut (
    .clk       (clk),
    .core_rst_n (core_rst_n),
    .run       (mbist_run),
    .active    (mbist_active),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_en   (bist_en_copy),
    .bist_men  (bist_men_copy),
    .bist_wen  (bist_wen_copy),
    .bist_ren  (bist_ren_copy),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .list_dout (list_dout),
    .buf_dout  (buf_dout)
  );

  // Twelve SRAMs on the same BIST signals and their own data bit, idle on
  // the core side
  for (genvar word = 0; word < 8; word++) begin : g_list
    fpe_sram_256x64 u_sram (
      .clk       (clk),
      .scan_en   (1'b0),
      .en        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .din       (64'd0),
      .dout      (list_raw[64*word +: 64]),
      .bist_en   (bist_en_copy[word]),
      .bist_men  (bist_men_copy[word]),
      .bist_wen  (bist_wen_copy[word]),
      .bist_ren  (bist_ren_copy[word]),
      .bist_addr (bist_addr),
      .bist_din  ({64{bist_bit[word]}})
    );
  end

  for (genvar word = 0; word < 4; word++) begin : g_buf
    fpe_sram_256x48 u_sram (
      .clk       (clk),
      .scan_en   (1'b0),
      .en        (1'b0),
      .we        (1'b0),
      .addr      (8'd0),
      .din       (48'd0),
      .dout      (buf_raw[48*word +: 48]),
      .bist_en   (bist_en_copy[8 + word]),
      .bist_men  (bist_men_copy[8 + word]),
      .bist_wen  (bist_wen_copy[8 + word]),
      .bist_ren  (bist_ren_copy[8 + word]),
      .bist_addr (bist_addr),
      .bist_din  ({48{bist_bit[8 + word]}})
    );
  end

  // Every SRAM takes its own copy of the test controls, and out of reset
  // every copy must equal the first in every cycle, which the sequence
  // check below follows
  assign bist_en = bist_en_copy[0];
  assign bist_men = bist_men_copy[0];
  assign bist_wen = bist_wen_copy[0];
  assign bist_ren = bist_ren_copy[0];

  always @(posedge clk) begin
    if (core_rst_n && (bist_en_copy !== {12{bist_en}} || bist_men_copy !== {12{bist_men}}
        || bist_wen_copy !== {12{bist_wen}} || bist_ren_copy !== {12{bist_ren}})) begin
      if (copy_errors < 5) begin
        $display("ctrl_mbist_tb: FAIL copies differ: en %b men %b wen %b ren %b",
                 bist_en_copy, bist_men_copy, bist_wen_copy, bist_ren_copy);
      end
      copy_errors++;
    end
  end

  // Stuck data outputs stand in for faulty cells
  assign list_dout = list_raw | list_stuck_one;
  assign buf_dout = buf_raw & ~buf_stuck_zero;

  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      clk_edges++;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    #20ms;
    $display("ctrl_mbist_tb: FAIL watchdog");
    $finish;
  end

  // Expected operation number index of March C-: element, address, write, bit
  function automatic logic [11:0] march_operation(input int index);
    int element;
    int position;
    int address;
    logic write;
    logic data;
    if (index < 256) begin
      return {3'd0, 8'(index), 1'b1} << 1;
    end
    index -= 256;
    if (index < 1024 * 2) begin
      element = 1 + index / 512;
      position = (index % 512) / 2;
      address = (element >= 3) ? 255 - position : position;
      write = index[0];
      data = (element == 2 || element == 4) ^ write;
      return {3'(element), 8'(address), write, data};
    end
    index -= 2048;
    return {3'd5, 8'(index), 1'b0, 1'b0};
  endfunction

  // Follow the sequence on the SRAM pins
  always @(posedge clk) begin
    if (core_rst_n && bist_men && bist_en) begin
      logic [11:0] expected;
      expected = march_operation(expected_index);
      if ({bist_addr, bist_wen} !== expected[9:1] || bist_bit !== {12{expected[0]}} || bist_ren !== !bist_wen) begin
        if (sequence_errors < 5) begin
          $display("ctrl_mbist_tb: FAIL operation %0d: addr %0d wen %b ren %b bits %b, expected element %0d addr %0d wen %b bit %b",
                   expected_index, bist_addr, bist_wen, bist_ren, bist_bit, expected[11:10], expected[9:2], expected[1], expected[0]);
        end
        sequence_errors++;
      end
      expected_index++;
      if (bist_wen) begin
        writes++;
      end else begin
        reads++;
      end
    end
  end

  // Start the expected sequence again with every test
  always @(posedge bist_en) begin
    expected_index = 0;
  end

  // Note when RUN reaches clk and when DONE rises
  always @(posedge dut.run_sync) begin
    seen_edge = clk_edges;
  end

  always @(posedge mbist_done) begin
    done_edge = clk_edges;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ctrl_mbist_tb: FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ctrl_mbist_tb: %s = %0d (0x%0h)", what, seen, seen);
    end
  endtask

  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  task automatic scan(input logic ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    clock(1'b1, 1'b0, tdo);
    if (ir) begin
      clock(1'b1, 1'b0, tdo);
    end
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
  endtask

  task automatic set_run(input logic value);
    logic [31:0] captured;
    scan(1'b1, 4, 32'b1000, captured);
    scan(1'b0, 1, 32'(value), captured);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    scan(1'b1, 4, 32'b1001, captured);
    scan(1'b0, 16, 32'd0, captured);
    status = captured[15:0];
  endtask

  // Run one test through the TAP and return the FAIL bits
  task automatic run_test(input string what, output logic [11:0] fail_bits);
    logic [15:0] status;
    reads = 0;
    writes = 0;
    $display("ctrl_mbist_tb: %s", what);
    set_run(1'b1);
    // Poll DONE through the TAP
    do begin
      read_status(status);
    end while (!status[0] && errors < 100);
    if (done_edge - seen_edge > 3000) begin
      $display("ctrl_mbist_tb: FAIL done after %0d cycles", done_edge - seen_edge);
      errors++;
    end else begin
      $display("ctrl_mbist_tb: done %0d cycles after RUN was seen", done_edge - seen_edge);
    end
    check("ACTIVE and DONE", 32'(status[1:0]), 32'h3);
    check("sequence errors", sequence_errors, 0);
    check("copy errors", copy_errors, 0);
    check("reads", reads, 1280);
    check("writes", writes, 1280);
    fail_bits = status[13:2];
    check("bist_en held after DONE", 32'(bist_en), 32'h1);
    set_run(1'b0);
    wait (bist_en === 1'b0);
    read_status(status);
    check("status after RUN falls", 32'(status), 32'h0);
  endtask

  initial begin
    logic [11:0] fail_bits;
    logic [15:0] status;
    logic tdo;
    int idle_edges;

    // Give both resets a falling edge, since TCK does not run yet
    $display("ctrl_mbist_tb: reset");
    #1;
    jtag_trst_n = 1'b0;
    #200;
    jtag_trst_n = 1'b1;
    clock(1'b0, 1'b0, tdo);
    @(posedge clk);
    #1;
    core_rst_n = 1'b1;

    run_test("clean memories pass", fail_bits);
    check("fail bits", 32'(fail_bits), 32'h0);

    list_stuck_one[64 * 5 + 17] = 1'b1;
    run_test("bank B word 1 with a bit stuck at one", fail_bits);
    check("fail bits", 32'(fail_bits), 32'h020);

    list_stuck_one = '0;
    buf_stuck_zero[48 * 3 + 40] = 1'b1;
    list_stuck_one[0] = 1'b1;
    run_test("bank A word 0 stuck at one, result high stuck at zero", fail_bits);
    check("fail bits", 32'(fail_bits), 32'h801);
    buf_stuck_zero = '0;
    list_stuck_one = '0;

    // Upset one cell of the target buffer's low half during up(r0,w1)
    fork
      run_test("target low with one cell upset", fail_bits);
      begin
        wait (expected_index == 256 + 20);
        g_buf[0].u_sram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[77] = 48'h0000_0100_0000;
      end
    join
    check("fail bits", 32'(fail_bits), 32'h100);

    run_test("clean again after faults", fail_bits);
    check("fail bits", 32'(fail_bits), 32'h0);

    $display("ctrl_mbist_tb: core reset aborts the test");
    set_run(1'b1);
    wait (bist_men === 1'b1);
    repeat (700) begin
      @(posedge clk);
    end
    #1;
    core_rst_n = 1'b0;
    #0.1;
    check("bist_en in reset", 32'(bist_en), 32'h0);
    repeat (8) begin
      @(posedge clk);
    end
    #1;
    core_rst_n = 1'b1;
    idle_edges = 0;
    repeat (3200) begin
      @(posedge clk);
      idle_edges += int'(bist_en === 1'b0 && mbist_done === 1'b0);
    end
    check("cycles idle with RUN left high", idle_edges, 3200);
    set_run(1'b0);
    run_test("test after the abort", fail_bits);
    check("fail bits", 32'(fail_bits), 32'h0);

    $display("ctrl_mbist_tb: RUN falling mid-test returns to idle");
    list_stuck_one[64 * 2] = 1'b1;
    set_run(1'b1);
    wait (mbist_fail[2] === 1'b1);
    set_run(1'b0);
    repeat (4) begin
      @(posedge clk);
    end
    check("bist_en after RUN falls", 32'(bist_en), 32'h0);
    check("fail after RUN falls", 32'(mbist_fail), 32'h0);
    read_status(status);
    check("status after RUN falls", 32'(status), 32'h0);
    list_stuck_one = '0;

    $display("ctrl_mbist_tb: TRST clears RUN");
    set_run(1'b1);
    wait (bist_men === 1'b1);
    #100;
    jtag_trst_n = 1'b0;
    #60;
    jtag_trst_n = 1'b1;
    clock(1'b0, 1'b0, tdo);
    repeat (4) begin
      @(posedge clk);
    end
    check("bist_en after TRST", 32'(bist_en), 32'h0);

    if (errors == 0 && sequence_errors == 0 && copy_errors == 0) begin
      $display("ctrl_mbist_tb: PASS");
    end else begin
      $display("ctrl_mbist_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

// Reset distribution unit test

`timescale 1ns / 1ps

module ctrl_resets_tb;

  localparam real CLK_HALF = 3.571;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic axil_rst_n;
  logic cross_clk_rst_n;
  logic cross_axil_rst_n;

  int errors = 0;
  int clk_edges = 0;

  fpe_resets dut (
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

  initial begin
    forever begin
      #(CLK_HALF);
      clk = 1'b1;
      axil_clk = ((clk_edges % 2) == 1);
      clk_edges++;
      #(CLK_HALF);
      clk = 1'b0;
    end
  end

  initial begin
    #100us;
    $display("ctrl_resets_tb: FAIL watchdog");
    $finish;
  end

  task automatic check(input string what, input logic [3:0] expected);
    logic [3:0] seen;
    seen = {core_rst_n, axil_rst_n, cross_clk_rst_n, cross_axil_rst_n};
    if (seen !== expected) begin
      $display("ctrl_resets_tb: FAIL %s: core, axil, cross clk, cross axil = %b, expected %b", what, seen, expected);
      errors++;
    end
  endtask

  // Count the edges of one clock until an output rises
  task automatic count_release(input string what, input logic axil, input int output_bit, input int expected);
    int edges;
    edges = 0;
    while (edges < 10) begin
      if (axil) begin
        @(posedge axil_clk);
      end else begin
        @(posedge clk);
      end
      #0.5;
      edges++;
      if ({core_rst_n, axil_rst_n, cross_clk_rst_n, cross_axil_rst_n} & (4'b1 << output_bit)) begin
        break;
      end
    end
    if (edges != expected) begin
      $display("ctrl_resets_tb: FAIL %s released after %0d edges, expected %0d", what, edges, expected);
      errors++;
    end else begin
      $display("ctrl_resets_tb: %s released after %0d edges", what, edges);
    end
  endtask

  initial begin
    $display("ctrl_resets_tb: both resets asserted");
    #50;
    check("in reset", 4'b0000);

    $display("ctrl_resets_tb: release axil_aresetn, then rst_n");
    @(posedge axil_clk);
    #0.5;
    axil_aresetn = 1'b1;
    count_release("axil_rst_n", 1'b1, 2, 2);
    check("axil only", 4'b0100);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    fork
      count_release("core_rst_n", 1'b0, 3, 2);
      count_release("cross_clk_rst_n", 1'b0, 1, 2);
      count_release("cross_axil_rst_n", 1'b1, 0, 2);
    join
    check("all released", 4'b1111);

    $display("ctrl_resets_tb: axil_aresetn alone asserts at once");
    #1.3;
    axil_aresetn = 1'b0;
    #0.1;
    check("axil_aresetn asserted", 4'b1000);
    repeat (4) begin
      @(posedge axil_clk);
    end
    #0.5;
    axil_aresetn = 1'b1;
    fork
      count_release("axil_rst_n again", 1'b1, 2, 2);
      count_release("cross_clk_rst_n again", 1'b0, 1, 2);
    join
    @(posedge axil_clk);
    #0.5;
    check("released again", 4'b1111);

    $display("ctrl_resets_tb: rst_n alone leaves axil_rst_n");
    #2.2;
    rst_n = 1'b0;
    #0.1;
    check("rst_n asserted", 4'b0100);
    repeat (8) begin
      @(posedge clk);
    end
    #0.5;
    rst_n = 1'b1;
    count_release("core_rst_n again", 1'b0, 3, 2);

    $display("ctrl_resets_tb: scan_mode passes the raw resets");
    scan_mode = 1'b1;
    #0.1;
    check("scan released", 4'b1111);
    rst_n = 1'b0;
    #0.1;
    check("scan rst_n", 4'b0100);
    axil_aresetn = 1'b0;
    #0.1;
    check("scan both", 4'b0000);
    rst_n = 1'b1;
    #0.1;
    check("scan axil_aresetn", 4'b1000);
    axil_aresetn = 1'b1;
    #0.1;
    check("scan none", 4'b1111);

    if (errors == 0) begin
      $display("ctrl_resets_tb: PASS");
    end else begin
      $display("ctrl_resets_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

// Reset distribution unit test

`timescale 1ns / 1ps

module ctrl_resets_tb;

  localparam real CLK_HALF = 3.571;

  // output bits in {core, axil, cross clk, cross axil}
  localparam int CORE = 3;
  localparam int AXIL = 2;
  localparam int CROSS_CLK = 1;
  localparam int CROSS_AXIL = 0;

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

  function automatic logic [3:0] outputs();
    return {core_rst_n, axil_rst_n, cross_clk_rst_n, cross_axil_rst_n};
  endfunction

  function automatic logic output_value(int output_bit);
    logic [3:0] value;
    value = outputs();
    return value[output_bit];
  endfunction

  task automatic check(input string what, input logic [3:0] expected);
    if (outputs() !== expected) begin
      $display("ctrl_resets_tb: FAIL %s: core, axil, cross clk, cross axil = %b, expected %b", what, outputs(), expected);
      errors++;
    end
  endtask

  // Count the rising edges of one clock until an output reaches a level.
  // Zero edges means that it changed before any edge.
  task automatic count_edges(input string what, input logic axil, input int output_bit, input logic level,
                             input int earliest, input int latest);
    int edges;
    string clock_name;
    clock_name = axil ? "axil_clk" : "clk";
    edges = 0;
    #0.1;
    while (output_value(output_bit) !== level && edges < 10) begin
      if (axil) begin
        @(posedge axil_clk);
      end else begin
        @(posedge clk);
      end
      #0.5;
      edges++;
    end
    if (edges < earliest || edges > latest) begin
      $display("ctrl_resets_tb: FAIL %s reached %b after %0d %s edges, expected %s", what, level, edges, clock_name,
               earliest == latest ? $sformatf("%0d", earliest) : $sformatf("%0d to %0d", earliest, latest));
      errors++;
    end else begin
      $display("ctrl_resets_tb: %s reached %b after %0d %s edges", what, level, edges, clock_name);
    end
  endtask

  task automatic count_release(input string what, input logic axil, input int output_bit, input int expected);
    count_edges({what, " release"}, axil, output_bit, 1'b1, expected, expected);
  endtask

  // Assertion reaches the output at the second rising edge, or the third
  // where the first stage resolves late
  task automatic count_assert(input string what, input logic axil, input int output_bit);
    count_edges({what, " assertion"}, axil, output_bit, 1'b0, 2, 3);
  endtask

  // Check that outputs that a reset does not drive stay high while it acts
  task automatic watch_high(input string what, input logic [3:0] kept, input int cycles);
    repeat (cycles) begin
      #0.1;
      if ((outputs() & kept) !== kept) begin
        $display("ctrl_resets_tb: FAIL %s: %b fell while %b must stay high", what, outputs(), kept);
        errors++;
      end
      @(posedge clk);
      #0.5;
    end
  endtask

  // Move to a given time after an axil_clk rising edge
  task automatic after_axil_edge(input real offset);
    @(posedge axil_clk);
    #(offset);
  endtask

  initial begin
    real offsets [4];
    offsets = '{0.5, 2.2, 5.0, 9.4};

    $display("ctrl_resets_tb: both resets asserted");
    #50;
    check("in reset", 4'b0000);

    $display("ctrl_resets_tb: release axil_aresetn, then rst_n");
    @(posedge axil_clk);
    #0.5;
    axil_aresetn = 1'b1;
    count_release("axil_rst_n", 1'b1, AXIL, 2);
    check("axil only", 4'b0100);
    @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    fork
      count_release("core_rst_n", 1'b0, CORE, 2);
      count_release("cross_clk_rst_n", 1'b0, CROSS_CLK, 2);
      count_release("cross_axil_rst_n", 1'b1, CROSS_AXIL, 2);
    join
    check("all released", 4'b1111);

    // Fall at several points of the axil_clk cycle, so that both clk edges
    // of it come first
    foreach (offsets[i]) begin
      $display("ctrl_resets_tb: axil_aresetn alone, %0.1f ns after an axil_clk edge", offsets[i]);
      after_axil_edge(offsets[i]);
      axil_aresetn = 1'b0;
      fork
        count_assert("axil_rst_n", 1'b1, AXIL);
        count_assert("cross_axil_rst_n", 1'b1, CROSS_AXIL);
        count_assert("cross_clk_rst_n", 1'b0, CROSS_CLK);
        watch_high("axil_aresetn alone", 4'b1000, 8);
      join
      check("axil_aresetn asserted", 4'b1000);
      repeat (4) begin
        @(posedge axil_clk);
      end
      #0.5;
      axil_aresetn = 1'b1;
      fork
        count_release("axil_rst_n", 1'b1, AXIL, 2);
        count_release("cross_axil_rst_n", 1'b1, CROSS_AXIL, 2);
        count_release("cross_clk_rst_n", 1'b0, CROSS_CLK, 2);
      join
      @(posedge axil_clk);
      #0.5;
      check("released after axil_aresetn", 4'b1111);

      $display("ctrl_resets_tb: rst_n alone, %0.1f ns after an axil_clk edge", offsets[i]);
      after_axil_edge(offsets[i]);
      rst_n = 1'b0;
      fork
        count_assert("core_rst_n", 1'b0, CORE);
        count_assert("cross_clk_rst_n", 1'b0, CROSS_CLK);
        count_assert("cross_axil_rst_n", 1'b1, CROSS_AXIL);
        watch_high("rst_n alone", 4'b0100, 8);
      join
      check("rst_n asserted", 4'b0100);
      repeat (8) begin
        @(posedge clk);
      end
      #0.5;
      rst_n = 1'b1;
      fork
        count_release("core_rst_n", 1'b0, CORE, 2);
        count_release("cross_clk_rst_n", 1'b0, CROSS_CLK, 2);
        count_release("cross_axil_rst_n", 1'b1, CROSS_AXIL, 2);
      join
      @(posedge axil_clk);
      #0.5;
      check("released after rst_n", 4'b1111);
    end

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

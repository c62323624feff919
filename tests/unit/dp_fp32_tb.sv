// FP32 conversion test

module dp_fp32_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [47:0] in_sum;
  logic [7:0]  in_exp;
  logic        out_valid;
  logic [31:0] out_data;

  logic [47:0] vector_sum [$];
  logic [7:0]  vector_exp [$];
  logic [31:0] vector_result [$];

  fpe_fp32 dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_sum    (in_sum),
    .in_exp    (in_exp),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    logic [47:0] read_sum;
    logic [7:0]  read_exp;
    logic [31:0] read_result;
    logic        issued [$];

    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/fp32.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_fp32_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h\n", read_sum, read_exp, read_result) == 3) begin
      vector_sum.push_back(read_sum);
      vector_exp.push_back(read_exp);
      vector_result.push_back(read_result);
    end
    $fclose(fd);
    count = vector_sum.size();
    $display("dp_fp32_tb: %0d vectors", count);

    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // One conversion a cycle, valid toggled now and then
    errors = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        in_valid = cycle % 5 != 3;
        in_sum = vector_sum[cycle];
        in_exp = vector_exp[cycle];
        issued.push_back(in_valid);
      end else begin
        in_valid = 1'b0;
        issued.push_back(1'b0);
      end
      @(negedge clk);
      if (cycle >= LATENCY) begin
        logic expected_valid;
        expected_valid = issued.pop_front();
        // The stages load on valid data only, so a gap holds the last result
        if (out_valid !== expected_valid || (expected_valid && out_data !== vector_result[cycle - LATENCY])) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %b %h expected %h", cycle - LATENCY + 1, out_valid, out_data,
                     vector_result[cycle - LATENCY]);
        end
      end
    end

    if (errors == 0 && count > 0)
      $display("PASS dp_fp32_tb %0d vectors", count);
    else
      $display("FAIL dp_fp32_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

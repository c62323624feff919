// rsqrt unit test

module dp_rsqrt_tb;

  localparam int LATENCY = 4;

  logic clk = 1'b0;

  logic [23:0] x;
  logic [23:0] rinv;

  logic [23:0] vector_x [$];
  logic [23:0] vector_rinv [$];

  fpe_rsqrt dut (
    .clk  (clk),
    .x    (x),
    .rinv (rinv)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    logic [23:0] read_x;
    logic [23:0] read_rinv;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/rsqrt.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_rsqrt_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h\n", read_x, read_rinv) == 2) begin
      vector_x.push_back(read_x);
      vector_rinv.push_back(read_rinv);
    end
    $fclose(fd);
    count = vector_x.size();
    errors = 0;
    $display("dp_rsqrt_tb: %0d vectors", count);

    // Drive one vector a cycle and check the one LATENCY cycles older
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        x = vector_x[cycle];
      end
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (rinv !== vector_rinv[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %h", cycle - LATENCY + 1, rinv);
        end
      end
      if (cycle > 0 && cycle % 20000 == 0)
        $display("dp_rsqrt_tb: %0d cycles", cycle);
    end

    if (errors == 0 && count > 0)
      $display("PASS dp_rsqrt_tb %0d vectors", count);
    else
      $display("FAIL dp_rsqrt_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

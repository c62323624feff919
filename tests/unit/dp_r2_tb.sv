// r2 unit test

module dp_r2_tb;

  localparam int LATENCY = 3;

  logic clk = 1'b0;

  logic [23:0] diff_x;
  logic [23:0] diff_y;
  logic [23:0] diff_z;
  logic [23:0] eps2;
  logic [23:0] r2;

  logic [23:0] vector_diff_x [$];
  logic [23:0] vector_diff_y [$];
  logic [23:0] vector_diff_z [$];
  logic [23:0] vector_eps2 [$];
  logic [23:0] vector_r2 [$];

  fpe_r2 dut (
    .clk    (clk),
    .diff_x (diff_x),
    .diff_y (diff_y),
    .diff_z (diff_z),
    .eps2   (eps2),
    .r2     (r2)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    logic [23:0] read_diff_x;
    logic [23:0] read_diff_y;
    logic [23:0] read_diff_z;
    logic [23:0] read_eps2;
    logic [23:0] read_r2;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/r2.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_r2_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h\n", read_diff_x, read_diff_y, read_diff_z, read_eps2, read_r2) == 5) begin
      vector_diff_x.push_back(read_diff_x);
      vector_diff_y.push_back(read_diff_y);
      vector_diff_z.push_back(read_diff_z);
      vector_eps2.push_back(read_eps2);
      vector_r2.push_back(read_r2);
    end
    $fclose(fd);
    count = vector_diff_x.size();
    errors = 0;
    $display("dp_r2_tb: %0d vectors", count);

    // Drive one vector a cycle and check the one LATENCY cycles older
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        diff_x = vector_diff_x[cycle];
        diff_y = vector_diff_y[cycle];
        diff_z = vector_diff_z[cycle];
        eps2 = vector_eps2[cycle];
      end
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (r2 !== vector_r2[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %h", cycle - LATENCY + 1, r2);
        end
      end
      if (cycle > 0 && cycle % 20000 == 0)
        $display("dp_r2_tb: %0d cycles", cycle);
    end

    if (errors == 0 && count > 0)
      $display("PASS dp_r2_tb %0d vectors", count);
    else
      $display("FAIL dp_r2_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

// posdiff unit test

module dp_posdiff_tb;

  localparam int LATENCY = 2;

  logic clk = 1'b0;

  logic [95:0] source;
  logic [95:0] target;
  logic [23:0] diff_x;
  logic [23:0] diff_y;
  logic [23:0] diff_z;

  logic [95:0] vector_source [$];
  logic [95:0] vector_target [$];
  logic [23:0] vector_diff_x [$];
  logic [23:0] vector_diff_y [$];
  logic [23:0] vector_diff_z [$];

  fpe_posdiff dut (
    .clk    (clk),
    .source (source),
    .target (target),
    .diff_x (diff_x),
    .diff_y (diff_y),
    .diff_z (diff_z)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    logic [95:0] read_source;
    logic [95:0] read_target;
    logic [23:0] read_diff_x;
    logic [23:0] read_diff_y;
    logic [23:0] read_diff_z;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/posdiff.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_posdiff_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h\n", read_source, read_target, read_diff_x, read_diff_y, read_diff_z) == 5) begin
      vector_source.push_back(read_source);
      vector_target.push_back(read_target);
      vector_diff_x.push_back(read_diff_x);
      vector_diff_y.push_back(read_diff_y);
      vector_diff_z.push_back(read_diff_z);
    end
    $fclose(fd);
    count = vector_source.size();
    errors = 0;
    $display("dp_posdiff_tb: %0d vectors", count);

    // Drive one vector a cycle and check the one LATENCY cycles older
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        source = vector_source[cycle];
        target = vector_target[cycle];
      end
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (diff_x !== vector_diff_x[cycle - LATENCY]
          || diff_y !== vector_diff_y[cycle - LATENCY]
          || diff_z !== vector_diff_z[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %h %h %h", cycle - LATENCY + 1, diff_x, diff_y, diff_z);
        end
      end
      if (cycle > 0 && cycle % 20000 == 0)
        $display("dp_posdiff_tb: %0d cycles", cycle);
    end

    if (errors == 0 && count > 0)
      $display("PASS dp_posdiff_tb %0d vectors", count);
    else
      $display("FAIL dp_posdiff_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

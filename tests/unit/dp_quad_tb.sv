// quad unit test

module dp_quad_tb;

  localparam int LATENCY = 6;

  logic clk = 1'b0;

  logic [95:0] quad;
  logic [23:0] diff_x;
  logic [23:0] diff_y;
  logic [23:0] diff_z;
  logic [23:0] u_x;
  logic [23:0] u_y;
  logic [23:0] u_z;
  logic [23:0] dqd5;
  logic [5:0]  stage_load = '0;

  logic [95:0] vector_quad [$];
  logic [23:0] vector_diff_x [$];
  logic [23:0] vector_diff_y [$];
  logic [23:0] vector_diff_z [$];
  logic [23:0] vector_u_x [$];
  logic [23:0] vector_u_y [$];
  logic [23:0] vector_u_z [$];
  logic [23:0] vector_dqd5 [$];
  logic        vector_live [$];

  fpe_quad dut (
    .clk        (clk),
    .scan_en    (1'b0),
    .stage_load (stage_load),
    .quad       (quad),
    .diff_x     (diff_x),
    .diff_y     (diff_y),
    .diff_z     (diff_z),
    .u_x        (u_x),
    .u_y        (u_y),
    .u_z        (u_z),
    .dqd5       (dqd5)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    int checked;
    logic [95:0] read_quad;
    logic [23:0] read_diff_x;
    logic [23:0] read_diff_y;
    logic [23:0] read_diff_z;
    logic [23:0] read_u_x;
    logic [23:0] read_u_y;
    logic [23:0] read_u_z;
    logic [23:0] read_dqd5;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/quad.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_quad_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h\n", read_quad, read_diff_x, read_diff_y, read_diff_z, read_u_x, read_u_y, read_u_z, read_dqd5) == 8) begin
      vector_quad.push_back(read_quad);
      vector_diff_x.push_back(read_diff_x);
      vector_diff_y.push_back(read_diff_y);
      vector_diff_z.push_back(read_diff_z);
      vector_u_x.push_back(read_u_x);
      vector_u_y.push_back(read_u_y);
      vector_u_z.push_back(read_u_z);
      vector_dqd5.push_back(read_dqd5);
    end
    $fclose(fd);
    count = vector_quad.size();
    errors = 0;
    checked = 0;
    $display("dp_quad_tb: %0d vectors", count);

    // Hold the stages for a random quarter of the vectors, as for particle
    // terms, and for the first eight of every 64
    for (int index = 0; index < count; index++)
      vector_live.push_back(index % 64 < 8 ? 1'b0 : $urandom_range(0, 3) != 0);

    // Drive one vector a cycle and check the live one LATENCY cycles older.
    // Each stage loads when the vector entering it is live.
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        quad = vector_quad[cycle];
        diff_x = vector_diff_x[cycle];
        diff_y = vector_diff_y[cycle];
        diff_z = vector_diff_z[cycle];
      end
      for (int stage = 0; stage < LATENCY; stage++)
        stage_load[stage] = cycle >= stage && cycle - stage < count && vector_live[cycle - stage];
      @(negedge clk);
      if (cycle >= LATENCY && vector_live[cycle - LATENCY]) begin
        checked++;
        if (u_x !== vector_u_x[cycle - LATENCY]
          || u_y !== vector_u_y[cycle - LATENCY]
          || u_z !== vector_u_z[cycle - LATENCY]
          || dqd5 !== vector_dqd5[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %h %h %h %h", cycle - LATENCY + 1, u_x, u_y, u_z, dqd5);
        end
      end
      if (cycle > 0 && cycle % 20000 == 0)
        $display("dp_quad_tb: %0d cycles", cycle);
    end

    $display("dp_quad_tb: %0d live vectors checked, %0d held", checked, count - checked);
    if (errors == 0 && checked > 0)
      $display("PASS dp_quad_tb %0d vectors", count);
    else
      $display("FAIL dp_quad_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

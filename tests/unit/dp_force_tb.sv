// force unit test

module dp_force_tb;

  localparam int LATENCY = 8;

  logic clk = 1'b0;

  logic [1:0] pass;
  logic [23:0] rinv;
  logic [23:0] factor;
  logic [23:0] vector_x;
  logic [23:0] vector_y;
  logic [23:0] vector_z;
  logic [23:0] term_x;
  logic [23:0] term_y;
  logic [23:0] term_z;

  logic [1:0] vector_pass [$];
  logic [23:0] vector_rinv [$];
  logic [23:0] vector_factor [$];
  logic [23:0] vector_vector_x [$];
  logic [23:0] vector_vector_y [$];
  logic [23:0] vector_vector_z [$];
  logic [23:0] vector_term_x [$];
  logic [23:0] vector_term_y [$];
  logic [23:0] vector_term_z [$];

  fpe_force dut (
    .clk      (clk),
    .pass     (pass),
    .rinv     (rinv),
    .factor   (factor),
    .vector_x (vector_x),
    .vector_y (vector_y),
    .vector_z (vector_z),
    .term_x   (term_x),
    .term_y   (term_y),
    .term_z   (term_z)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    logic [1:0] read_pass;
    logic [23:0] read_rinv;
    logic [23:0] read_factor;
    logic [23:0] read_vector_x;
    logic [23:0] read_vector_y;
    logic [23:0] read_vector_z;
    logic [23:0] read_term_x;
    logic [23:0] read_term_y;
    logic [23:0] read_term_z;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/force.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_force_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h\n", read_pass, read_rinv, read_factor, read_vector_x, read_vector_y, read_vector_z, read_term_x, read_term_y, read_term_z) == 9) begin
      vector_pass.push_back(read_pass);
      vector_rinv.push_back(read_rinv);
      vector_factor.push_back(read_factor);
      vector_vector_x.push_back(read_vector_x);
      vector_vector_y.push_back(read_vector_y);
      vector_vector_z.push_back(read_vector_z);
      vector_term_x.push_back(read_term_x);
      vector_term_y.push_back(read_term_y);
      vector_term_z.push_back(read_term_z);
    end
    $fclose(fd);
    count = vector_pass.size();
    errors = 0;
    $display("dp_force_tb: %0d vectors", count);

    if (count > 0)
      factor = vector_factor[0];

    // Drive one vector a cycle and check the one LATENCY cycles older
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle < count) begin
        pass = vector_pass[cycle];
        rinv = vector_rinv[cycle];
        vector_x = vector_vector_x[cycle];
        vector_y = vector_vector_y[cycle];
        vector_z = vector_vector_z[cycle];
      end

      // Drive each factor a cycle ahead of its r^-1
      if (cycle + 1 < count)
        factor = vector_factor[cycle + 1];
      @(negedge clk);
      if (cycle >= LATENCY) begin
        if (term_x !== vector_term_x[cycle - LATENCY]
          || term_y !== vector_term_y[cycle - LATENCY]
          || term_z !== vector_term_z[cycle - LATENCY]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d: got %h %h %h", cycle - LATENCY + 1, term_x, term_y, term_z);
        end
      end
      if (cycle > 0 && cycle % 20000 == 0)
        $display("dp_force_tb: %0d cycles", cycle);
    end

    if (errors == 0 && count > 0)
      $display("PASS dp_force_tb %0d vectors", count);
    else
      $display("FAIL dp_force_tb %0d of %0d vectors wrong", errors, count);
    $finish;
  end

endmodule

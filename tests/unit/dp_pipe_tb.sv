// Force pipeline test

module dp_pipe_tb;

  localparam int LATENCY = 17;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [2:0]  in_slot;
  logic [1:0]  in_pass;
  logic        in_last;
  logic [95:0] in_src_pos;
  logic [31:0] in_src_mass;
  logic [95:0] in_src_quad;
  logic [95:0] in_tgt_pos;
  logic [31:0] in_eps2;
  logic        out_valid;
  logic [2:0]  out_slot;
  logic        out_last;
  logic [23:0] out_term_x;
  logic [23:0] out_term_y;
  logic [23:0] out_term_z;

  logic [2:0]  vector_slot [$];
  logic [1:0]  vector_pass [$];
  logic        vector_last [$];
  logic [95:0] vector_source [$];
  logic [31:0] vector_mass [$];
  logic [95:0] vector_quad [$];
  logic [95:0] vector_target [$];
  logic [31:0] vector_eps2 [$];
  logic [71:0] vector_term [$];

  fpe_pipe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_slot     (in_slot),
    .in_pass     (in_pass),
    .in_last     (in_last),
    .in_src_pos  (in_src_pos),
    .in_src_mass (in_src_mass),
    .in_src_quad (in_src_quad),
    .in_tgt_pos  (in_tgt_pos),
    .in_eps2     (in_eps2),
    .out_valid   (out_valid),
    .out_slot    (out_slot),
    .out_last    (out_last),
    .out_term_x  (out_term_x),
    .out_term_y  (out_term_y),
    .out_term_z  (out_term_z)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    int seen;
    int next;
    logic [2:0]  read_slot;
    logic [1:0]  read_pass;
    logic        read_last;
    logic [95:0] read_source;
    logic [31:0] read_mass;
    logic [95:0] read_quad;
    logic [95:0] read_target;
    logic [31:0] read_eps2;
    logic [23:0] read_x;
    logic [23:0] read_y;
    logic [23:0] read_z;
    int          issued_index [$];

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/pipe.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_pipe_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h\n", read_slot, read_pass, read_last, read_source,
                   read_mass, read_quad, read_target, read_eps2, read_x, read_y, read_z) == 11) begin
      vector_slot.push_back(read_slot);
      vector_pass.push_back(read_pass);
      vector_last.push_back(read_last);
      vector_source.push_back(read_source);
      vector_mass.push_back(read_mass);
      vector_quad.push_back(read_quad);
      vector_target.push_back(read_target);
      vector_eps2.push_back(read_eps2);
      vector_term.push_back({read_z, read_y, read_x});
    end
    $fclose(fd);
    count = vector_slot.size();
    $display("dp_pipe_tb: %0d vectors", count);

    // Reset
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Issue the vectors with a few idle cycles; poison inputs while idle
    errors = 0;
    seen = 0;
    next = 0;
    for (int cycle = 0; next < count || issued_index.size() > LATENCY || seen < count && cycle < 4 * count; cycle++) begin
      @(posedge clk);
      #1;
      if (next < count && ($urandom_range(7) != 0)) begin
        in_valid = 1'b1;
        in_slot = vector_slot[next];
        in_pass = vector_pass[next];
        in_last = vector_last[next];
        in_src_pos = vector_source[next];
        in_src_mass = vector_mass[next];
        in_src_quad = vector_quad[next];
        in_tgt_pos = vector_target[next];
        in_eps2 = vector_eps2[next];
        issued_index.push_back(next);
        next++;
      end else begin
        in_valid = 1'b0;
        in_slot = 3'($urandom);
        in_pass = 2'($urandom);
        in_last = 1'($urandom);
        in_src_pos = {$urandom, $urandom, $urandom};
        in_src_mass = $urandom;
        in_src_quad = {$urandom, $urandom, $urandom};
        in_tgt_pos = {$urandom, $urandom, $urandom};
        in_eps2 = $urandom;
        issued_index.push_back(-1);
      end

      // The output now belongs to the issue LATENCY cycles back
      @(negedge clk);
      if (issued_index.size() > LATENCY) begin
        int index;
        index = issued_index.pop_front();
        if (out_valid !== (index >= 0)) begin
          errors++;
          $display("MISMATCH cycle %0d: out_valid %b", cycle, out_valid);
        end else if (index >= 0) begin
          seen++;
          if (out_slot !== vector_slot[index] || out_last !== vector_last[index]
              || {out_term_z, out_term_y, out_term_x} !== vector_term[index]) begin
            errors++;
            if (errors <= 10)
              $display("MISMATCH vector %0d: got %h %h %h slot %0d last %b", index + 1,
                       out_term_x, out_term_y, out_term_z, out_slot, out_last);
          end
          if (seen % 5000 == 0)
            $display("dp_pipe_tb: %0d terms checked", seen);
        end
      end
    end

    if (errors == 0 && seen == count)
      $display("PASS dp_pipe_tb %0d vectors", seen);
    else
      $display("FAIL dp_pipe_tb %0d errors, %0d of %0d vectors seen", errors, seen, count);
    $finish;
  end

endmodule

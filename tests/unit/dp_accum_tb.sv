// Accumulator test with a model of the slot registers

module dp_accum_tb;

  localparam int SLOTS = 4;
  localparam logic [7:0] EXP_START = 8'd0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        term_valid;
  logic [2:0]  term_slot;
  logic        term_last;
  logic [23:0] term_x;
  logic [23:0] term_y;
  logic [23:0] term_z;
  logic [2:0]  rd_slot;
  logic [47:0] rd_sum_x;
  logic [47:0] rd_sum_y;
  logic [47:0] rd_sum_z;
  logic [7:0]  rd_exp;
  logic        wr_valid;
  logic [2:0]  wr_slot;
  logic        wr_last;
  logic [47:0] wr_sum_x;
  logic [47:0] wr_sum_y;
  logic [47:0] wr_sum_z;
  logic [7:0]  wr_exp;

  logic [47:0] slot_x [SLOTS];
  logic [47:0] slot_y [SLOTS];
  logic [47:0] slot_z [SLOTS];
  logic [7:0]  slot_exp [SLOTS];

  logic        vector_valid [$];
  logic [2:0]  vector_slot [$];
  logic        vector_last [$];
  logic [71:0] vector_term [$];
  logic [151:0] vector_write [$];

  fpe_accum dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .term_valid (term_valid),
    .term_slot  (term_slot),
    .term_last  (term_last),
    .term_x     (term_x),
    .term_y     (term_y),
    .term_z     (term_z),
    .rd_slot    (rd_slot),
    .rd_sum_x   (rd_sum_x),
    .rd_sum_y   (rd_sum_y),
    .rd_sum_z   (rd_sum_z),
    .rd_exp     (rd_exp),
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_last    (wr_last),
    .wr_sum_x   (wr_sum_x),
    .wr_sum_y   (wr_sum_y),
    .wr_sum_z   (wr_sum_z),
    .wr_exp     (wr_exp)
  );

  always #5 clk = ~clk;

  // Slot registers: read by slot, written by stage two, cleared after the last term
  assign rd_sum_x = slot_x[rd_slot[1:0]];
  assign rd_sum_y = slot_y[rd_slot[1:0]];
  assign rd_sum_z = slot_z[rd_slot[1:0]];
  assign rd_exp = slot_exp[rd_slot[1:0]];

  always @(posedge clk) begin
    if (wr_valid) begin
      slot_x[wr_slot[1:0]] <= wr_last ? 48'd0 : wr_sum_x;
      slot_y[wr_slot[1:0]] <= wr_last ? 48'd0 : wr_sum_y;
      slot_z[wr_slot[1:0]] <= wr_last ? 48'd0 : wr_sum_z;
      slot_exp[wr_slot[1:0]] <= wr_last ? EXP_START : wr_exp;
    end
  end

  initial begin
    string path;
    int fd;
    int count;
    int errors;
    int writes;
    logic        read_valid;
    logic [2:0]  read_slot;
    logic        read_last;
    logic [23:0] read_x;
    logic [23:0] read_y;
    logic [23:0] read_z;
    logic [47:0] read_sum_x;
    logic [47:0] read_sum_y;
    logic [47:0] read_sum_z;
    logic [7:0]  read_exp;

    if (!$value$plusargs("vectors=%s", path))
      path = "build/datapath/vectors";
    fd = $fopen({path, "/accum.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL dp_accum_tb: no vector file");
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h\n", read_valid, read_slot, read_last, read_x, read_y, read_z,
                   read_sum_x, read_sum_y, read_sum_z, read_exp) == 10) begin
      vector_valid.push_back(read_valid);
      vector_slot.push_back(read_slot);
      vector_last.push_back(read_last);
      vector_term.push_back({read_z, read_y, read_x});
      vector_write.push_back({read_sum_z, read_sum_y, read_sum_x, read_exp});
    end
    $fclose(fd);
    count = vector_valid.size();
    $display("dp_accum_tb: %0d cycles", count);

    // Reset with every slot cleared
    for (int s = 0; s < SLOTS; s++) begin
      slot_x[s] = 48'd0;
      slot_y[s] = 48'd0;
      slot_z[s] = 48'd0;
      slot_exp[s] = EXP_START;
    end
    term_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // One stimulus line a cycle; stage two writes it in the next cycle
    errors = 0;
    writes = 0;
    for (int cycle = 0; cycle <= count; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle > 0 && vector_valid[cycle-1]) begin
        writes++;
        if (!wr_valid || wr_slot !== vector_slot[cycle-1] || wr_last !== vector_last[cycle-1]
            || {wr_sum_z, wr_sum_y, wr_sum_x, wr_exp} !== vector_write[cycle-1]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH line %0d: got %h %h %h exp %h", cycle, wr_sum_x, wr_sum_y, wr_sum_z, wr_exp);
        end
        if (writes % 10000 == 0)
          $display("dp_accum_tb: %0d writes checked", writes);
      end else if (cycle > 0 && wr_valid) begin
        errors++;
        $display("MISMATCH line %0d: write without a term", cycle);
      end
      if (cycle < count) begin
        term_valid = vector_valid[cycle];
        term_slot = vector_slot[cycle];
        term_last = vector_last[cycle];
        {term_z, term_y, term_x} = vector_term[cycle];
      end else begin
        term_valid = 1'b0;
      end
    end

    if (errors == 0 && writes > 0)
      $display("PASS dp_accum_tb %0d writes", writes);
    else
      $display("FAIL dp_accum_tb %0d errors in %0d writes", errors, writes);
    $finish;
  end

endmodule

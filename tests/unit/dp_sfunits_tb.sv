// Short-float unit test

module dp_sfunits_tb;

  string dir;
  logic  clk = 1'b0;
  int    errors = 0;
  int    total = 0;

  logic [23:0] a;
  logic [23:0] b;
  logic [23:0] mul_16x16;
  logic [23:0] mul_16x12;
  logic [23:0] mul_12x12;
  logic [23:0] square;
  logic        sign;
  logic [31:0] magnitude;
  logic [10:0] scale;
  logic [23:0] pack_32;
  logic [23:0] pack_22;
  logic [23:0] pack_28;
  logic [31:0] value;
  logic [23:0] converted;

  localparam int EDGE_FIELDS [5] = '{0, 1, 2, 254, 255};

  fpe_sfmul u_mul_16x16 (.clk(clk), .a(a), .b(b), .product(mul_16x16));
  fpe_sfmul #(.A_BITS(16), .B_BITS(12)) u_mul_16x12 (.clk(clk), .a(a), .b(b), .product(mul_16x12));
  fpe_sfmul #(.A_BITS(12), .B_BITS(12)) u_mul_12x12 (.clk(clk), .a(a), .b(b), .product(mul_12x12));
  fpe_sfsq u_square (.a(a), .square(square));
  fpe_sfpack #(.WIDTH(32)) u_pack_32 (.sign(sign), .magnitude(magnitude), .scale(scale), .result(pack_32));
  fpe_sfpack #(.WIDTH(22)) u_pack_22 (.sign(sign), .magnitude(magnitude[21:0]), .scale(scale), .result(pack_22));
  fpe_sfpack #(.WIDTH(28)) u_pack_28 (.sign(sign), .magnitude(magnitude[27:0]), .scale(scale), .result(pack_28));
  fpe_sfconv u_conv (.value(value), .result(converted));

  // Compare one result
  task automatic check(string name, int line, logic [31:0] got, logic [31:0] expected);
    total++;
    if (got !== expected) begin
      errors++;
      if (errors <= 10)
        $display("MISMATCH %s line %0d: got %h expected %h", name, line, got, expected);
    end
  endtask

  task automatic run_mul(string name, int variant);
    int fd;
    int line;
    logic [23:0] expected;
    fd = $fopen({dir, "/", name, ".txt"}, "r");
    line = 0;
    while ($fscanf(fd, "%h %h %h\n", a, b, expected) == 3) begin
      line++;
      #1;
      clk = 1'b1;
      #1;
      clk = 1'b0;
      case (variant)
        0: check(name, line, 32'(mul_16x16), 32'(expected));
        1: check(name, line, 32'(mul_16x12), 32'(expected));
        default: check(name, line, 32'(mul_12x12), 32'(expected));
      endcase
    end
    $fclose(fd);
    $display("%s: %0d vectors", name, line);
  endtask

  task automatic run_square();
    int fd;
    int line;
    logic [23:0] expected;
    fd = $fopen({dir, "/sfsq.txt"}, "r");
    line = 0;
    b = 24'd0;
    while ($fscanf(fd, "%h %h\n", a, expected) == 2) begin
      line++;
      #1;
      check("sfsq", line, 32'(square), 32'(expected));
    end
    $fclose(fd);
    $display("sfsq: %0d vectors", line);
  endtask

  task automatic run_pack(int width);
    int fd;
    int line;
    logic [23:0] expected;
    fd = $fopen($sformatf("%s/sfpack_%0d.txt", dir, width), "r");
    line = 0;
    while ($fscanf(fd, "%h %h %h %h\n", sign, magnitude, scale, expected) == 4) begin
      line++;
      #1;
      case (width)
        32: check("sfpack_32", line, 32'(pack_32), 32'(expected));
        22: check("sfpack_22", line, 32'(pack_22), 32'(expected));
        default: check("sfpack_28", line, 32'(pack_28), 32'(expected));
      endcase
    end
    $fclose(fd);
    $display("sfpack_%0d: %0d vectors", width, line);
  endtask

  task automatic run_conv();
    int fd;
    int line;
    logic [23:0] expected;
    int field_count [256];
    fd = $fopen({dir, "/sfconv.txt"}, "r");
    line = 0;
    foreach (field_count[i])
      field_count[i] = 0;
    while ($fscanf(fd, "%h %h\n", value, expected) == 2) begin
      line++;
      field_count[value[30:23]]++;
      #1;
      check("sfconv", line, 32'(converted), 32'(expected));
    end
    $fclose(fd);
    $display("sfconv: %0d vectors", line);

    // Require the exponent fields at both ends of the range
    foreach (EDGE_FIELDS[i]) begin
      $display("sfconv: %0d vectors of exponent field %0d", field_count[EDGE_FIELDS[i]], EDGE_FIELDS[i]);
      total++;
      if (field_count[EDGE_FIELDS[i]] == 0) begin
        errors++;
        $display("MISSING sfconv vectors of exponent field %0d", EDGE_FIELDS[i]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir))
      dir = "build/datapath/vectors";
    run_mul("sfmul_16x16", 0);
    run_mul("sfmul_16x12", 1);
    run_mul("sfmul_12x12", 2);
    run_square();
    run_pack(32);
    run_pack(22);
    run_pack(28);
    run_conv();
    if (errors == 0 && total > 0)
      $display("PASS dp_sfunits_tb %0d checks", total);
    else
      $display("FAIL dp_sfunits_tb %0d of %0d checks wrong", errors, total);
    $finish;
  end

endmodule

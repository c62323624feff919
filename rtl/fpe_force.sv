// Pass scalar and vector term

module fpe_force (
  input  logic        clk,
  input  logic [1:0]  pass,
  input  logic [23:0] rinv,
  input  logic [23:0] factor,
  input  logic [23:0] vector_x,
  input  logic [23:0] vector_y,
  input  logic [23:0] vector_z,
  output logic [23:0] term_x,
  output logic [23:0] term_y,
  output logic [23:0] term_z
);

  localparam logic [23:0] ONE = {1'b0, 8'd127, 15'd0};

  logic [23:0] square;
  logic [23:0] first;
  logic [23:0] square_a;
  logic [23:0] first_a;
  logic [1:0]  pass_a;
  logic [23:0] vector_a [3];

  logic [23:0] fourth;
  logic [23:0] third;
  logic [23:0] square_b;
  logic [23:0] fourth_b;
  logic [23:0] third_b;
  logic [1:0]  pass_b;
  logic [23:0] vector_b [3];

  logic [23:0] power;
  logic [23:0] scalar;
  logic [23:0] scalar_c;
  logic [23:0] vector_c [3];

  logic [23:0] term [3];

  // r^-2 and factor * r^-1
  fpe_sfsq u_square (
    .a      (rinv),
    .square (square)
  );

  fpe_sfmul u_first (
    .a       (rinv),
    .b       (factor),
    .product (first)
  );

  always_ff @(posedge clk) begin
    square_a <= square;
    first_a <= first;
    pass_a <= pass;
    vector_a[0] <= vector_x;
    vector_a[1] <= vector_y;
    vector_a[2] <= vector_z;
  end

  // r^-4 at quadrupole precision and factor * r^-3
  fpe_sfmul #(
    .A_BITS (12),
    .B_BITS (12)
  ) u_fourth (
    .a       (square_a),
    .b       (square_a),
    .product (fourth)
  );

  fpe_sfmul u_third (
    .a       (first_a),
    .b       (square_a),
    .product (third)
  );

  always_ff @(posedge clk) begin
    square_b <= square_a;
    fourth_b <= fourth;
    third_b <= third;
    pass_b <= pass_a;
    for (int k = 0; k < 3; k++)
      vector_b[k] <= vector_a[k];
  end

  // Scalar of the pass: m r^-3, -r^-5 or 5/2 dQd r^-7
  always_comb begin
    case (pass_b)
      2'd0: power = ONE;
      2'd1: power = {1'b1, square_b[22:0]};
      default: power = fourth_b;
    endcase
  end

  fpe_sfmul #(
    .A_BITS (16),
    .B_BITS (12)
  ) u_scalar (
    .a       (third_b),
    .b       (power),
    .product (scalar)
  );

  always_ff @(posedge clk) begin
    scalar_c <= scalar;
    for (int k = 0; k < 3; k++)
      vector_c[k] <= vector_b[k];
  end

  // Scalar times vector
  for (genvar k = 0; k < 3; k++) begin : g_term
    fpe_sfmul u_term (
      .a       (scalar_c),
      .b       (vector_c[k]),
      .product (term[k])
    );
  end

  always_ff @(posedge clk) begin
    term_x <= term[0];
    term_y <= term[1];
    term_z <= term[2];
  end

endmodule

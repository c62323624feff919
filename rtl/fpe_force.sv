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

  // Every product takes two stages, so the vector waits six before its own.
  // Its multipliers register the sixth stage themselves, as Booth digits.
  localparam int VECTOR_DELAY = 5;

  logic [23:0] square;
  logic [23:0] first;
  logic [23:0] square_a;
  logic [23:0] first_a;

  logic [23:0] fourth;
  logic [23:0] third;
  logic [23:0] square_late;
  logic [23:0] power;
  logic [23:0] power_b;
  logic [23:0] third_b;

  logic [3:1][1:0]  pass_q;
  logic [VECTOR_DELAY:1][2:0][23:0] vector_q;

  logic [23:0] scalar;
  logic [23:0] scalar_c;

  logic [23:0] term [3];

  // Carry the pass and the vector
  always_ff @(posedge clk) begin
    pass_q[1] <= pass;
    for (int s = 2; s <= 3; s++)
      pass_q[s] <= pass_q[s-1];
    vector_q[1][0] <= vector_x;
    vector_q[1][1] <= vector_y;
    vector_q[1][2] <= vector_z;
    for (int s = 2; s <= VECTOR_DELAY; s++)
      vector_q[s] <= vector_q[s-1];
  end

  // r^-2 and factor * r^-1
  fpe_sfmul #(
    .SQUARE (1'b1)
  ) u_square (
    .clk     (clk),
    .a       (rinv),
    .b       (rinv),
    .product (square)
  );

  // The factor arrives a cycle ahead of r^-1, so that its Booth digits are
  // registered beside this multiplier instead of in the pass select.
  fpe_sfmul #(
    .B_AHEAD (1'b1)
  ) u_first (
    .clk     (clk),
    .a       (rinv),
    .b       (factor),
    .product (first)
  );

  always_ff @(posedge clk) begin
    square_a <= square;
    first_a <= first;
  end

  // r^-4 at quadrupole precision and factor * r^-3
  fpe_sfmul #(
    .A_BITS (12),
    .B_BITS (12),
    .SQUARE (1'b1)
  ) u_fourth (
    .clk     (clk),
    .a       (square_a),
    .b       (square_a),
    .product (fourth)
  );

  fpe_sfmul u_third (
    .clk     (clk),
    .a       (first_a),
    .b       (square_a),
    .product (third)
  );

  // Power of the pass: 1.0, -r^-2 or r^-4. It is selected and registered
  // with the products, so that the pass decides ahead of the scalar stage.
  always_comb begin
    case (pass_q[3])
      2'd0: power = ONE;
      2'd1: power = {1'b1, square_late[22:0]};
      default: power = fourth;
    endcase
  end

  always_ff @(posedge clk) begin
    square_late <= square_a;
    power_b <= power;
    third_b <= third;
  end

  // Scalar of the pass: m r^-3, -r^-5 or 5/2 dQd r^-7
  fpe_sfmul #(
    .A_BITS (16),
    .B_BITS (12)
  ) u_scalar (
    .clk     (clk),
    .a       (third_b),
    .b       (power_b),
    .product (scalar)
  );

  always_ff @(posedge clk) begin
    scalar_c <= scalar;
  end

  // Scalar times vector
  for (genvar k = 0; k < 3; k++) begin : g_term
    fpe_sfmul #(
      .B_AHEAD (1'b1)
    ) u_term (
      .clk     (clk),
      .a       (scalar_c),
      .b       (vector_q[VECTOR_DELAY][k]),
      .product (term[k])
    );
  end

  always_ff @(posedge clk) begin
    term_x <= term[0];
    term_y <= term[1];
    term_z <= term[2];
  end

endmodule

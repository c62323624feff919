// Quadrupole operands

module fpe_quad (
  input  logic        clk,
  input  logic [95:0] quad,
  input  logic [23:0] diff_x,
  input  logic [23:0] diff_y,
  input  logic [23:0] diff_z,
  output logic [23:0] u_x,
  output logic [23:0] u_y,
  output logic [23:0] u_z,
  output logic [23:0] dqd5
);

  // Block mantissas: nine bits below one shared exponent, truncated.
  // The dot product takes u without its low DOT_SHIFT bits.
  localparam int FIELD = 9;
  localparam int DOT_SHIFT = 7;
  localparam int U_BITS = 2 * FIELD + 3;
  localparam int TOP_BITS = U_BITS - DOT_SHIFT;
  localparam int DOT_BITS = FIELD + TOP_BITS + 2;
  localparam int DOT5_BITS = DOT_BITS + 2;
  localparam logic signed [10:0] U_OFFSET = 11'(252 + 2 * FIELD);
  localparam logic signed [10:0] DOT_OFFSET = 11'(127 + FIELD - DOT_SHIFT);

  // Component order in the quadrupole word and in the mantissa arrays
  localparam int XX = 0;
  localparam int XY = 1;
  localparam int XZ = 2;
  localparam int YY = 3;
  localparam int YZ = 4;
  localparam int ZZ = 5;

  logic [7:0]       quad_exp [6];
  logic [7:0]       quad_pair [3];
  logic [2:0]       quad_is_top;
  logic [7:0]       quad_top;
  logic [7:0]       vector_exp [3];
  logic [2:0]       vector_is_top;
  logic [7:0]       vector_top;
  logic [23:0]      diff [3];

  logic [FIELD-1:0] quad_magnitude_a [6];
  logic             quad_negative_a [6];
  logic [FIELD-1:0] vector_magnitude_a [3];
  logic             vector_negative_a [3];
  logic [7:0]       quad_top_a;
  logic [7:0]       vector_top_a;

  logic signed [FIELD:0]   quad_mantissa [6];
  logic signed [FIELD:0]   vector_mantissa [3];
  logic signed [FIELD+2:0] diagonal_b [3];
  logic signed [FIELD:0]   cross_b [3];
  logic signed [FIELD:0]   vector_b [3];
  logic signed [FIELD+1:0] pair_b [3];
  logic signed [10:0]      u_scale_b;
  logic [7:0]              vector_top_b;

  logic signed [U_BITS:0] diagonal_term [3];
  logic signed [U_BITS:0] cross_term [3];
  logic signed [U_BITS:0] products [3];
  logic signed [U_BITS-1:0] products_c [3];
  logic signed [FIELD:0] vector_c [3];
  logic signed [10:0] u_scale_c;
  logic [7:0]         vector_top_c;

  logic signed [TOP_BITS-1:0] u_top [3];
  logic signed [DOT_BITS-2:0] dot_term [3];
  logic signed [DOT_BITS-1:0] dot;
  logic signed [DOT_BITS-1:0] dot_d;
  logic [U_BITS-2:0]  u_magnitude_d [3];
  logic               u_negative_d [3];
  logic signed [10:0] u_scale_d;
  logic signed [10:0] dot_scale_d;

  logic [23:0]        u_packed [3];
  logic signed [DOT5_BITS-1:0] dot5;
  logic [DOT5_BITS-2:0] dot5_magnitude_e;
  logic               dot5_negative_e;
  logic signed [10:0] dot_scale_e;
  logic [23:0]        u_e [3];
  logic [23:0]        dqd5_packed;

  // Stage A: bfloat16 exponents, 0 and 255 counting as zero
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      quad_exp[c] = quad[16*c+7 +: 8];
      if (quad_exp[c] == 8'hFF)
        quad_exp[c] = 8'd0;
    end
  end

  // Shared quadrupole exponent, the last level from three compares in parallel
  always_comb begin
    for (int p = 0; p < 3; p++)
      quad_pair[p] = quad_exp[2*p] > quad_exp[2*p+1] ? quad_exp[2*p] : quad_exp[2*p+1];
    quad_is_top[0] = quad_pair[0] >= quad_pair[1] && quad_pair[0] >= quad_pair[2];
    quad_is_top[1] = !quad_is_top[0] && quad_pair[1] >= quad_pair[2];
    quad_is_top[2] = !quad_is_top[0] && !quad_is_top[1];
    quad_top = '0;
    for (int p = 0; p < 3; p++) begin
      if (quad_is_top[p])
        quad_top = quad_pair[p];
    end
  end

  // Shared exponent of the difference vector
  assign diff[0] = diff_x;
  assign diff[1] = diff_y;
  assign diff[2] = diff_z;

  always_comb begin
    for (int k = 0; k < 3; k++)
      vector_exp[k] = diff[k][22:15];
    vector_is_top[0] = vector_exp[0] >= vector_exp[1] && vector_exp[0] >= vector_exp[2];
    vector_is_top[1] = !vector_is_top[0] && vector_exp[1] >= vector_exp[2];
    vector_is_top[2] = !vector_is_top[0] && !vector_is_top[1];
    vector_top = '0;
    for (int k = 0; k < 3; k++) begin
      if (vector_is_top[k])
        vector_top = vector_exp[k];
    end
  end

  // Align the magnitudes to the shared exponents
  always_ff @(posedge clk) begin
    for (int c = 0; c < 6; c++) begin
      if (quad_exp[c] == 8'd0)
        quad_magnitude_a[c] <= '0;
      else
        quad_magnitude_a[c] <= FIELD'({1'b1, quad[16*c +: 7], (FIELD-8)'(0)} >> (quad_top - quad_exp[c]));
      quad_negative_a[c] <= quad[16*c+15];
    end
    for (int k = 0; k < 3; k++) begin
      if (vector_exp[k] == 8'd0)
        vector_magnitude_a[k] <= '0;
      else
        vector_magnitude_a[k] <= FIELD'({1'b1, diff[k][14:16-FIELD]} >> (vector_top - vector_exp[k]));
      vector_negative_a[k] <= diff[k][23];
    end
    quad_top_a <= quad_top;
    vector_top_a <= vector_top;
  end

  // Stage B: signed mantissas
  always_comb begin
    for (int c = 0; c < 6; c++)
      quad_mantissa[c] = quad_negative_a[c] ? -$signed({1'b0, quad_magnitude_a[c]}) : $signed({1'b0, quad_magnitude_a[c]});
    for (int k = 0; k < 3; k++)
      vector_mantissa[k] = vector_negative_a[k] ? -$signed({1'b0, vector_magnitude_a[k]}) : $signed({1'b0, vector_magnitude_a[k]});
  end

  // For symmetric Q, u_i = (Q_ii - sum of row i's cross terms) d_i plus
  // Q_ij (d_i + d_j) for each cross term, so six products give u exactly.
  always_ff @(posedge clk) begin
    diagonal_b[0] <= (FIELD+3)'(quad_mantissa[XX]) - (FIELD+3)'(quad_mantissa[XY]) - (FIELD+3)'(quad_mantissa[XZ]);
    diagonal_b[1] <= (FIELD+3)'(quad_mantissa[YY]) - (FIELD+3)'(quad_mantissa[XY]) - (FIELD+3)'(quad_mantissa[YZ]);
    diagonal_b[2] <= (FIELD+3)'(quad_mantissa[ZZ]) - (FIELD+3)'(quad_mantissa[XZ]) - (FIELD+3)'(quad_mantissa[YZ]);
    cross_b[0] <= quad_mantissa[XY];
    cross_b[1] <= quad_mantissa[XZ];
    cross_b[2] <= quad_mantissa[YZ];
    pair_b[0] <= (FIELD+2)'(vector_mantissa[0]) + (FIELD+2)'(vector_mantissa[1]);
    pair_b[1] <= (FIELD+2)'(vector_mantissa[0]) + (FIELD+2)'(vector_mantissa[2]);
    pair_b[2] <= (FIELD+2)'(vector_mantissa[1]) + (FIELD+2)'(vector_mantissa[2]);
    for (int k = 0; k < 3; k++)
      vector_b[k] <= vector_mantissa[k];
    u_scale_b <= 11'(quad_top_a) + 11'(vector_top_a) - U_OFFSET;
    vector_top_b <= vector_top_a;
  end

  // Stage C: u = Q d
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      diagonal_term[k] = diagonal_b[k] * vector_b[k];
      cross_term[k] = cross_b[k] * pair_b[k];
    end
    products[0] = diagonal_term[0] + cross_term[0] + cross_term[1];
    products[1] = diagonal_term[1] + cross_term[0] + cross_term[2];
    products[2] = diagonal_term[2] + cross_term[1] + cross_term[2];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      products_c[k] <= products[k][U_BITS-1:0];
      vector_c[k] <= vector_b[k];
    end
    u_scale_c <= u_scale_b;
    vector_top_c <= vector_top_b;
  end

  // Stage D: d . u with u cut to its top bits, and |u|
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      u_top[k] = TOP_BITS'(products_c[k] >>> DOT_SHIFT);
      dot_term[k] = vector_c[k] * u_top[k];
    end
    dot = DOT_BITS'(dot_term[0]) + DOT_BITS'(dot_term[1]) + DOT_BITS'(dot_term[2]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      u_magnitude_d[k] <= products_c[k][U_BITS-1] ? (U_BITS-1)'(-products_c[k]) : products_c[k][U_BITS-2:0];
      u_negative_d[k] <= products_c[k][U_BITS-1];
    end
    dot_d <= dot;
    u_scale_d <= u_scale_c;
    dot_scale_d <= u_scale_c + 11'(vector_top_c) - DOT_OFFSET;
  end

  // Stage E: u to short float, and 5/2 d.Q.d as five times the dot product one place lower
  for (genvar k = 0; k < 3; k++) begin : g_u
    fpe_sfpack #(
      .WIDTH (U_BITS - 1)
    ) u_pack (
      .sign      (u_negative_d[k]),
      .magnitude (u_magnitude_d[k]),
      .scale     (u_scale_d),
      .result    (u_packed[k])
    );
  end

  assign dot5 = (DOT5_BITS'(dot_d) <<< 2) + DOT5_BITS'(dot_d);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      u_e[k] <= u_packed[k];
    dot5_magnitude_e <= dot5[DOT5_BITS-1] ? (DOT5_BITS-1)'(-dot5) : dot5[DOT5_BITS-2:0];
    dot5_negative_e <= dot5[DOT5_BITS-1];
    dot_scale_e <= dot_scale_d;
  end

  // Stage F: d.Q.d to short float
  fpe_sfpack #(
    .WIDTH (DOT5_BITS - 1)
  ) u_dot_pack (
    .sign      (dot5_negative_e),
    .magnitude (dot5_magnitude_e),
    .scale     (dot_scale_e),
    .result    (dqd5_packed)
  );

  always_ff @(posedge clk) begin
    u_x <= u_e[0];
    u_y <= u_e[1];
    u_z <= u_e[2];
    dqd5 <= dqd5_packed;
  end

endmodule

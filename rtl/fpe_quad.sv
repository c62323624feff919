// Quadrupole operands

module fpe_quad (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  stage_load,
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

  // Radix-4 digits of a signed 10-bit multiplier, and the width of every
  // partial product row
  localparam int DIGITS = 5;
  localparam int ROW_BITS = DOT5_BITS;
  localparam int MAX_ROWS = 24;

  // The kit allows eight loads a net, and placement strings the buffers of a
  // wider net in a chain. Every multiplier digit and every multiplicand bit
  // therefore has a second register, which holds the inverse so that
  // synthesis keeps it apart, and each copy serves about half the loads.
  localparam int SELECT_SPLIT = 7;
  localparam int MULTIPLICAND_SPLIT = 3;

  // Component order in the quadrupole word and in the mantissa arrays
  localparam int XX = 0;
  localparam int XY = 1;
  localparam int XZ = 2;
  localparam int YY = 3;
  localparam int YZ = 4;
  localparam int ZZ = 5;

  typedef logic [2:0]             digit_t;
  typedef logic [DIGITS-1:0][2:0] digits_t;
  typedef logic [ROW_BITS-1:0]    row_t;
  typedef row_t                   rows_t [MAX_ROWS];
  typedef row_t                   booth_t [DIGITS+1];

  logic [7:0]       quad_exp [6];
  logic [5:0]       quad_is_top;
  logic [7:0]       quad_top;
  logic [7:0]       quad_distance [6];
  logic [7:0]       vector_exp [3];
  logic [2:0]       vector_is_top;
  logic [7:0]       vector_top;
  logic [7:0]       vector_distance [3];
  logic [23:0]      diff [3];

  logic [5:0][6:0]  quad_fraction_a;
  logic [5:0][3:0]  quad_shift_a;
  logic [5:0]       quad_live_a;
  logic [5:0]       quad_negative_a;
  logic [2:0][7:0]  vector_fraction_a;
  logic [2:0][3:0]  vector_shift_a;
  logic [2:0]       vector_live_a;
  logic [2:0]       vector_negative_a;
  logic [7:0]       quad_top_a;
  logic [7:0]       vector_top_a;

  logic [FIELD-1:0]        quad_magnitude [6];
  logic [FIELD-1:0]        vector_magnitude [3];
  logic [2:0][FIELD+2:0]   diagonal_b;
  logic [2:0][FIELD+2:0]   diagonal_inverse_b;
  logic [2:0][FIELD+1:0]   pair_b;
  logic [2:0][FIELD+1:0]   pair_inverse_b;
  digits_t [2:0]           cross_digits_b;
  digits_t [2:0]           cross_inverse_b;
  digits_t [2:0]           vector_digits_b;
  digits_t [2:0]           vector_inverse_b;
  logic signed [FIELD+2:0] diagonal [3];
  logic signed [FIELD+1:0] pair [3];
  digits_t                 cross_digits [3];
  digits_t                 vector_digits [3];
  logic signed [10:0]      u_scale_b;
  logic [7:0]              vector_top_b;

  booth_t                  product_booth [6];
  rows_t                   product_rows [6];
  rows_t                   u_rows [3];
  row_t                    product_sum [6];
  row_t                    product_carry [6];
  row_t                    u_sum [3];
  row_t                    u_carry [3];
  logic [U_BITS-1:0]       u_full [3];
  logic [TOP_BITS-1:0]     u_top [3];
  logic [2:0][TOP_BITS-1:0] u_top_c;
  logic [2:0][TOP_BITS-1:0] u_top_inverse_c;
  logic [2:0][DOT_SHIFT-1:0] u_low_sum_c;
  logic [2:0][DOT_SHIFT-1:0] u_low_carry_c;
  digits_t [2:0]           vector_digits_c;
  digits_t [2:0]           vector_inverse_c;
  logic signed [10:0]      u_scale_c;
  logic [7:0]              vector_top_c;

  booth_t                  dot_booth [3];
  rows_t                   dot_rows;
  row_t                    dot_sum;
  row_t                    dot_carry;
  logic signed [U_BITS-1:0] u;
  logic [U_BITS-2:0]       u_magnitude [3];
  logic [4:0]              u_zeros [3];
  logic [DOT5_BITS-3:0]    dot_sum_low_d;
  logic [DOT5_BITS-2:3]    dot_carry_mid_d;
  row_t                    dot_sum_d;
  row_t                    dot_carry_d;
  logic [U_BITS-2:0]       u_shifted [3];
  logic [2:0][U_BITS-2:0]  u_shifted_d;
  logic [2:0][4:0]         u_zeros_d;
  logic [2:0]              u_zero_d;
  logic [2:0]              u_negative_d;
  logic signed [10:0]      u_scale_d;
  logic signed [10:0]      dot_scale_d;

  logic [DOT5_BITS-1:0]    dot;
  logic [DOT5_BITS-1:0]    dot5_positive;
  logic [DOT5_BITS-1:0]    dot5_negative;
  logic [DOT5_BITS-2:0]    dot5_magnitude;
  logic [4:0]              dot5_zeros;
  logic [23:0]             u_packed [3];
  logic [DOT5_BITS-2:0]    dot5_magnitude_e;
  logic [4:0]              dot5_zeros_e;
  logic                    dot5_zero_e;
  logic                    dot5_negative_e;
  logic signed [10:0]      dot_scale_e;
  logic [2:0][23:0]        u_e;
  logic [23:0]             dqd5_packed;

  // Encode a 10-bit multiplier as radix-4 digits {negative, one, two}
  function automatic digits_t booth_encode(input logic [9:0] multiplier);
    logic [10:0] extended;
    extended = {multiplier, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      booth_encode[i][2] = extended[2*i+2];
      booth_encode[i][1] = extended[2*i+1] ^ extended[2*i];
      booth_encode[i][0] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i])
                         | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    end
  endfunction

  // A magnitude with every bit flipped by a sign, one less than the
  // signed value for a negative sign
  function automatic logic [FIELD+2:0] signed_term(input logic [FIELD-1:0] magnitude, input logic negative);
    signed_term = (FIELD+3)'(magnitude) ^ {(FIELD+3){negative}};
  endfunction

  // Digits of a signed value from those of its magnitude
  function automatic digits_t signed_digits(input logic [FIELD-1:0] magnitude, input logic negative);
    signed_digits = booth_encode({1'b0, magnitude});
    for (int i = 0; i < DIGITS; i++)
      signed_digits[i][2] = signed_digits[i][2] ^ negative;
  endfunction

  // Rows of a signed multiplicand of the given width times the digits.
  // Each row is a signed value one bit wider with its top bit inverted, and
  // the last row is the constant that repays the inversions. Every digit's
  // +1 of negation sits in a free low bit of the next row. The row bits
  // below SELECT_SPLIT take the first copy of the digits, the others the
  // second, and the rows from digit MULTIPLICAND_SPLIT up take the second
  // copy of the multiplicand.
  function automatic booth_t booth_rows(input logic [15:0] multiplicand, input logic [15:0] multiplicand_copy,
                                        input int width, input digits_t digits, input digits_t digits_copy);
    logic [16:0] value;
    logic [16:0] row;
    digit_t      digit;
    row_t        constant_row;
    constant_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = 17'($signed(i < MULTIPLICAND_SPLIT ? multiplicand : multiplicand_copy));
      for (int j = 0; j <= 16; j++) begin
        digit = j < SELECT_SPLIT ? digits[i] : digits_copy[i];
        row[j] = ((digit[1] & value[j]) | (digit[0] & (j > 0 ? value[j-1] : 1'b0))) ^ digit[2];
      end
      row = row & ((17'(1) << (width + 1)) - 17'(1));
      row[width] = ~row[width];
      booth_rows[i] = ROW_BITS'(row) << (2 * i);
      if (i > 0)
        booth_rows[i][2*i-2] = digits[i-1][2];
      constant_row = constant_row - (row_t'(1) << (width + 2 * i));
    end
    constant_row[2*DIGITS-2] = digits[DIGITS-1][2];
    booth_rows[DIGITS] = constant_row;
  endfunction

  // Reduce rows to a sum and a carry word with 3:2 compressors
  function automatic void compress(input rows_t rows_in, input int count_in,
                                   output row_t sum_out, output row_t carry_out);
    rows_t work;
    rows_t next;
    int    count;
    int    produced;
    work = rows_in;
    count = count_in;
    while (count > 2) begin
      produced = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        next[produced] = work[r] ^ work[r+1] ^ work[r+2];
        next[produced+1] = ((work[r] & work[r+1]) | (work[r] & work[r+2]) | (work[r+1] & work[r+2])) << 1;
        produced += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        next[produced] = work[r];
        produced++;
      end
      work = next;
      count = produced;
    end
    sum_out = work[0];
    carry_out = work[1];
  endfunction

  // Count the zeros above the leading one of a magnitude of the given width
  function automatic logic [4:0] leading_zeros(input logic [31:0] value, input int width);
    leading_zeros = 5'(width);
    for (int i = 0; i < width; i++) begin
      if (value[i])
        leading_zeros = 5'(width - 1 - i);
    end
  endfunction

  // Normalize a magnitude by the rest of its leading zero count, the shift
  // still to make, and round it to a short float with exponent
  // 127 + scale + width - 1 - zeros; flush below range, saturate above.
  // The rounding carry only selects between two exponents that are ready
  // before the increment settles.
  function automatic logic [23:0] round_pack(input logic sign, input logic [31:0] magnitude, input int width,
                                             input logic [4:0] shift, input logic [4:0] zeros, input logic zero,
                                             input logic signed [10:0] scale);
    logic [31:0]        aligned;
    logic [15:0]        kept;
    logic               round_up;
    logic               carry;
    logic [14:0]        fraction;
    logic signed [12:0] exponent;
    logic               under;
    logic               over;
    aligned = magnitude << (32 - width) << shift;
    kept = aligned[31:16];
    round_up = aligned[15] & ((|aligned[14:0]) | kept[0]);
    carry = round_up & (&kept);
    fraction = kept[14:0] + 15'(round_up);
    exponent = 13'sd127 + 13'(scale) + 13'(width - 1) - 13'(zeros);
    under = carry ? exponent < 13'sd0 : exponent < 13'sd1;
    over = carry ? exponent > 13'sd254 : exponent > 13'sd255;
    if (zero || under)
      round_pack = 24'd0;
    else if (over)
      round_pack = {sign, 8'hFF, 15'h7FFF};
    else
      round_pack = {sign, exponent[7:0] + 8'(carry), fraction};
  endfunction

  // Stage clocks
  // Each stage loads only when the term entering it is in a pass that
  // reads u or 5/2 d.Q.d, so the unit stands still through particle entries.
  logic [5:0] stage_clk;

  for (genvar stage = 0; stage < 6; stage++) begin : g_gate
    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (stage_load[stage]),
      .test_en (scan_en),
      .gclk    (stage_clk[stage])
    );
  end

  // Stage A: bfloat16 exponents, 0 and 255 counting as zero
  always_comb begin
    for (int c = 0; c < 6; c++) begin
      quad_exp[c] = quad[16*c+7 +: 8];
      if (quad_exp[c] == 8'hFF)
        quad_exp[c] = 8'd0;
    end
  end

  // Shared quadrupole exponent from all fifteen compares in parallel; the
  // lowest index wins a tie
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      quad_is_top[i] = 1'b1;
      for (int j = 0; j < 6; j++) begin
        if (j < i)
          quad_is_top[i] = quad_is_top[i] && quad_exp[i] > quad_exp[j];
        else if (j > i)
          quad_is_top[i] = quad_is_top[i] && quad_exp[i] >= quad_exp[j];
      end
    end
    quad_top = '0;
    for (int i = 0; i < 6; i++)
      quad_top = quad_top | (quad_exp[i] & {8{quad_is_top[i]}});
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

  // Alignment distances, where FIELD places or more leave zero
  always_comb begin
    for (int c = 0; c < 6; c++)
      quad_distance[c] = quad_top - quad_exp[c];
    for (int k = 0; k < 3; k++)
      vector_distance[k] = vector_top - vector_exp[k];
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int c = 0; c < 6; c++) begin
      quad_fraction_a[c] <= quad[16*c +: 7];
      quad_shift_a[c] <= quad_distance[c][3:0];
      quad_live_a[c] <= quad_exp[c] != 8'd0 && quad_distance[c] < 8'(FIELD);
      quad_negative_a[c] <= quad[16*c+15];
    end
    for (int k = 0; k < 3; k++) begin
      vector_fraction_a[k] <= diff[k][14:16-FIELD];
      vector_shift_a[k] <= vector_distance[k][3:0];
      vector_live_a[k] <= vector_exp[k] != 8'd0 && vector_distance[k] < 8'(FIELD);
      vector_negative_a[k] <= diff[k][23];
    end
    quad_top_a <= quad_top;
    vector_top_a <= vector_top;
  end

  // Stage B: aligned magnitudes
  always_comb begin
    for (int c = 0; c < 6; c++)
      quad_magnitude[c] = quad_live_a[c] ? FIELD'({1'b1, quad_fraction_a[c], (FIELD-8)'(0)} >> quad_shift_a[c]) : '0;
    for (int k = 0; k < 3; k++)
      vector_magnitude[k] = vector_live_a[k] ? FIELD'({1'b1, vector_fraction_a[k]} >> vector_shift_a[k]) : '0;
  end

  // For symmetric Q, u_i = (Q_ii - sum of row i's cross terms) d_i plus
  // Q_ij (d_i + d_j) for each cross term, so six products give u exactly.
  // A signed term is its magnitude with every bit flipped by its sign, plus
  // the sign, so each sum is one add of the flipped magnitudes and the
  // signs. The cross terms and d enter as multiplier digits, encoded from
  // the magnitudes with the sign flipping every digit.
  always_comb begin
    diagonal[0] = signed_term(quad_magnitude[XX], quad_negative_a[XX]) + signed_term(quad_magnitude[XY], !quad_negative_a[XY])
                + signed_term(quad_magnitude[XZ], !quad_negative_a[XZ]) + (FIELD+3)'(quad_negative_a[XX])
                + (FIELD+3)'(!quad_negative_a[XY]) + (FIELD+3)'(!quad_negative_a[XZ]);
    diagonal[1] = signed_term(quad_magnitude[YY], quad_negative_a[YY]) + signed_term(quad_magnitude[XY], !quad_negative_a[XY])
                + signed_term(quad_magnitude[YZ], !quad_negative_a[YZ]) + (FIELD+3)'(quad_negative_a[YY])
                + (FIELD+3)'(!quad_negative_a[XY]) + (FIELD+3)'(!quad_negative_a[YZ]);
    diagonal[2] = signed_term(quad_magnitude[ZZ], quad_negative_a[ZZ]) + signed_term(quad_magnitude[XZ], !quad_negative_a[XZ])
                + signed_term(quad_magnitude[YZ], !quad_negative_a[YZ]) + (FIELD+3)'(quad_negative_a[ZZ])
                + (FIELD+3)'(!quad_negative_a[XZ]) + (FIELD+3)'(!quad_negative_a[YZ]);
    pair[0] = (FIELD+2)'(signed_term(vector_magnitude[0], vector_negative_a[0]) + signed_term(vector_magnitude[1], vector_negative_a[1])
            + (FIELD+3)'(vector_negative_a[0]) + (FIELD+3)'(vector_negative_a[1]));
    pair[1] = (FIELD+2)'(signed_term(vector_magnitude[0], vector_negative_a[0]) + signed_term(vector_magnitude[2], vector_negative_a[2])
            + (FIELD+3)'(vector_negative_a[0]) + (FIELD+3)'(vector_negative_a[2]));
    pair[2] = (FIELD+2)'(signed_term(vector_magnitude[1], vector_negative_a[1]) + signed_term(vector_magnitude[2], vector_negative_a[2])
            + (FIELD+3)'(vector_negative_a[1]) + (FIELD+3)'(vector_negative_a[2]));
    cross_digits[0] = signed_digits(quad_magnitude[XY], quad_negative_a[XY]);
    cross_digits[1] = signed_digits(quad_magnitude[XZ], quad_negative_a[XZ]);
    cross_digits[2] = signed_digits(quad_magnitude[YZ], quad_negative_a[YZ]);
    for (int k = 0; k < 3; k++)
      vector_digits[k] = signed_digits(vector_magnitude[k], vector_negative_a[k]);
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int k = 0; k < 3; k++) begin
      diagonal_b[k] <= diagonal[k];
      diagonal_inverse_b[k] <= ~diagonal[k];
      pair_b[k] <= pair[k];
      pair_inverse_b[k] <= ~pair[k];
      cross_digits_b[k] <= cross_digits[k];
      cross_inverse_b[k] <= ~cross_digits[k];
      vector_digits_b[k] <= vector_digits[k];
      vector_inverse_b[k] <= ~vector_digits[k];
    end
    u_scale_b <= 11'(quad_top_a) + 11'(vector_top_a) - U_OFFSET;
    vector_top_b <= vector_top_a;
  end

  // Stage C: u = Q d, each product kept in carry-save form until the last add
  always_comb begin
    for (int q = 0; q < 6; q++) begin
      if (q < 3)
        product_booth[q] = booth_rows(16'($signed(diagonal_b[q])), 16'($signed(~diagonal_inverse_b[q])), FIELD + 3,
                                      vector_digits_b[q], ~vector_inverse_b[q]);
      else
        product_booth[q] = booth_rows(16'($signed(pair_b[q-3])), 16'($signed(~pair_inverse_b[q-3])), FIELD + 2,
                                      cross_digits_b[q-3], ~cross_inverse_b[q-3]);
      product_rows[q] = '{default: '0};
      for (int r = 0; r <= DIGITS; r++)
        product_rows[q][r] = product_booth[q][r];
      compress(product_rows[q], DIGITS + 1, product_sum[q], product_carry[q]);
    end
    for (int k = 0; k < 3; k++) begin
      u_rows[k] = '{default: '0};
      u_rows[k][0] = product_sum[k];
      u_rows[k][1] = product_carry[k];
      u_rows[k][2] = product_sum[k == 2 ? 4 : 3];
      u_rows[k][3] = product_carry[k == 2 ? 4 : 3];
      u_rows[k][4] = product_sum[k == 0 ? 4 : 5];
      u_rows[k][5] = product_carry[k == 0 ? 4 : 5];
      compress(u_rows[k], 6, u_sum[k], u_carry[k]);
    end
  end

  // Add the top bits of u, which the dot product takes, with the carry out
  // of the low bits, in one prefix adder for each component
  for (genvar k = 0; k < 3; k++) begin : g_u_add
    fpe_prefix_add #(.WIDTH(U_BITS)) u_add (
      .a(u_sum[k][U_BITS-1:0]),
      .b(u_carry[k][U_BITS-1:0]),
      .sum(u_full[k]),
      .half(),
      .carry(),
      .span()
    );
    assign u_top[k] = u_full[k][U_BITS-1:DOT_SHIFT];
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < 3; k++) begin
      u_top_c[k] <= u_top[k];
      u_top_inverse_c[k] <= ~u_top[k];
      u_low_sum_c[k] <= u_sum[k][DOT_SHIFT-1:0];
      u_low_carry_c[k] <= u_carry[k][DOT_SHIFT-1:0];
      vector_digits_c[k] <= vector_digits_b[k];
      vector_inverse_c[k] <= vector_inverse_b[k];
    end
    u_scale_c <= u_scale_b;
    vector_top_c <= vector_top_b;
  end

  // Stage D: H = d . u with u cut to its top bits
  always_comb begin
    dot_rows = '{default: '0};
    for (int k = 0; k < 3; k++) begin
      dot_booth[k] = booth_rows(16'($signed(u_top_c[k])), 16'($signed(~u_top_inverse_c[k])), TOP_BITS, vector_digits_c[k], ~vector_inverse_c[k]);
      for (int r = 0; r <= DIGITS; r++)
        dot_rows[k*(DIGITS+1)+r] = dot_booth[k][r];
    end
    compress(dot_rows, 3 * (DIGITS + 1), dot_sum, dot_carry);
  end

  // Finish u, count the leading zeros of |u| and make the shifts by 16
  // and 8 of its normalization
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      u = {u_top_c[k], u_low_sum_c[k] + u_low_carry_c[k]};
      u_magnitude[k] = u_top_c[k][TOP_BITS-1] ? (U_BITS-1)'(-u) : (U_BITS-1)'(u);
      u_zeros[k] = leading_zeros(32'(u_magnitude[k]), U_BITS - 1);
      u_shifted[k] = u_magnitude[k] << {u_zeros[k][4:3], 3'b000};
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    for (int k = 0; k < 3; k++) begin
      u_shifted_d[k] <= u_shifted[k];
      u_zeros_d[k] <= u_zeros[k];
      u_zero_d[k] <= u_magnitude[k] == '0;
      u_negative_d[k] <= u_top_c[k][TOP_BITS-1];
    end
    dot_sum_low_d <= dot_sum[DOT5_BITS-3:0];
    dot_carry_mid_d <= dot_carry[DOT5_BITS-2:3];
    u_scale_d <= u_scale_c;
    dot_scale_d <= u_scale_c + 11'(vector_top_c) - DOT_OFFSET;
  end

  // Stage E: finish normalizing u and round it to a short float
  always_comb begin
    for (int k = 0; k < 3; k++)
      u_packed[k] = round_pack(u_negative_d[k], 32'(u_shifted_d[k]), U_BITS - 1, {2'b00, u_zeros_d[k][2:0]}, u_zeros_d[k],
                               u_zero_d[k], u_scale_d);
  end

  // The compressed rows of H end in constants: the top two bits of the sum
  // word are always 1 and the top bit and the three low bits of the carry
  // word always 0 (a proof by SAT on the unit's logic). Only the other
  // bits are registered, so that no register holds a constant.
  always @(posedge clk)
    a_dot_constants : assert (dot_sum[DOT5_BITS-1:DOT5_BITS-2] == 2'b11 && dot_carry[DOT5_BITS-1] == 1'b0
                              && dot_carry[2:0] == 3'b000);

  assign dot_sum_d = {2'b11, dot_sum_low_d};
  assign dot_carry_d = {1'b0, dot_carry_mid_d, 3'b000};

  // Form |5 H| from the carry-save words of H, in parallel with H itself.
  // |H| stays below 3 * 2^22, so the words need no sign extension in
  // DOT5_BITS. Both signs are formed, 5s + 5c and, with the words inverted,
  // 5s + 5c + 10, so that the sign of H only selects at the end.
  assign dot = dot_sum_d + dot_carry_d;
  assign dot5_positive = (dot_sum_d << 2) + dot_sum_d + (dot_carry_d << 2) + dot_carry_d;
  assign dot5_negative = (~dot_sum_d << 2) + ~dot_sum_d + (~dot_carry_d << 2) + ~dot_carry_d + DOT5_BITS'(10);
  assign dot5_magnitude = dot[DOT_BITS-1] ? dot5_negative[DOT5_BITS-2:0] : dot5_positive[DOT5_BITS-2:0];
  assign dot5_zeros = leading_zeros(32'(dot5_magnitude), DOT5_BITS - 1);

  always_ff @(posedge stage_clk[4]) begin
    for (int k = 0; k < 3; k++)
      u_e[k] <= u_packed[k];
    dot5_magnitude_e <= dot5_magnitude;
    dot5_zeros_e <= dot5_zeros;
    dot5_zero_e <= dot == '0;
    dot5_negative_e <= dot[DOT_BITS-1];
    dot_scale_e <= dot_scale_d;
  end

  // Stage F: (5/2) d.Q.d to short float
  assign dqd5_packed = round_pack(dot5_negative_e, 32'(dot5_magnitude_e), DOT5_BITS - 1, dot5_zeros_e, dot5_zeros_e,
                                  dot5_zero_e, dot_scale_e);

  always_ff @(posedge stage_clk[5]) begin
    u_x <= u_e[0];
    u_y <= u_e[1];
    u_z <= u_e[2];
    dqd5 <= dqd5_packed;
  end

endmodule

// Short float multiplier

module fpe_sfmul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16,
  parameter bit SQUARE = 1'b0,
  parameter bit B_AHEAD = 1'b0
) (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] product
);

  // A_BITS + B_BITS must be at least 20 so that a sticky bit exists.
  // SQUARE gives a times a from folded partial products, ignores b and
  // needs A_BITS equal to B_BITS.
  // B_AHEAD takes b one cycle ahead of a and registers its Booth digits
  // here, so that the multiplier's widest fanout starts at a register.
  // The first stage adds the product bits below SPLIT, the second stage
  // the sixteen above them.
  localparam int WIDTH = A_BITS + B_BITS;
  localparam int SPLIT = WIDTH - 16;
  localparam int DIGITS = B_BITS / 2 + 1;
  localparam int ROWS = SQUARE ? A_BITS / 2 + 1 : DIGITS + 1;
  localparam int MAX_ROWS = 12;

  typedef logic [DIGITS-1:0][2:0] digits_t;
  typedef logic [WIDTH-1:0]       row_t;
  typedef row_t                   rows_t [MAX_ROWS];

  logic [A_BITS-1:0]  significand_a;
  logic [B_BITS-1:0]  significand_b;
  logic [8:0]         sign_exponent_b;
  digits_t            digits;
  rows_t              rows;
  row_t               sum;
  row_t               carry;
  logic [SPLIT:0]     low;
  logic [SPLIT-3:0]   low_zero_check;
  logic signed [10:0] exponent;

  logic [15:0]        high_sum_q;
  logic [15:0]        high_carry_q;
  logic               low_carry_q;
  logic [1:0]         low_top_q;
  logic               low_sticky_q;
  logic               sign_q;
  logic               zero_q;
  logic [7:0]         exponent_q;
  logic [1:0]         under_q;
  logic [1:0]         over_q;

  logic [15:0]        joined_sum;
  logic [15:0]        joined_carry;
  logic [15:0]        high;
  logic [15:0]        high_plus_one;
  logic [15:0]        joined_half;
  logic [15:0]        joined_generate;
  logic [15:0]        joined_propagate;
  logic               top;
  logic               round_high;
  logic               round_low;
  logic [15:0]        rounded_high;
  logic [15:0]        rounded_low;
  logic [14:0]        fraction;
  logic               step;

  // Encode the unsigned b as radix-4 digits {negative, one, two}; the top
  // digit sees zero bits above b, so it is never negative
  function automatic digits_t booth_encode(input logic [B_BITS-1:0] multiplier);
    logic [2*DIGITS:0] extended;
    extended = {(2*DIGITS-B_BITS)'(0), multiplier, 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      booth_encode[i][2] = extended[2*i+2];
      booth_encode[i][1] = extended[2*i+1] ^ extended[2*i];
      booth_encode[i][0] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i])
                         | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
    end
  endfunction

  // Rows of the unsigned a times the digits. Each row is a signed
  // A_BITS+2 bit value with its top bit inverted, and the last row is the
  // constant that repays the inversions. Every digit's +1 of negation sits
  // in a free low bit of the next row.
  function automatic rows_t booth_rows(input logic [A_BITS-1:0] multiplicand, input digits_t multiplier);
    logic [A_BITS+1:0] multiple;
    logic [A_BITS+1:0] row;
    row_t              constant_row;
    booth_rows = '{default: '0};
    constant_row = '0;
    for (int i = 0; i < DIGITS; i++) begin
      multiple = ({(A_BITS+2){multiplier[i][1]}} & (A_BITS+2)'(multiplicand))
               | ({(A_BITS+2){multiplier[i][0]}} & ((A_BITS+2)'(multiplicand) << 1));
      row = multiple ^ {(A_BITS+2){multiplier[i][2]}};
      row[A_BITS+1] = ~row[A_BITS+1];
      booth_rows[i] = WIDTH'(row) << (2 * i);
      if (i > 0)
        booth_rows[i][2*i-2] = multiplier[i-1][2];
      constant_row = constant_row - (row_t'(1) << (A_BITS + 1 + 2 * i));
    end
    booth_rows[DIGITS] = constant_row;
  endfunction

  // Rows of the square of a value: each bit once on the diagonal, each pair of
  // bits once, one place higher. Bits fill the rows column by column, so
  // that no column holds more than A_BITS / 2 + 1.
  function automatic rows_t square_rows(input logic [A_BITS-1:0] value);
    int height [WIDTH];
    square_rows = '{default: '0};
    height = '{default: 0};
    for (int i = 0; i < A_BITS; i++) begin
      square_rows[height[2*i]][2*i] = value[i];
      height[2*i]++;
      for (int j = i + 1; j < A_BITS; j++) begin
        square_rows[height[i+j+1]][i+j+1] = value[i] & value[j];
        height[i+j+1]++;
      end
    end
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

  // Reduce the partial products of the leading significand bits, and add
  // the low product bits so that only the top sixteen stay in carry-save
  // form. The product leaves one cycle after its operands.
  assign significand_a = {1'b1, a[14:16-A_BITS]};
  assign significand_b = {1'b1, b[14:16-B_BITS]};

  if (B_AHEAD) begin : g_b_ahead
    digits_t    digits_q;
    logic [8:0] sign_exponent_q;

    always_ff @(posedge clk) begin
      digits_q <= booth_encode(significand_b);
      sign_exponent_q <= b[23:15];
    end

    assign digits = digits_q;
    assign sign_exponent_b = sign_exponent_q;
  end else begin : g_b_now
    assign digits = booth_encode(significand_b);
    assign sign_exponent_b = b[23:15];
  end

  if (SQUARE) begin : g_square
    assign rows = square_rows(significand_a);
  end else begin : g_multiply
    assign rows = booth_rows(significand_a, digits);
  end

  always_comb begin
    compress(rows, ROWS, sum, carry);
  end

  assign low = (SPLIT+1)'(sum[SPLIT-1:0]) + (SPLIT+1)'(carry[SPLIT-1:0]);
  assign exponent = 11'(a[22:15]) + 11'(SQUARE ? a[22:15] : sign_exponent_b[7:0]) - 11'sd127;

  // Test the low bits for zero without their carry chain: a sum of two
  // words is zero exactly when each bit of their XOR equals the OR one
  // place below.
  assign low_zero_check = sum[SPLIT-3:0] ^ carry[SPLIT-3:0] ^ {(sum[SPLIT-4:0] | carry[SPLIT-4:0]), 1'b0};

  // Range checks for the exponent with and without the step of one that
  // normalization or rounding adds. Both never add at once, because a
  // product of significands below 2^16 stays under (2^17 - 1) 2^(WIDTH-17),
  // so a sum with its leading one at bit 15 never rounds up past it.
  always_ff @(posedge clk) begin
    high_sum_q <= sum[WIDTH-1:SPLIT];
    high_carry_q <= carry[WIDTH-1:SPLIT];
    low_carry_q <= low[SPLIT];
    low_top_q <= low[SPLIT-1 -: 2];
    low_sticky_q <= |low_zero_check;
    sign_q <= SQUARE ? 1'b0 : a[23] ^ sign_exponent_b[8];
    zero_q <= a[22:15] == 8'd0 || (!SQUARE && sign_exponent_b[7:0] == 8'd0);
    exponent_q <= exponent[7:0];
    for (int s = 0; s < 2; s++) begin
      under_q[s] <= exponent < 11'(1 - s);
      over_q[s] <= exponent > 11'(255 - s);
    end
  end

  // Join the halves. The leading one is at bit 15 (top) or bit 14 of the
  // sum, and the rounding for each case selects the sum or the sum plus
  // one, so that the leading one only selects between finished results.
  // The low carry enters a row of full adders ahead of one compound adder.
  // Written as plain additions, synthesis shares the sum and follows it
  // with two ripple incrementers; the prefix adder gives both from one
  // kept carry tree.
  assign joined_sum = high_sum_q ^ high_carry_q ^ 16'(low_carry_q);
  assign joined_carry = ((high_sum_q & high_carry_q) | ((high_sum_q ^ high_carry_q) & 16'(low_carry_q))) << 1;
  fpe_prefix_add #(.WIDTH(16)) u_join (
    .a(joined_sum),
    .b(joined_carry),
    .sum(high),
    .half(joined_half),
    .carry(joined_generate),
    .span(joined_propagate)
  );
  assign high_plus_one = joined_half ^ {joined_generate[14:0] | joined_propagate[14:0], 1'b1};
  assign top = high[15];

  // Round to nearest even at either position. With the leading one at
  // bit 14 the kept bits continue into the low half, and a carry out of
  // them reaches bit 15 of the rounded sum.
  assign round_high = low_top_q[1] & (low_top_q[0] | low_sticky_q | (high_sum_q[0] ^ high_carry_q[0] ^ low_carry_q));
  assign round_low = low_top_q[0] & (low_sticky_q | low_top_q[1]);
  assign rounded_high = round_high ? high_plus_one : high;
  assign rounded_low = low_top_q[1] & round_low ? high_plus_one : high;

  assign fraction = top ? rounded_high[14:0] : {rounded_low[13:0], low_top_q[1] ^ round_low};
  assign step = top | rounded_low[15];

  // Zero operands and underflow give +0, overflow saturates
  always_comb begin
    if (zero_q || under_q[step])
      product = 24'd0;
    else if (over_q[step])
      product = {sign_q, 8'hFF, 15'h7FFF};
    else
      product = {sign_q, step ? exponent_q + 8'd1 : exponent_q, fraction};
  end

endmodule

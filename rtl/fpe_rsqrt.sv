// Inverse square root

module fpe_rsqrt (
  input  logic        clk,
  input  logic [23:0] x,
  output logic [23:0] rinv
);

  // Placed in the empty low bits of the seed term; centres the error of
  // the Newton-Raphson step, which always undershoots.
  localparam logic [20:0] OFFSET = 21'h000800;

  typedef logic [19:0] row_t;
  typedef row_t        rows_t [6];

  logic              odd;
  logic [7:0]        index;
  logic [9:0]        seed;
  rows_t             square_rows;
  row_t              square_sum;
  row_t              square_carry;
  logic [8:0]        unbiased;

  logic [9:0]        seed_a;
  logic [19:0]       seed_square_a;
  logic [16:0]       mantissa_a;
  logic signed [7:0] half_exp_a;
  logic              zero_a;

  logic [36:0]       product;
  logic [9:0]        seed_b;
  logic signed [13:0] error_b;
  logic signed [7:0] half_exp_b;
  logic              zero_b;

  logic [9:0]        seed_c;
  logic signed [24:0] correction_c;
  logic signed [7:0] half_exp_c;
  logic              zero_c;

  logic [31:0]       refined;
  logic              round_up;
  logic [16:0]       rounded;
  logic [7:0]        exponent;

  // Rows of the square of a 10-bit value: each bit once on the diagonal,
  // each pair of bits once, one place higher, filled column by column
  function automatic rows_t fold_square(input logic [9:0] value);
    int height [20];
    fold_square = '{default: '0};
    height = '{default: 0};
    for (int i = 0; i < 10; i++) begin
      fold_square[height[2*i]][2*i] = value[i];
      height[2*i]++;
      for (int j = i + 1; j < 10; j++) begin
        fold_square[height[i+j+1]][i+j+1] = value[i] & value[j];
        height[i+j+1]++;
      end
    end
  endfunction

  // Reduce the six rows to a sum and a carry word with 3:2 compressors
  function automatic void compress(input rows_t rows, output row_t sum, output row_t carry);
    row_t level [4];
    level[0] = rows[0] ^ rows[1] ^ rows[2];
    level[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    level[2] = rows[3] ^ rows[4] ^ rows[5];
    level[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    rows[0] = level[0] ^ level[1] ^ level[2];
    rows[1] = ((level[0] & level[1]) | (level[0] & level[2]) | (level[1] & level[2])) << 1;
    rows[2] = level[3];
    level[0] = rows[0] ^ rows[1] ^ rows[2];
    level[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum = level[0];
    carry = level[1];
  endfunction

  // Seed from the exponent parity and the top fraction bits
  assign odd = ~x[15];
  assign index = {odd, x[14:8]};

  fpe_rsqrt_table u_table (
    .index (index),
    .seed  (seed)
  );

  // Square the seed from folded partial products
  assign square_rows = fold_square(seed);

  always_comb begin
    compress(square_rows, square_sum, square_carry);
  end

  assign unbiased = {1'b0, x[22:15]} - 9'd127;

  always_ff @(posedge clk) begin
    seed_a <= seed;
    seed_square_a <= square_sum + square_carry;
    mantissa_a <= odd ? {1'b1, x[14:0], 1'b0} : {1'b0, 1'b1, x[14:0]};
    half_exp_a <= unbiased[8:1];
    zero_a <= x[22:15] == 8'd0;
  end

  // Residual 1 - m y0^2: the product lies within 2^28 of 2^35, so the
  // inverted bits 28..15 are the residual minus one unit, scaled by 2^-20.
  assign product = 37'(mantissa_a) * 37'(seed_square_a);

  always_ff @(posedge clk) begin
    seed_b <= seed_a;
    error_b <= ~product[28:15];
    half_exp_b <= half_exp_a;
    zero_b <= zero_a;
  end

  // Correction y0 * residual
  always_ff @(posedge clk) begin
    seed_c <= seed_b;
    correction_c <= $signed({1'b0, seed_b}) * error_b;
    half_exp_c <= half_exp_b;
    zero_c <= zero_b;
  end

  // y1 = y0 + y0 * residual / 2, in units of 2^-31
  assign refined = {1'b0, seed_c, OFFSET} + 32'(correction_c);

  // Round to nearest even; the leading one is always bit 30
  assign round_up = refined[14] & ((|refined[13:0]) | refined[15]);
  assign rounded = {1'b0, refined[30:15]} + 17'(round_up);
  assign exponent = 8'd126 - 8'(half_exp_c) + 8'(rounded[16]);

  always_ff @(posedge clk) begin
    if (zero_c)
      rinv <= 24'd0;
    else
      rinv <= {1'b0, exponent, rounded[14:0]};
  end

endmodule

// Short float squarer

module fpe_sfsq (
  input  logic [23:0] a,
  output logic [23:0] square
);

  // Operand exponents stay at or below 190 in every use, so the result
  // never overflows and no saturation is built.

  // A significand from 0xB505 up squares to 2^31 or more.
  localparam logic [15:0] TOP_SIGNIFICAND = 16'hB505;
  localparam int ROWS = 9;

  typedef logic [31:0] row_t;
  typedef row_t        rows_t [ROWS];

  logic [15:0]        significand;
  logic               top;
  rows_t              rows;
  row_t               sum;
  row_t               carry;
  row_t               rounded;
  logic [15:0]        kept;
  logic               tie;
  logic signed [10:0] exponent;

  // Rows of the square, each bit once on the diagonal and each pair once,
  // one place higher, filled column by column. Half a unit in the last
  // place of the result is added in a free slot of column 15 or 14, so
  // that the sum is rounded up on all but exact ties.
  function automatic rows_t fold_square(input logic [15:0] value, input logic high);
    int height [32];
    fold_square = '{default: '0};
    height = '{default: 0};
    for (int i = 0; i < 16; i++) begin
      fold_square[height[2*i]][2*i] = value[i];
      height[2*i]++;
      for (int j = i + 1; j < 16; j++) begin
        fold_square[height[i+j+1]][i+j+1] = value[i] & value[j];
        height[i+j+1]++;
      end
    end
    fold_square[height[15]][15] = high;
    fold_square[height[14]][14] = !high;
  endfunction

  // Reduce the rows to a sum and a carry word with 3:2 compressors
  function automatic void compress(input rows_t rows_in, output row_t sum_out, output row_t carry_out);
    rows_t work;
    rows_t next;
    int    count;
    int    produced;
    work = rows_in;
    count = ROWS;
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

  assign significand = {1'b1, a[14:0]};
  assign top = significand >= TOP_SIGNIFICAND;

  always_comb begin
    rows = fold_square(significand, top);
    compress(rows, sum, carry);
  end

  // An exact tie leaves the dropped bits of the rounded sum at zero. The
  // check works on the carry-save words: their low bits add to zero exactly
  // when every sum bit equals the OR of the bits one place lower.
  always_comb begin
    logic [15:0] zero_bits;
    for (int i = 0; i < 16; i++)
      zero_bits[i] = (sum[i] ^ carry[i]) == (i == 0 ? 1'b0 : sum[i-1] | carry[i-1]);
    tie = top ? &zero_bits[15:0] : &zero_bits[14:0];
  end

  // Keep sixteen bits below the leading one, clearing the last on a tie
  assign rounded = sum + carry;

  always_comb begin
    if (top)
      kept = rounded[31:16];
    else
      kept = rounded[30:15];
    kept[0] = kept[0] & !tie;
  end

  // The rounding carry of a square below 2^31 reaches bit 31
  assign exponent = 11'(a[22:15]) + 11'(a[22:15]) - 11'sd127 + 11'(top) + 11'(!top & rounded[31]);

  always_comb begin
    if (a[22:15] == 8'd0 || exponent < 11'sd1)
      square = 24'd0;
    else
      square = {1'b0, exponent[7:0], kept[14:0]};
  end

endmodule

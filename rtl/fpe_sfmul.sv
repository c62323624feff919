// Short float multiplier

module fpe_sfmul #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] product
);

  // A_BITS + B_BITS must be at least 18 so that a sticky bit exists.
  localparam int WIDTH = A_BITS + B_BITS;
  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;

  logic [A_BITS-1:0]  significand_a;
  logic [B_BITS-1:0]  significand_b;
  logic [A_BITS+HIGH_BITS-1:0] high_q;
  logic [A_BITS+LOW_BITS-1:0]  low_q;
  logic               sign_q;
  logic               zero_q;
  logic signed [10:0] exponent_q;

  logic [WIDTH-1:0]   full;
  logic               top;
  logic [WIDTH-1:0]   normalized;
  logic [15:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               round_up;
  logic [16:0]        rounded;
  logic signed [10:0] exponent;

  // Multiply the leading significand bits in two halves of b
  // The partial products are registered before they are joined and
  // rounded, so the product leaves one cycle after its operands.
  assign significand_a = {1'b1, a[14:16-A_BITS]};
  assign significand_b = {1'b1, b[14:16-B_BITS]};

  always_ff @(posedge clk) begin
    high_q <= (A_BITS+HIGH_BITS)'(significand_a) * (A_BITS+HIGH_BITS)'(significand_b[B_BITS-1:LOW_BITS]);
    low_q <= (A_BITS+LOW_BITS)'(significand_a) * (A_BITS+LOW_BITS)'(significand_b[LOW_BITS-1:0]);
    sign_q <= a[23] ^ b[23];
    zero_q <= a[22:15] == 8'd0 || b[22:15] == 8'd0;
    exponent_q <= 11'(a[22:15]) + 11'(b[22:15]) - 11'sd127;
  end

  // Join the halves
  assign full = {high_q, LOW_BITS'(0)} + WIDTH'(low_q);

  // Normalize by one place
  assign top = full[WIDTH-1];
  assign normalized = top ? full : full << 1;

  // Round to nearest even
  assign kept = normalized[WIDTH-1 -: 16];
  assign round_bit = normalized[WIDTH-17];
  assign sticky = |normalized[WIDTH-18:0];
  assign round_up = round_bit & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 17'(round_up);

  assign exponent = exponent_q + 11'(top) + 11'(rounded[16]);

  // Zero operands and underflow give +0, overflow saturates
  always_comb begin
    if (zero_q || exponent < 11'sd1)
      product = 24'd0;
    else if (exponent > 11'sd255)
      product = {sign_q, 8'hFF, 15'h7FFF};
    else
      product = {sign_q, exponent[7:0], rounded[14:0]};
  end

endmodule

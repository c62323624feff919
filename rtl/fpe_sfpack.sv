// Integer to short float

module fpe_sfpack #(
  parameter int WIDTH = 32
) (
  input  logic              sign,
  input  logic [WIDTH-1:0]  magnitude,
  input  logic signed [10:0] scale,
  output logic [23:0]       result
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  logic [COUNT_BITS-1:0] zeros;
  logic [WIDTH-1:0]      normalized;
  logic [15:0]           kept;
  logic                  round_bit;
  logic                  sticky;
  logic                  round_up;
  logic [16:0]           rounded;
  logic signed [12:0]    exponent;

  // Normalize
  fpe_lzc #(
    .WIDTH (WIDTH)
  ) u_lzc (
    .value (magnitude),
    .count (zeros)
  );

  assign normalized = magnitude << zeros;

  // Round to nearest even
  assign kept = normalized[WIDTH-1 -: 16];
  assign round_bit = normalized[WIDTH-17];
  assign sticky = |normalized[WIDTH-18:0];
  assign round_up = round_bit & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 17'(round_up);

  // Exponent of the leading one, plus the rounding carry
  assign exponent = 13'sd127 + 13'(scale) + 13'(WIDTH - 1) - 13'(zeros) + 13'(rounded[16]);

  // Flush below range, saturate above
  always_comb begin
    if (magnitude == '0 || exponent < 13'sd1)
      result = 24'd0;
    else if (exponent > 13'sd255)
      result = {sign, 8'hFF, 15'h7FFF};
    else
      result = {sign, exponent[7:0], rounded[14:0]};
  end

endmodule

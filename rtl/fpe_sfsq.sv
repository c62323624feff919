// Short float squarer

module fpe_sfsq (
  input  logic [23:0] a,
  output logic [23:0] square
);

  // Operand exponents stay at or below 190 in both uses, so the result
  // never overflows and no saturation is built.

  logic [15:0]        significand;
  logic [31:0]        row [16];
  logic [31:0]        full;
  logic               top;
  logic [31:0]        normalized;
  logic               round_up;
  logic [16:0]        rounded;
  logic signed [10:0] exponent;

  assign significand = {1'b1, a[14:0]};

  // Fold the symmetric partial products: the diagonal once, each pair doubled
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      row[i] = '0;
      row[i][2*i] = significand[i];
      for (int j = i + 1; j < 16; j++)
        row[i][i+j+1] = significand[i] & significand[j];
    end
  end

  always_comb begin
    full = '0;
    for (int i = 0; i < 16; i++)
      full = full + row[i];
  end

  // Normalize and round to nearest even
  assign top = full[31];
  assign normalized = top ? full : full << 1;
  assign round_up = normalized[15] & ((|normalized[14:0]) | normalized[16]);
  assign rounded = {1'b0, normalized[31:16]} + 17'(round_up);

  assign exponent = 11'(a[22:15]) + 11'(a[22:15]) - 11'sd127 + 11'(top) + 11'(rounded[16]);

  always_comb begin
    if (a[22:15] == 8'd0 || exponent < 11'sd1)
      square = 24'd0;
    else
      square = {1'b0, exponent[7:0], rounded[14:0]};
  end

endmodule

// FP32 to short float

module fpe_sfconv (
  input  logic [31:0] value,
  output logic [23:0] result
);

  logic        round_up;

  logic [16:0] rounded;
  logic [8:0]  exponent;

  // Round the 24-bit significand to 16 bits, nearest even
  assign round_up = value[7] & ((|value[6:0]) | value[8]);
  assign rounded = {2'b01, value[22:8]} + 17'(round_up);
  assign exponent = {1'b0, value[30:23]} + 9'(rounded[16]);

  // Zero, subnormal, infinity and NaN all read as zero
  always_comb begin
    if (value[30:23] == 8'd0 || value[30:23] == 8'hFF)
      result = 24'd0;
    else
      result = {value[31], exponent[7:0], rounded[14:0]};
  end

endmodule

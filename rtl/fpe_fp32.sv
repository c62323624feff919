// Accumulator to FP32

module fpe_fp32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_sum,
  input  logic [7:0]  in_exp,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int LATENCY = 3;

  logic [47:0] flipped;
  logic [47:0] magnitude;
  logic [5:0]  zeros;
  logic        valid_q;
  logic        negative_q;
  logic [47:0] magnitude_q;
  logic [5:0]  zeros_q;
  logic [7:0]  exp_q;

  logic [47:0] normalized;
  logic        shifted_valid_q;
  logic        shifted_negative_q;
  logic        shifted_zero_q;
  logic [23:0] kept_q;
  logic        guard_q;
  logic        sticky_q;
  logic signed [9:0] base_q;

  logic        round_up;
  logic [23:0] rounded;
  logic [23:0] round_carry;
  logic        carry_out;
  logic signed [9:0] base_next;
  logic        zero_same;
  logic        zero_next;
  logic        over_same;
  logic        over_next;
  logic [31:0] result;

  logic        first_clk;
  logic        second_clk;
  logic        third_clk;

  // Stage one: magnitude and leading zeros
  // The two's complement takes a parallel prefix carry: as a ripple
  // negation ahead of the leading-zero tree this stage missed setup by
  // 0.236 ns (top run 18b, u_drain.cap_sum[1] to g_part[0].u_fp32.zeros_q).
  assign flipped = in_sum ^ {48{in_sum[47]}};

  fpe_prefix_add #(.WIDTH(48)) u_negate (
    .a     (flipped),
    .b     (48'(in_sum[47])),
    .sum   (magnitude),
    .half  (),
    .carry (),
    .span  ()
  );

  fpe_lzc #(
    .WIDTH (48)
  ) u_lzc (
    .value (magnitude),
    .count (zeros)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // Clock each stage's data only with valid data
  fpe_clkgate u_first_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    negative_q <= in_sum[47];
    magnitude_q <= magnitude;
    zeros_q <= zeros;
    exp_q <= in_exp;
  end

  // Stage two: normalize
  // value = sum * 2^(exp - 167), so the FP32 exponent is exp + 7 - zeros
  assign normalized = magnitude_q << zeros_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shifted_valid_q <= 1'b0;
    else
      shifted_valid_q <= valid_q;
  end

  fpe_clkgate u_second_gate (
    .clk     (clk),
    .en      (valid_q),
    .test_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    shifted_negative_q <= negative_q;
    shifted_zero_q <= magnitude_q == 48'd0;
    kept_q <= normalized[47:24];
    guard_q <= normalized[23];
    sticky_q <= |normalized[22:0];
    base_q <= 10'(exp_q) + 10'sd7 - 10'(zeros_q);
  end

  // Stage three: round to nearest even
  // The increment takes a parallel prefix carry, and the exponent and its
  // range checks are formed for both values of the carry out, which then
  // selects between them. As a ripple increment followed by the exponent's
  // add and compares, this stage was the top's second-worst setup path
  // (top run 17c: -0.13 ns from guard_q to out_data).
  assign round_up = guard_q & (sticky_q | kept_q[0]);

  fpe_prefix_add #(.WIDTH(24)) u_round (
    .a     (kept_q),
    .b     (24'(round_up)),
    .sum   (rounded),
    .half  (),
    .carry (round_carry),
    .span  ()
  );

  assign carry_out = round_carry[23];
  assign base_next = base_q + 10'sd1;
  assign zero_same = shifted_zero_q || base_q < 10'sd1;
  assign zero_next = shifted_zero_q || base_next < 10'sd1;
  assign over_same = base_q > 10'sd254;
  assign over_next = base_next > 10'sd254;

  always_comb begin
    if (carry_out ? zero_next : zero_same)
      result = 32'd0;
    else if (carry_out ? over_next : over_same)
      result = {shifted_negative_q, 8'hFF, 23'd0};
    else
      result = {shifted_negative_q, carry_out ? base_next[7:0] : base_q[7:0], rounded[22:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= shifted_valid_q;
  end

  fpe_clkgate u_third_gate (
    .clk     (clk),
    .en      (shifted_valid_q),
    .test_en (scan_en),
    .gclk    (third_clk)
  );

  always_ff @(posedge third_clk) begin
    out_data <= result;
  end

endmodule

// Position difference

module fpe_posdiff (
  input  logic        clk,
  input  logic [95:0] source,
  input  logic [95:0] target,
  output logic [23:0] diff_x,
  output logic [23:0] diff_y,
  output logic [23:0] diff_z
);

  logic [32:0] forward [3];
  logic [32:0] backward [3];
  logic [31:0] magnitude [3];
  logic [5:0]  zeros [3];

  logic [2:0][31:0] magnitude_q;
  logic [2:0]       negative_q;
  logic [2:0][5:0]  zeros_q;

  logic [7:0]  exponent [3];
  logic [7:0]  exponent_up [3];
  logic [31:0] normalized [3];
  logic [15:0] kept [3];
  logic [15:0] kept_up [3];
  logic        sticky [3];
  logic        round_up [3];
  logic        carry [3];
  logic [23:0] packed_diff [3];

  // Subtract both ways and keep the magnitude
  // The second subtraction replaces a negation after the first, so that
  // only one carry chain lies in front of the leading zero count.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      forward[axis] = {source[32*axis+31], source[32*axis +: 32]} - {target[32*axis+31], target[32*axis +: 32]};
      backward[axis] = {target[32*axis+31], target[32*axis +: 32]} - {source[32*axis+31], source[32*axis +: 32]};
      magnitude[axis] = forward[axis][32] ? backward[axis][31:0] : forward[axis][31:0];
    end
  end

  // Count leading zeros
  for (genvar axis = 0; axis < 3; axis++) begin : g_count
    fpe_lzc #(
      .WIDTH (32)
    ) u_lzc (
      .value (magnitude[axis]),
      .count (zeros[axis])
    );
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      magnitude_q[axis] <= magnitude[axis];
      negative_q[axis] <= forward[axis][32];
      zeros_q[axis] <= zeros[axis];
    end
  end

  // One unit of position is 2^-31, so the leading one at bit 31 - zeros
  // has exponent 127 - zeros.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      exponent[axis] = 8'd127 - 8'(zeros_q[axis]);
      exponent_up[axis] = 8'd128 - 8'(zeros_q[axis]);
    end
  end

  // Normalize and round to nearest even
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      normalized[axis] = magnitude_q[axis] << zeros_q[axis][4:0];
      kept[axis] = normalized[axis][31:16];
      kept_up[axis] = normalized[axis][31:16] + 16'd1;
      sticky[axis] = |normalized[axis][14:0];
      round_up[axis] = normalized[axis][15] & (sticky[axis] | kept[axis][0]);
      carry[axis] = round_up[axis] & (&kept[axis]);
    end
  end

  // Pack; a zero difference counts 32 zeros and packs as zero
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (zeros_q[axis][5])
        packed_diff[axis] = 24'd0;
      else
        packed_diff[axis] = {negative_q[axis],
                             carry[axis] ? exponent_up[axis] : exponent[axis],
                             round_up[axis] ? kept_up[axis][14:0] : kept[axis][14:0]};
    end
  end

  always_ff @(posedge clk) begin
    diff_x <= packed_diff[0];
    diff_y <= packed_diff[1];
    diff_z <= packed_diff[2];
  end

endmodule

// Position difference

module fpe_posdiff (
  input  logic        clk,
  input  logic [95:0] source,
  input  logic [95:0] target,
  output logic [23:0] diff_x,
  output logic [23:0] diff_y,
  output logic [23:0] diff_z
);

  logic [32:0] difference [3];
  logic [31:0] magnitude [3];
  logic [31:0] magnitude_q [3];
  logic        negative_q [3];
  logic [23:0] packed_diff [3];

  // Subtract and take the magnitude
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      difference[axis] = {source[32*axis+31], source[32*axis +: 32]} - {target[32*axis+31], target[32*axis +: 32]};
      magnitude[axis] = difference[axis][32] ? 32'(-difference[axis]) : difference[axis][31:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      magnitude_q[axis] <= magnitude[axis];
      negative_q[axis] <= difference[axis][32];
    end
  end

  // Convert to short float, one unit of position being 2^-31
  for (genvar axis = 0; axis < 3; axis++) begin : g_pack
    fpe_sfpack #(
      .WIDTH (32)
    ) u_pack (
      .sign      (negative_q[axis]),
      .magnitude (magnitude_q[axis]),
      .scale     (-11'sd31),
      .result    (packed_diff[axis])
    );
  end

  always_ff @(posedge clk) begin
    diff_x <= packed_diff[0];
    diff_y <= packed_diff[1];
    diff_z <= packed_diff[2];
  end

endmodule

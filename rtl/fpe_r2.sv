// Squared distance plus softening

module fpe_r2 (
  input  logic        clk,
  input  logic [23:0] diff_x,
  input  logic [23:0] diff_y,
  input  logic [23:0] diff_z,
  input  logic [23:0] eps2,
  output logic [23:0] r2
);

  // Operands keep four guard bits below the largest one while aligned.
  localparam int GUARD = 4;
  localparam int ALIGNED_BITS = 16 + GUARD;

  logic [23:0] square [3];
  logic [23:0] operand [4];
  logic [7:0]  operand_exp [4];
  logic [7:0]  pair_exp [2];
  logic [7:0]  top_exp;
  logic [ALIGNED_BITS-1:0] aligned [4];
  logic [ALIGNED_BITS-1:0] aligned_q [4];
  logic [7:0]  top_exp_q;
  logic [ALIGNED_BITS+1:0] total;
  logic [15:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [1:0]  carry_out;
  logic        round_up;
  logic [16:0] rounded;
  logic [8:0]  exponent;

  // Squares
  fpe_sfsq u_square_x (
    .a      (diff_x),
    .square (square[0])
  );

  fpe_sfsq u_square_y (
    .a      (diff_y),
    .square (square[1])
  );

  fpe_sfsq u_square_z (
    .a      (diff_z),
    .square (square[2])
  );

  always_ff @(posedge clk) begin
    operand[0] <= square[0];
    operand[1] <= square[1];
    operand[2] <= square[2];
    operand[3] <= eps2;
  end

  // Find the largest exponent in a two-level tree
  always_comb begin
    for (int i = 0; i < 4; i++)
      operand_exp[i] = operand[i][22:15];
    pair_exp[0] = operand_exp[0] > operand_exp[1] ? operand_exp[0] : operand_exp[1];
    pair_exp[1] = operand_exp[2] > operand_exp[3] ? operand_exp[2] : operand_exp[3];
    top_exp = pair_exp[0] > pair_exp[1] ? pair_exp[0] : pair_exp[1];
  end

  // Align to it, truncating what falls below the guard bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (operand_exp[i] == 8'd0)
        aligned[i] = '0;
      else
        aligned[i] = {1'b1, operand[i][14:0], GUARD'(0)} >> (top_exp - operand_exp[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      aligned_q[i] <= aligned[i];
    top_exp_q <= top_exp;
  end

  // Add; the sum has its leading one at bit 19, 20 or 21
  assign total = (ALIGNED_BITS+2)'(aligned_q[0]) + (ALIGNED_BITS+2)'(aligned_q[1]) + (ALIGNED_BITS+2)'(aligned_q[2]) + (ALIGNED_BITS+2)'(aligned_q[3]);

  always_comb begin
    if (total[ALIGNED_BITS+1]) begin
      carry_out = 2'd2;
      kept = total[ALIGNED_BITS+1 -: 16];
      round_bit = total[GUARD+1];
      sticky = |total[GUARD:0];
    end else if (total[ALIGNED_BITS]) begin
      carry_out = 2'd1;
      kept = total[ALIGNED_BITS -: 16];
      round_bit = total[GUARD];
      sticky = |total[GUARD-1:0];
    end else begin
      carry_out = 2'd0;
      kept = total[ALIGNED_BITS-1 -: 16];
      round_bit = total[GUARD-1];
      sticky = |total[GUARD-2:0];
    end
  end

  // Round to nearest even
  assign round_up = round_bit & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 17'(round_up);
  assign exponent = {1'b0, top_exp_q} + 9'(carry_out) + 9'(rounded[16]);

  // The largest softening is 2^128, so the exponent never passes 255.
  always_ff @(posedge clk) begin
    if (top_exp_q == 8'd0)
      r2 <= 24'd0;
    else
      r2 <= {1'b0, exponent[7:0], rounded[14:0]};
  end

endmodule

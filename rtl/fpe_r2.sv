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
  localparam int TOTAL_BITS = ALIGNED_BITS + 2;

  logic [23:0] square [3];
  logic [3:0][23:0] operand;
  logic [7:0]  operand_exp [4];
  logic        at_least [4][4];
  logic [3:0]  is_top;
  logic [7:0]  top_exp;
  logic [7:0]  shift [4];
  logic [ALIGNED_BITS-1:0] aligned [4];
  logic [3:0][ALIGNED_BITS-1:0] aligned_q;
  logic [7:0]  top_exp_q;

  logic [TOTAL_BITS-1:0] widened [4];
  logic [TOTAL_BITS-1:0] first_sum;
  logic [TOTAL_BITS-1:0] first_carry;
  logic [TOTAL_BITS-1:0] second_sum;
  logic [TOTAL_BITS-1:0] second_carry;
  logic [TOTAL_BITS-1:0] total;
  logic [15:0] slice [3];
  logic [15:0] slice_up [3];
  logic [2:0]  slice_round;
  logic [2:0]  slice_carry;
  logic [14:0] mantissa [3];
  logic [14:0] kept;
  logic [1:0]  carry_out;
  logic        round_carry;
  logic [7:0]  exponent_step [4];
  logic [7:0]  exponent;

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

  // Find the largest exponent from six compares in parallel
  // The lowest index wins a tie, so exactly one operand is on top.
  always_comb begin
    for (int i = 0; i < 4; i++)
      operand_exp[i] = operand[i][22:15];
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++)
        at_least[i][j] = i < j ? operand_exp[i] >= operand_exp[j] : 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      is_top[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i)
          is_top[i] = is_top[i] & !at_least[j][i];
        else if (j > i)
          is_top[i] = is_top[i] & at_least[i][j];
      end
    end
  end

  always_comb begin
    top_exp = '0;
    for (int i = 0; i < 4; i++)
      top_exp = top_exp | (operand_exp[i] & {8{is_top[i]}});
  end

  // Align to it, truncating what falls below the guard bits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shift[i] = top_exp - operand_exp[i];
      if (operand_exp[i] == 8'd0 || shift[i] >= 8'(ALIGNED_BITS))
        aligned[i] = '0;
      else
        aligned[i] = {1'b1, operand[i][14:0], GUARD'(0)} >> shift[i][4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      aligned_q[i] <= aligned[i];
    top_exp_q <= top_exp;
  end

  // Reduce the four operands to two in carry-save form
  always_comb begin
    for (int i = 0; i < 4; i++)
      widened[i] = TOTAL_BITS'(aligned_q[i]);
    first_sum = widened[0] ^ widened[1] ^ widened[2];
    first_carry = ((widened[0] & widened[1]) | (widened[0] & widened[2]) | (widened[1] & widened[2])) << 1;
    second_sum = first_sum ^ first_carry ^ widened[3];
    second_carry = ((first_sum & first_carry) | (first_sum & widened[3]) | (first_carry & widened[3])) << 1;
  end

  // Add; the sum has its leading one at bit 19, 20 or 21
  assign total = second_sum + second_carry;

  // Round each of the three alignments to nearest even in parallel
  // Each increment then follows the carry of the add up the word, and only
  // a select waits for the leading one.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slice[j] = total[GUARD+j +: 16];
      slice_up[j] = total[GUARD+j +: 16] + 16'd1;
    end
    slice_round[0] = total[GUARD-1] & ((|total[GUARD-2:0]) | total[GUARD]);
    slice_round[1] = total[GUARD] & ((|total[GUARD-1:0]) | total[GUARD+1]);
    slice_round[2] = total[GUARD+1] & ((|total[GUARD:0]) | total[GUARD+2]);
    for (int j = 0; j < 3; j++) begin
      slice_carry[j] = slice_round[j] & (&slice[j]);
      mantissa[j] = slice_round[j] ? slice_up[j][14:0] : slice[j][14:0];
    end
  end

  // Select the alignment of the leading one
  always_comb begin
    if (total[ALIGNED_BITS+1]) begin
      carry_out = 2'd2;
      round_carry = slice_carry[2];
      kept = mantissa[2];
    end else if (total[ALIGNED_BITS]) begin
      carry_out = 2'd1;
      round_carry = slice_carry[1];
      kept = mantissa[1];
    end else begin
      carry_out = 2'd0;
      round_carry = slice_carry[0];
      kept = mantissa[0];
    end
  end

  // Form every exponent step from the register, then select one
  always_comb begin
    for (int step = 0; step < 4; step++)
      exponent_step[step] = top_exp_q + 8'(step);
    exponent = exponent_step[carry_out + 2'(round_carry)];
  end

  // The largest softening is 2^128, so the exponent never passes 255.
  always_ff @(posedge clk) begin
    if (top_exp_q == 8'd0)
      r2 <= 24'd0;
    else
      r2 <= {1'b0, exponent, kept};
  end

endmodule

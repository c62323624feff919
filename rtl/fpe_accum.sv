// Accumulator alignment and add

module fpe_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        term_valid,
  input  logic [2:0]  term_slot,
  input  logic        term_last,
  input  logic [23:0] term_x,
  input  logic [23:0] term_y,
  input  logic [23:0] term_z,
  output logic [2:0]  rd_slot,
  input  logic [47:0] rd_sum_x,
  input  logic [47:0] rd_sum_y,
  input  logic [47:0] rd_sum_z,
  input  logic [7:0]  rd_exp,
  output logic        wr_valid,
  output logic [2:0]  wr_slot,
  output logic        wr_last,
  output logic [47:0] wr_sum_x,
  output logic [47:0] wr_sum_y,
  output logic [47:0] wr_sum_z,
  output logic [7:0]  wr_exp
);

  // Exponent of a cleared slot; the first non-zero term sets the frame.
  localparam logic [7:0] EXP_START = 8'd0;

  // A term whose exponent equals the frame has its leading one at bit 40.
  localparam int TERM_TOP = 40;

  logic [23:0] term [3];
  logic [47:0] sum [3];
  logic [7:0]  term_exp [3];
  logic [2:0]  is_top;
  logic [7:0]  top_exp;
  logic [7:0]  below_top [3][3];
  logic [7:0]  term_shift [3];
  logic [TERM_TOP:0] term_top [3];
  logic [8:0]  above [3];
  logic [8:0]  below [3];
  logic        grow;
  logic [7:0]  frame;
  logic [7:0]  sum_shift;
  logic [7:0]  frame_shift;
  logic [47:0] sum_aligned [3];
  logic [TERM_TOP:0] term_aligned [3];

  logic        valid_q;
  logic [2:0]  slot_q;
  logic        last_q;
  logic [7:0]  frame_q;
  logic [47:0] sum_q [3];
  logic [TERM_TOP:0] term_q [3];
  logic        negative_q [3];

  logic [48:0] total [3];
  logic [2:0]  overflow;
  logic        saturated;
  logic [47:0] result [3];

  assign rd_slot = term_slot;

  assign term[0] = term_x;
  assign term[1] = term_y;
  assign term[2] = term_z;
  assign sum[0] = rd_sum_x;
  assign sum[1] = rd_sum_y;
  assign sum[2] = rd_sum_z;

  // Stage one: the largest term exponent, from three compares in parallel
  always_comb begin
    for (int k = 0; k < 3; k++)
      term_exp[k] = term[k][22:15];
    is_top[0] = term_exp[0] >= term_exp[1] && term_exp[0] >= term_exp[2];
    is_top[1] = !is_top[0] && term_exp[1] >= term_exp[2];
    is_top[2] = !is_top[0] && !is_top[1];
  end

  always_comb begin
    top_exp = '0;
    for (int k = 0; k < 3; k++) begin
      if (is_top[k])
        top_exp = term_exp[k];
    end
  end

  // Pre-align every term component to the largest exponent
  // This shift depends on the term alone, so it runs in parallel with the
  // slot read; a second shift by the frame's excess over the largest
  // exponent completes the alignment exactly.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 3; j++)
        below_top[j][k] = term_exp[j] - term_exp[k];
      term_shift[k] = '0;
      for (int j = 0; j < 3; j++) begin
        if (is_top[j])
          term_shift[k] = below_top[j][k];
      end
      if (term_exp[k] == 8'd0)
        term_top[k] = '0;
      else
        term_top[k] = {1'b1, term[k][14:0], (TERM_TOP - 15)'(0)} >> term_shift[k];
    end
  end

  // Compare with the slot's frame, both ways for every component
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      above[k] = {1'b0, term_exp[k]} - {1'b0, rd_exp};
      below[k] = {1'b0, rd_exp} - {1'b0, term_exp[k]};
    end
  end

  // Select the differences of the largest exponent, clamped at zero
  always_comb begin
    sum_shift = '0;
    frame_shift = '0;
    for (int k = 0; k < 3; k++) begin
      if (is_top[k] && !above[k][8])
        sum_shift = above[k][7:0];
      if (is_top[k] && !below[k][8])
        frame_shift = below[k][7:0];
    end
  end

  assign grow = sum_shift != 8'd0;
  assign frame = grow ? top_exp : rd_exp;

  // Shift the sums right (floor) when the frame grows, and the
  // pre-aligned terms right (toward zero) when the frame is larger
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sum_aligned[k] = 48'($signed(sum[k]) >>> sum_shift);
      term_aligned[k] = term_top[k] >> frame_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      slot_q <= 3'd0;
      last_q <= 1'b0;
    end else begin
      valid_q <= term_valid;
      slot_q <= term_slot;
      last_q <= term_last;
    end
  end

  always_ff @(posedge clk) begin
    frame_q <= frame;
    for (int k = 0; k < 3; k++) begin
      sum_q[k] <= sum_aligned[k];
      term_q[k] <= term_aligned[k];
      negative_q[k] <= term[k][23];
    end
  end

  // Stage two: add or subtract the term magnitude
  // A subtraction is formed as ~(~sum + term), so that every adder has two
  // operands and no carry input.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      total[k] = (({sum_q[k][47], sum_q[k]} ^ {49{negative_q[k]}}) + 49'(term_q[k])) ^ {49{negative_q[k]}};
      overflow[k] = total[k][48] ^ total[k][47];
    end
  end

  // On overflow halve all three and raise the frame; at frame 255 the
  // overflowing sums clamp instead.
  assign saturated = frame_q == 8'hFF;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (overflow == 3'b000)
        result[k] = total[k][47:0];
      else if (!saturated)
        result[k] = total[k][48:1];
      else if (overflow[k])
        result[k] = {total[k][48], {47{~total[k][48]}}};
      else
        result[k] = total[k][47:0];
    end
  end

  assign wr_valid = valid_q;
  assign wr_slot = slot_q;
  assign wr_last = last_q;
  assign wr_sum_x = result[0];
  assign wr_sum_y = result[1];
  assign wr_sum_z = result[2];
  assign wr_exp = overflow != 3'b000 && !saturated ? frame_q + 8'd1 : frame_q;

  // The scheduler keeps two terms of one slot at least two cycles apart,
  // so stage one never reads a slot that stage two is writing.
  always @(posedge clk) begin
    if (rst_n)
      a_slot_distance : assert (!(term_valid && valid_q && term_slot == slot_q));
  end

endmodule

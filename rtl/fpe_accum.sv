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
  logic [7:0]  sum_shift;
  logic [8:0]  exp_difference [3][3];
  logic [7:0]  below_top [3];
  logic [8:0]  above_frame [3];
  logic [8:0]  below_frame [3];
  logic [7:0]  term_shift [3];
  logic        grow;
  logic [7:0]  frame;
  logic [7:0]  frame_up;
  logic [47:0] sum_signed [3];
  logic [47:0] sum_aligned [3];
  logic [TERM_TOP:0] term_aligned [3];

  logic        valid_q;
  logic [2:0]  slot_q;
  logic        last_q;
  logic [7:0]  frame_q;
  logic [7:0]  frame_up_q;
  logic [2:0]  saturated_q;
  logic [2:0][47:0] augend_q;
  logic [2:0][TERM_TOP:0] term_q;
  logic [2:0]       negative_q;

  logic [48:0] plain_total [3];
  logic [48:0] total_carry [3];
  logic [48:0] total [3];
  logic [2:0]  overflow;
  logic [2:0]  halve;
  logic [47:0] result [3];

  assign rd_slot = term_slot;

  assign term[0] = term_x;
  assign term[1] = term_y;
  assign term[2] = term_z;
  assign sum[0] = rd_sum_x;
  assign sum[1] = rd_sum_y;
  assign sum[2] = rd_sum_z;

  // Stage one: every difference of two term exponents, in parallel
  // The signs give the largest exponent, and the differences give each
  // component's distance below it without a subtraction after the compare.
  always_comb begin
    for (int k = 0; k < 3; k++)
      term_exp[k] = term[k][22:15];
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 3; k++)
        exp_difference[j][k] = {1'b0, term_exp[j]} - {1'b0, term_exp[k]};
    end
    is_top[0] = !exp_difference[0][1][8] && !exp_difference[0][2][8];
    is_top[1] = !is_top[0] && !exp_difference[1][2][8];
    is_top[2] = !is_top[0] && !is_top[1];
  end

  always_comb begin
    top_exp = '0;
    for (int k = 0; k < 3; k++) begin
      below_top[k] = '0;
      for (int j = 0; j < 3; j++) begin
        if (is_top[j])
          below_top[k] = below_top[k] | exp_difference[j][k][7:0];
      end
      if (is_top[k])
        top_exp = term_exp[k];
    end
  end

  // Compare every component exponent with the slot's frame
  // The frame grows if any component lies above it, which needs neither
  // the largest exponent nor its compare.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      above_frame[k] = {1'b0, term_exp[k]} - {1'b0, rd_exp};
      below_frame[k] = {1'b0, rd_exp} - {1'b0, term_exp[k]};
    end
    grow = below_frame[0][8] | below_frame[1][8] | below_frame[2][8];
    sum_shift = '0;
    for (int k = 0; k < 3; k++) begin
      if (is_top[k])
        sum_shift = sum_shift | above_frame[k][7:0];
    end
  end

  assign frame = grow ? top_exp : rd_exp;
  assign frame_up = grow ? top_exp + 8'd1 : rd_exp + 8'd1;

  // Shift every term component once, by the new frame less its exponent
  // Both candidate distances are formed before the frame is known.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      term_shift[k] = grow ? below_top[k] : below_frame[k][7:0];
      if (term_exp[k] == 8'd0 || term_shift[k][7:6] != 2'd0)
        term_aligned[k] = '0;
      else
        term_aligned[k] = {1'b1, term[k][14:0], (TERM_TOP - 15)'(0)} >> term_shift[k][5:0];
    end
  end

  // Shift the sums right (floor) when the frame grows
  // The term's sign inverts the sum ahead of the shift, which commutes with
  // an arithmetic shift, and a frame that stays shifts by zero, so that
  // neither waits behind the shifter's wide selects.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      sum_signed[k] = sum[k] ^ {48{term[k][23]}};
      if (grow && sum_shift[7:6] != 2'd0)
        sum_aligned[k] = {48{sum_signed[k][47]}};
      else
        sum_aligned[k] = 48'($signed(sum_signed[k]) >>> (sum_shift[5:0] & {6{grow}}));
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

  // Keep one saturation flag for each component, so that each halve
  // select drives one sum instead of all three.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      saturated_q[k] <= frame == 8'hFF;
  end

  always_ff @(posedge clk) begin
    frame_q <= frame;
    frame_up_q <= frame_up;
    for (int k = 0; k < 3; k++) begin
      augend_q[k] <= sum_aligned[k];
      term_q[k] <= term_aligned[k];
      negative_q[k] <= term[k][23];
    end
  end

  // Stage two: add or subtract the term magnitude
  // A subtraction is formed as ~(~sum + term), so that every adder has two
  // operands and no carry input. Stage one has already inverted the sum.
  // The term lies below bit 41, so the sum overflows only from an augend
  // just below 2^47 with a carry out of bit 40, which comes early.
  // Both come from one prefix adder for each component: its carry out of
  // bit TERM_TOP is the low sum's carry, which decides the overflow.
  for (genvar k = 0; k < 3; k++) begin : g_add
    fpe_prefix_add #(.WIDTH(49)) u_add (
      .a({augend_q[k][47], augend_q[k]}),
      .b(49'(term_q[k])),
      .sum(plain_total[k]),
      .half(),
      .carry(total_carry[k]),
      .span()
    );
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      total[k] = plain_total[k] ^ {49{negative_q[k]}};
      overflow[k] = !augend_q[k][47] && (&augend_q[k][46:TERM_TOP+1]) && total_carry[k][TERM_TOP];
    end
  end

  // On overflow halve all three and raise the frame; at frame 255 the
  // overflowing sums clamp instead.
  always_comb begin
    for (int k = 0; k < 3; k++)
      halve[k] = overflow != 3'b000 && !saturated_q[k];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (halve[k])
        result[k] = total[k][48:1];
      else if (overflow[k] && saturated_q[k])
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
  assign wr_exp = halve[0] ? frame_up_q : frame_q;

  // The scheduler keeps two terms of one slot at least two cycles apart,
  // so stage one never reads a slot that stage two is writing.
  always @(posedge clk) begin
    if (rst_n)
      a_slot_distance : assert (!(term_valid && valid_q && term_slot == slot_q));
  end

endmodule

// Force term pipeline

module fpe_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_slot,
  input  logic [1:0]  in_pass,
  input  logic        in_last,
  input  logic [95:0] in_src_pos,
  input  logic [31:0] in_src_mass,
  input  logic [95:0] in_src_quad,
  input  logic [95:0] in_tgt_pos,
  input  logic [31:0] in_eps2,
  output logic        out_valid,
  output logic [2:0]  out_slot,
  output logic        out_last,
  output logic [23:0] out_term_x,
  output logic [23:0] out_term_y,
  output logic [23:0] out_term_z
);

  localparam int LATENCY = 17;

  localparam logic [23:0] ONE = {1'b0, 8'd127, 15'd0};

  // Stage at which each unit's result is registered
  localparam int DIFF_STAGE = 2;
  localparam int SELECT_STAGE = 9;

  logic [LATENCY:1]       valid_q;
  logic [LATENCY:1][2:0]  slot_q;
  logic [LATENCY:1]       last_q;
  logic [LATENCY:1][1:0]  pass_q;

  logic [23:0] mass;
  logic [23:0] eps2;
  logic [SELECT_STAGE-1:1][23:0] mass_q;
  logic [DIFF_STAGE:1][23:0]     eps2_q;
  logic [DIFF_STAGE:1][95:0]     quad_q;

  logic [23:0] diff [3];
  logic [SELECT_STAGE-1:DIFF_STAGE+1][2:0][23:0] diff_q;
  logic [23:0] r2;
  logic [23:0] rinv;
  logic [23:0] u [3];
  logic [23:0] dqd5;

  logic [23:0] vector [3];
  logic [23:0] factor;
  logic [2:0][23:0] vector_q;

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LATENCY; s++) begin
        valid_q[s] <= 1'b0;
        slot_q[s] <= 3'd0;
        last_q[s] <= 1'b0;
        pass_q[s] <= 2'd0;
      end
    end else begin
      valid_q[1] <= in_valid;
      slot_q[1] <= in_slot;
      last_q[1] <= in_last;
      pass_q[1] <= in_pass;
      for (int s = 2; s <= LATENCY; s++) begin
        valid_q[s] <= valid_q[s-1];
        slot_q[s] <= slot_q[s-1];
        last_q[s] <= last_q[s-1];
        pass_q[s] <= pass_q[s-1];
      end
    end
  end

  assign out_valid = valid_q[LATENCY];
  assign out_slot = slot_q[LATENCY];
  assign out_last = last_q[LATENCY];

  // Mass and softening to short float; the sign of eps2 is dropped
  fpe_sfconv u_mass (
    .value  (in_src_mass),
    .result (mass)
  );

  fpe_sfconv u_eps2 (
    .value  ({1'b0, in_eps2[30:0]}),
    .result (eps2)
  );

  always_ff @(posedge clk) begin
    mass_q[1] <= mass;
    eps2_q[1] <= eps2;
    quad_q[1] <= in_src_quad;
    for (int s = 2; s < SELECT_STAGE; s++)
      mass_q[s] <= mass_q[s-1];
    eps2_q[DIFF_STAGE] <= eps2_q[DIFF_STAGE-1];
    quad_q[DIFF_STAGE] <= quad_q[DIFF_STAGE-1];
  end

  // Stages 1 and 2: s - t
  fpe_posdiff u_posdiff (
    .clk    (clk),
    .source (in_src_pos),
    .target (in_tgt_pos),
    .diff_x (diff[0]),
    .diff_y (diff[1]),
    .diff_z (diff[2])
  );

  // Stages 3 to 5: r^2 + eps^2
  fpe_r2 u_r2 (
    .clk    (clk),
    .diff_x (diff[0]),
    .diff_y (diff[1]),
    .diff_z (diff[2]),
    .eps2   (eps2_q[DIFF_STAGE]),
    .r2     (r2)
  );

  // Stages 6 to 9: r^-1
  fpe_rsqrt u_rsqrt (
    .clk  (clk),
    .x    (r2),
    .rinv (rinv)
  );

  // Stages 3 to 8: Q d and 5/2 d.Q.d, loaded only for passes 1 and 2
  logic [5:0] quad_load;

  always_comb begin
    for (int stage = 0; stage < 6; stage++)
      quad_load[stage] = valid_q[DIFF_STAGE+stage] && pass_q[DIFF_STAGE+stage] != 2'd0;
  end

  fpe_quad u_quad (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_load (quad_load),
    .quad       (quad_q[DIFF_STAGE]),
    .diff_x     (diff[0]),
    .diff_y     (diff[1]),
    .diff_z     (diff[2]),
    .u_x        (u[0]),
    .u_y        (u[1]),
    .u_z        (u[2]),
    .dqd5       (dqd5)
  );

  // Carry the difference to the pass selection
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      diff_q[DIFF_STAGE+1][k] <= diff[k];
      for (int s = DIFF_STAGE + 2; s < SELECT_STAGE; s++)
        diff_q[s][k] <= diff_q[s-1][k];
    end
  end

  // Stage 9: vector and factor of the pass
  always_comb begin
    case (pass_q[SELECT_STAGE-1])
      2'd0: begin
        for (int k = 0; k < 3; k++)
          vector[k] = diff_q[SELECT_STAGE-1][k];
        factor = mass_q[SELECT_STAGE-1];
      end
      2'd1: begin
        for (int k = 0; k < 3; k++)
          vector[k] = u[k];
        factor = ONE;
      end
      default: begin
        for (int k = 0; k < 3; k++)
          vector[k] = diff_q[SELECT_STAGE-1][k];
        factor = dqd5;
      end
    endcase
  end

  // The force unit registers the factor itself, as Booth digits
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      vector_q[k] <= vector[k];
  end

  // Stages 10 to 17: scalar and term
  fpe_force u_force (
    .clk      (clk),
    .pass     (pass_q[SELECT_STAGE]),
    .rinv     (rinv),
    .factor   (factor),
    .vector_x (vector_q[0]),
    .vector_y (vector_q[1]),
    .vector_z (vector_q[2]),
    .term_x   (out_term_x),
    .term_y   (out_term_y),
    .term_z   (out_term_z)
  );

endmodule

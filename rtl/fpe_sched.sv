// Force partition term scheduler

module fpe_sched #(
  parameter int SLOTS = fpe_pkg::SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [223:0] in_data,

  output logic         swap,
  output logic [2:0]   tgt_slot,
  input  logic [95:0]  tgt_pos,

  output logic         issue_valid,
  output logic [2:0]   issue_slot,
  output logic [1:0]   issue_pass,
  output logic         issue_last,
  output logic [95:0]  issue_src_pos,
  output logic [31:0]  issue_src_mass,
  output logic [95:0]  issue_src_quad,
  output logic [95:0]  issue_tgt_pos,
  output logic [31:0]  issue_eps2
);

  localparam int LAST_GAP = 4 * SLOTS + 4;

  logic        entry_in;
  logic        config_in;
  logic        entry_cell;
  logic        entry_last;
  logic        last_slot;
  logic        entry_done;
  logic        next_cell;
  logic        list_last;
  logic        next_valid;
  logic [2:0]  next_slot;
  logic [2:0]  follow_slot;
  logic [1:0]  next_pass;
  logic [1:0]  final_pass;
  logic [31:0] eps2_next;
  logic [31:0] eps2_active;
  logic [5:0]  last_distance;
  logic        entry_clk;
  logic        quad_clk;
  logic        config_clk;
  logic        swap_clk;

  // Decode the input register
  assign entry_in = in_valid && (in_kind == fpe_pkg::KIND_PARTICLE || in_kind == fpe_pkg::KIND_CELL);
  assign config_in = in_valid && in_kind == fpe_pkg::KIND_CONFIG;
  assign swap = entry_in && in_first;

  // Step slot inside pass
  assign last_slot = issue_slot == 3'(SLOTS - 1);
  assign entry_done = last_slot && issue_pass == (entry_cell ? 2'd2 : 2'd0);
  assign next_valid = entry_in || (issue_valid && !entry_done);

  // The slot after the issued one is kept in a register, so that the
  // target read in the slot registers waits on the entry decode alone.
  assign next_slot = entry_in ? 3'd0 : follow_slot;

  always_comb begin
    if (entry_in)
      next_pass = 2'd0;
    else if (last_slot)
      next_pass = issue_pass + 2'd1;
    else
      next_pass = issue_pass;
  end

  // Flag every term of the last pass of a list's last entry
  assign next_cell = entry_in ? in_kind == fpe_pkg::KIND_CELL : entry_cell;
  assign list_last = entry_in ? in_last : entry_last;
  assign final_pass = next_cell ? 2'd2 : 2'd0;

  // Issue control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= 3'd0;
      follow_slot <= 3'(SLOTS > 1);
      issue_pass <= 2'd0;
      issue_last <= 1'b0;
      entry_cell <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      issue_valid <= next_valid;
      if (next_valid) begin
        issue_slot <= next_slot;
        follow_slot <= next_slot == 3'(SLOTS - 1) ? 3'd0 : next_slot + 3'd1;
        issue_pass <= next_pass;
        issue_last <= list_last && next_pass == final_pass;
      end
      if (entry_in) begin
        entry_cell <= in_kind == fpe_pkg::KIND_CELL;
        entry_last <= in_last;
      end
    end
  end

  // Clock gates of the held entry and the softening
  // A particle entry leaves the quadrupole word as it was, because only the
  // passes of a cell entry read it.
  fpe_clkgate u_entry_gate (
    .clk     (clk),
    .en      (entry_in),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  fpe_clkgate u_quad_gate (
    .clk     (clk),
    .en      (entry_in && in_kind == fpe_pkg::KIND_CELL),
    .test_en (scan_en),
    .gclk    (quad_clk)
  );

  fpe_clkgate u_config_gate (
    .clk     (clk),
    .en      (config_in),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  fpe_clkgate u_swap_gate (
    .clk     (clk),
    .en      (swap),
    .test_en (scan_en),
    .gclk    (swap_clk)
  );

  // Hold the entry for all of its terms
  always_ff @(posedge entry_clk) begin
    issue_src_pos <= in_data[95:0];
    issue_src_mass <= in_data[127:96];
  end

  always_ff @(posedge quad_clk)
    issue_src_quad <= in_data[223:128];

  // Softening, next and active
  always_ff @(posedge config_clk)
    eps2_next <= in_data[31:0];

  always_ff @(posedge swap_clk)
    eps2_active <= eps2_next;

  // Target and softening of the term
  // The slot register file bypasses slot 0's next position during a swap,
  // because the active copies change only at the end of that cycle.
  assign tgt_slot = next_slot;

  always_ff @(posedge clk)
    issue_tgt_pos <= tgt_pos;

  // The active softening loads at the same edge as the swap's first term,
  // so it serves as the issued softening. An issue copy would have the same
  // next state, and synthesis would merge the two.
  assign issue_eps2 = eps2_active;

  // Count cycles since the last list end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_distance <= 6'(LAST_GAP);
    else if (entry_in && in_last)
      last_distance <= 6'd1;
    else if (last_distance < 6'(LAST_GAP))
      last_distance <= last_distance + 6'd1;
  end

  // Broadcast contract
  always @(posedge clk) begin
    if (rst_n && entry_in)
      entry_spacing: assert (!issue_valid || entry_done);
    if (rst_n && entry_in && in_last)
      list_end_spacing: assert (last_distance >= 6'(LAST_GAP));
  end

  // Two terms of one slot are never issued in adjacent cycles
  always @(posedge clk) begin
    if (rst_n && issue_valid && next_valid)
      slot_spacing: assert (next_slot != issue_slot);
  end

endmodule

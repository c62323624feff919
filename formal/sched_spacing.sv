// Scheduler spacing proof harness

module sched_spacing #(
  parameter int SLOTS = fpe_pkg::SLOTS
) (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [1:0]   in_kind,
  input logic         in_first,
  input logic         in_last,
  input logic [223:0] in_data,
  input logic [95:0]  tgt_pos
);

  localparam int LAST_GAP = 4 * SLOTS + 4;

  logic        swap;
  logic [2:0]  tgt_slot;
  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic [1:0]  issue_pass;
  logic        issue_last;
  logic [95:0] issue_src_pos;
  logic [31:0] issue_src_mass;
  logic [95:0] issue_src_quad;
  logic [95:0] issue_tgt_pos;
  logic [31:0] issue_eps2;

  fpe_sched #(
    .SLOTS (SLOTS)
  ) u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .swap           (swap),
    .tgt_slot       (tgt_slot),
    .tgt_pos        (tgt_pos),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_pass     (issue_pass),
    .issue_last     (issue_last),
    .issue_src_pos  (issue_src_pos),
    .issue_src_mass (issue_src_mass),
    .issue_src_quad (issue_src_quad),
    .issue_tgt_pos  (issue_tgt_pos),
    .issue_eps2     (issue_eps2)
  );

  logic       entry;
  logic       started = 1'b0;
  logic [5:0] entry_distance = 6'd0;
  logic [5:0] entry_need = 6'd0;
  logic [5:0] last_distance = 6'(LAST_GAP);

  assign entry = in_valid && !in_kind[1];

  // Start in reset
  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // Track the broadcast contract at the scheduler input
  always_ff @(posedge clk) begin
    if (entry) begin
      entry_distance <= 6'd1;
      entry_need <= in_kind == fpe_pkg::KIND_CELL ? 6'(3 * SLOTS) : 6'(SLOTS);
    end else if (entry_distance < 6'(3 * SLOTS)) begin
      entry_distance <= entry_distance + 6'd1;
    end
    if (entry && in_last)
      last_distance <= 6'd1;
    else if (last_distance < 6'(LAST_GAP))
      last_distance <= last_distance + 6'd1;
  end

  // Assume the contract
  always_comb begin
    if (entry)
      assume (entry_distance >= entry_need);
    if (entry && in_last)
      assume (last_distance >= 6'(LAST_GAP));
  end

endmodule

// Force partition target slots

module fpe_slots #(
  parameter int SLOTS = fpe_pkg::SLOTS,
  parameter logic [7:0] EXP_START = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tgt_write,
  input  logic [2:0]  tgt_write_slot,
  input  logic [95:0] tgt_write_pos,
  input  logic        swap,
  input  logic [2:0]  tgt_slot,
  output logic [95:0] tgt_pos,

  input  logic [2:0]  rd_slot,
  output logic [47:0] rd_sum_x,
  output logic [47:0] rd_sum_y,
  output logic [47:0] rd_sum_z,
  output logic [7:0]  rd_exp,

  input  logic        wr_valid,
  input  logic [2:0]  wr_slot,
  input  logic        wr_last,
  input  logic [47:0] wr_sum_x,
  input  logic [47:0] wr_sum_y,
  input  logic [47:0] wr_sum_z,
  input  logic [7:0]  wr_exp,

  input  logic [2:0]  drain_slot,
  input  logic [1:0]  drain_axis,
  input  logic        drain_clear,
  output logic        drain_full,
  output logic [47:0] drain_sum,
  output logic [7:0]  drain_exp
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0][95:0] next_pos;
  logic [SLOTS-1:0][95:0] active_pos;
  logic [SLOTS-1:0][47:0] sum_x;
  logic [SLOTS-1:0][47:0] sum_y;
  logic [SLOTS-1:0][47:0] sum_z;
  logic [SLOTS-1:0][7:0]  sum_exp;
  logic [SLOTS-1:0][47:0] drain_x;
  logic [SLOTS-1:0][47:0] drain_y;
  logic [SLOTS-1:0][47:0] drain_z;
  logic [SLOTS-1:0][7:0]  drain_exponent;
  logic [SLOTS-1:0] full;

  logic [INDEX_BITS-1:0] tgt_index;
  logic [INDEX_BITS-1:0] rd_index;
  logic [INDEX_BITS-1:0] drain_index;

  assign tgt_index = tgt_slot[INDEX_BITS-1:0];
  assign rd_index = rd_slot[INDEX_BITS-1:0];
  assign drain_index = drain_slot[INDEX_BITS-1:0];

  // Registers of each slot, each group behind its own clock gate
  // Every enable is a register output or one decode from one, so that it
  // settles well ahead of the gate, which takes the clock before the leaf
  // buffers do.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        target_clk;
    logic        active_clk;
    logic        sum_clk;
    logic        drain_clk;
    logic [95:0] target_next;
    logic [95:0] target_active;
    logic [47:0] sum [3];
    logic [7:0]  exponent;
    logic [47:0] drain [3];
    logic [7:0]  drain_exp_q;

    fpe_clkgate u_target_gate (
      .clk     (clk),
      .en      (tgt_write && tgt_write_slot == 3'(slot)),
      .test_en (scan_en),
      .gclk    (target_clk)
    );

    fpe_clkgate u_active_gate (
      .clk     (clk),
      .en      (swap),
      .test_en (scan_en),
      .gclk    (active_clk)
    );

    fpe_clkgate u_sum_gate (
      .clk     (clk),
      .en      (wr_valid && wr_slot == 3'(slot)),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    fpe_clkgate u_drain_gate (
      .clk     (clk),
      .en      (wr_valid && wr_last && wr_slot == 3'(slot)),
      .test_en (scan_en),
      .gclk    (drain_clk)
    );

    // Target positions, next and active
    always_ff @(posedge target_clk)
      target_next <= tgt_write_pos;

    always_ff @(posedge active_clk)
      target_active <= target_next;

    // Accumulator stage two
    // The last write of a list leaves the slot cleared, zero sums at
    // EXP_START, so that a read needs no clear flag in its path.
    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum[0] <= '0;
        sum[1] <= '0;
        sum[2] <= '0;
        exponent <= EXP_START;
      end else begin
        sum[0] <= wr_last ? '0 : wr_sum_x;
        sum[1] <= wr_last ? '0 : wr_sum_y;
        sum[2] <= wr_last ? '0 : wr_sum_z;
        exponent <= wr_last ? EXP_START : wr_exp;
      end
    end

    // Move a finished slot to its drain copy
    always_ff @(posedge drain_clk) begin
      drain[0] <= wr_sum_x;
      drain[1] <= wr_sum_y;
      drain[2] <= wr_sum_z;
      drain_exp_q <= wr_exp;
    end

    assign next_pos[slot] = target_next;
    assign active_pos[slot] = target_active;
    assign sum_x[slot] = sum[0];
    assign sum_y[slot] = sum[1];
    assign sum_z[slot] = sum[2];
    assign sum_exp[slot] = exponent;
    assign drain_x[slot] = drain[0];
    assign drain_y[slot] = drain[1];
    assign drain_z[slot] = drain[2];
    assign drain_exponent[slot] = drain_exp_q;
  end

  // Read a target for the scheduler
  // A swap issues slot 0 in the same cycle that the active copies load, so
  // slot 0's next position is read directly.
  assign tgt_pos = swap ? next_pos[0] : active_pos[tgt_index];

  // Drain flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (drain_clear && drain_slot == 3'(slot))
          full[slot] <= 1'b0;
        if (wr_valid && wr_last && wr_slot == 3'(slot))
          full[slot] <= 1'b1;
      end
    end
  end

  // Read a slot for accumulator stage one
  assign rd_sum_x = sum_x[rd_index];
  assign rd_sum_y = sum_y[rd_index];
  assign rd_sum_z = sum_z[rd_index];
  assign rd_exp = sum_exp[rd_index];

  // Read a drain component
  assign drain_full = full[drain_index];
  assign drain_exp = drain_exponent[drain_index];

  always_comb begin
    case (drain_axis)
      2'd0: drain_sum = drain_x[drain_index];
      2'd1: drain_sum = drain_y[drain_index];
      default: drain_sum = drain_z[drain_index];
    endcase
  end

  // A drain copy is never overwritten before it has left
  always @(posedge clk) begin
    if (rst_n && wr_valid && wr_last)
      drain_overwrite: assert (!full[wr_slot[INDEX_BITS-1:0]]);
  end

endmodule

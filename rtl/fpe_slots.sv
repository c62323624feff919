// Force partition target slots

module fpe_slots #(
  parameter int SLOTS = fpe_pkg::SLOTS,
  parameter logic [7:0] EXP_START = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,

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

  // Target positions
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (tgt_write && tgt_write_slot == 3'(slot))
        next_pos[slot] <= tgt_write_pos;
      if (swap)
        active_pos[slot] <= next_pos[slot];
    end
  end

  // Read a target for the scheduler
  // A swap issues slot 0 in the same cycle that the active copies load, so
  // slot 0's next position is read directly.
  assign tgt_pos = swap ? next_pos[0] : active_pos[tgt_index];

  // Accumulator stage two
  // The last write of a list leaves the slot cleared, zero sums at
  // EXP_START, so that a read needs no clear flag in its path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        sum_x[slot] <= '0;
        sum_y[slot] <= '0;
        sum_z[slot] <= '0;
        sum_exp[slot] <= EXP_START;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (wr_valid && wr_slot == 3'(slot)) begin
          sum_x[slot] <= wr_last ? '0 : wr_sum_x;
          sum_y[slot] <= wr_last ? '0 : wr_sum_y;
          sum_z[slot] <= wr_last ? '0 : wr_sum_z;
          sum_exp[slot] <= wr_last ? EXP_START : wr_exp;
        end
      end
    end
  end

  // Move a finished slot to its drain copy
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (wr_valid && wr_last && wr_slot == 3'(slot)) begin
        drain_x[slot] <= wr_sum_x;
        drain_y[slot] <= wr_sum_y;
        drain_z[slot] <= wr_sum_z;
        drain_exponent[slot] <= wr_exp;
      end
    end
  end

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

// Force partition result drain

module fpe_part_drain #(
  parameter int SLOTS = fpe_pkg::SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [2:0]  drain_slot,
  output logic [1:0]  drain_axis,
  output logic        drain_clear,
  input  logic        drain_full,
  input  logic [47:0] drain_sum,
  input  logic [7:0]  drain_exp,

  output logic        rs_valid,
  output logic [47:0] rs_sum,
  output logic [7:0]  rs_exp,
  output logic [2:0]  rs_slot,
  output logic [1:0]  rs_axis
);

  // Step axis inside slot
  // Lists fill the slots in order from slot 0, so the sequencer waits on
  // one slot at a time and never needs to search.
  assign drain_clear = drain_full && drain_axis == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_slot <= 3'd0;
      drain_axis <= 2'd0;
    end else if (drain_full) begin
      if (drain_axis == 2'd2) begin
        drain_axis <= 2'd0;
        drain_slot <= drain_slot == 3'(SLOTS - 1) ? 3'd0 : drain_slot + 3'd1;
      end else begin
        drain_axis <= drain_axis + 2'd1;
      end
    end
  end

  // Result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_slot <= 3'd0;
      rs_axis <= 2'd0;
    end else begin
      rs_valid <= drain_full;
      rs_slot <= drain_slot;
      rs_axis <= drain_axis;
    end
  end

  // The result data loads only with a valid result, and holds otherwise.
  logic result_clk;

  fpe_clkgate u_result_gate (
    .clk     (clk),
    .en      (drain_full),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rs_sum <= drain_sum;
    rs_exp <= drain_exp;
  end

endmodule

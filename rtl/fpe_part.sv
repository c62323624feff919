// Lochan-FPE force partition

module fpe_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bc_valid,
  input  logic [1:0]   bc_kind,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [2:0]   bc_slot,
  input  logic [223:0] bc_data,
  output logic         rs_valid,
  output logic [47:0]  rs_sum,
  output logic [7:0]   rs_exp,
  output logic [2:0]   rs_slot,
  output logic [1:0]   rs_axis,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic part_rst_n;

  // Release the reset again inside the partition
  // The top's synchronized reset arrives late from the spine, so the
  // partition gives its own reset tree a whole cycle from a local flop.
  fpe_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (part_rst_n)
  );

  // Keep equal to fpe_accum's own EXP_START, which that module holds as a
  // localparam and cannot pass out.
  localparam logic [7:0] EXP_START = 8'd0;

  logic         in_valid;
  logic [1:0]   in_kind;
  logic         in_first;
  logic         in_last;
  logic [2:0]   in_slot;
  logic [223:0] in_data;

  logic         swap;
  logic [2:0]   tgt_slot;
  logic [95:0]  tgt_pos;

  logic         issue_valid;
  logic [2:0]   issue_slot;
  logic [1:0]   issue_pass;
  logic         issue_last;
  logic [95:0]  issue_src_pos;
  logic [31:0]  issue_src_mass;
  logic [95:0]  issue_src_quad;
  logic [95:0]  issue_tgt_pos;
  logic [31:0]  issue_eps2;

  logic         term_valid;
  logic [2:0]   term_slot;
  logic         term_last;
  logic [23:0]  term_x;
  logic [23:0]  term_y;
  logic [23:0]  term_z;

  logic [2:0]   rd_slot;
  logic [47:0]  rd_sum_x;
  logic [47:0]  rd_sum_y;
  logic [47:0]  rd_sum_z;
  logic [7:0]   rd_exp;

  logic         wr_valid;
  logic [2:0]   wr_slot;
  logic         wr_last;
  logic [47:0]  wr_sum_x;
  logic [47:0]  wr_sum_y;
  logic [47:0]  wr_sum_z;
  logic [7:0]   wr_exp;

  logic [2:0]   drain_slot;
  logic [1:0]   drain_axis;
  logic         drain_clear;
  logic         drain_full;
  logic [47:0]  drain_sum;
  logic [7:0]   drain_exp;

  // Broadcast input register
  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= bc_valid;
  end

  always_ff @(posedge clk) begin
    in_kind <= bc_kind;
    in_first <= bc_first;
    in_last <= bc_last;
    in_slot <= bc_slot;
    in_data <= bc_data;
  end

  // Term issue
  fpe_sched u_sched (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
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

  // Term arithmetic
  fpe_pipe u_pipe (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
    .in_valid    (issue_valid),
    .in_slot     (issue_slot),
    .in_pass     (issue_pass),
    .in_last     (issue_last),
    .in_src_pos  (issue_src_pos),
    .in_src_mass (issue_src_mass),
    .in_src_quad (issue_src_quad),
    .in_tgt_pos  (issue_tgt_pos),
    .in_eps2     (issue_eps2),
    .out_valid   (term_valid),
    .out_slot    (term_slot),
    .out_last    (term_last),
    .out_term_x  (term_x),
    .out_term_y  (term_y),
    .out_term_z  (term_z)
  );

  // Accumulator stage one
  fpe_accum u_accum (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .term_valid (term_valid),
    .term_slot  (term_slot),
    .term_last  (term_last),
    .term_x     (term_x),
    .term_y     (term_y),
    .term_z     (term_z),
    .rd_slot    (rd_slot),
    .rd_sum_x   (rd_sum_x),
    .rd_sum_y   (rd_sum_y),
    .rd_sum_z   (rd_sum_z),
    .rd_exp     (rd_exp),
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_last    (wr_last),
    .wr_sum_x   (wr_sum_x),
    .wr_sum_y   (wr_sum_y),
    .wr_sum_z   (wr_sum_z),
    .wr_exp     (wr_exp)
  );

  // Slot registers and accumulator stage two
  fpe_slots #(
    .EXP_START (EXP_START)
  ) u_slots (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .tgt_write      (in_valid && in_kind == fpe_pkg::KIND_TARGET),
    .tgt_write_slot (in_slot),
    .tgt_write_pos  (in_data[95:0]),
    .swap           (swap),
    .tgt_slot       (tgt_slot),
    .tgt_pos        (tgt_pos),
    .rd_slot        (rd_slot),
    .rd_sum_x       (rd_sum_x),
    .rd_sum_y       (rd_sum_y),
    .rd_sum_z       (rd_sum_z),
    .rd_exp         (rd_exp),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_last        (wr_last),
    .wr_sum_x       (wr_sum_x),
    .wr_sum_y       (wr_sum_y),
    .wr_sum_z       (wr_sum_z),
    .wr_exp         (wr_exp),
    .drain_slot     (drain_slot),
    .drain_axis     (drain_axis),
    .drain_clear    (drain_clear),
    .drain_full     (drain_full),
    .drain_sum      (drain_sum),
    .drain_exp      (drain_exp)
  );

  // Result return
  fpe_part_drain u_drain (
    .clk         (clk),
    .rst_n       (part_rst_n),
    .scan_en     (scan_en),
    .drain_slot  (drain_slot),
    .drain_axis  (drain_axis),
    .drain_clear (drain_clear),
    .drain_full  (drain_full),
    .drain_sum   (drain_sum),
    .drain_exp   (drain_exp),
    .rs_valid    (rs_valid),
    .rs_sum      (rs_sum),
    .rs_exp      (rs_exp),
    .rs_slot     (rs_slot),
    .rs_axis     (rs_axis)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 2'b00;

endmodule

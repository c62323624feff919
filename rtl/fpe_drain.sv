// Result drain from the four partitions

module fpe_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       rs_valid,
  input  logic [3:0][47:0] rs_sum,
  input  logic [3:0][7:0]  rs_exp,
  input  logic [3:0][2:0]  rs_slot,
  input  logic [3:0][1:0]  rs_axis,

  output logic             wr_en,
  output logic [7:0]       wr_addr,
  output logic [95:0]      wr_data,
  output logic             group_done
);

  localparam int SLOTS = fpe_pkg::SLOTS;
  localparam int GROUP_TARGETS = fpe_pkg::GROUP_TARGETS;
  localparam int WRITE_BITS = $clog2(GROUP_TARGETS);
  localparam int INDEX_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1;

  logic [3:0]              cap_clk;
  logic [3:0]              cap_valid;
  logic [3:0][47:0]        cap_sum;
  logic [3:0][7:0]         cap_exp;
  logic [3:0][2:0]         cap_slot;
  logic [3:0][1:0]         cap_axis;

  logic [3:0]              fp32_valid;
  logic [3:0][31:0]        fp32_data;
  logic [3:0][2:0]         wait_slot;
  logic [3:0][1:0]         wait_axis;
  logic [3:0][2:0]         shift_slot;
  logic [3:0][1:0]         shift_axis;
  logic [3:0][2:0]         round_slot;
  logic [3:0][1:0]         round_axis;
  logic [3:0]              wait_valid;
  logic [3:0]              shift_valid;
  logic [3:0]              carry_clk;

  logic [3:0]              conv_valid;
  logic [3:0][31:0]        conv_data;
  logic [3:0][2:0]         conv_slot;
  logic [3:0][1:0]         conv_axis;
  logic [3:0]              conv_clk;
  logic [3:0]              prev_clk;
  logic [3:0][31:0]        prev_y;
  logic [3:0][31:0]        prev_x;
  logic [3:0]              finish;
  logic [3:0][95:0]        result;

  logic                    hold1_valid;
  logic [95:0]             hold1_data;
  logic [2:0]              hold1_slot;
  logic                    hold2_valid;
  logic [95:0]             hold2_data;
  logic [2:0]              hold2_slot;
  logic [SLOTS-1:0]        last_valid;
  logic [95:0]             last_data [SLOTS];
  logic [2:0]              last_slot;
  logic                    last_any;
  logic                    hold1_clk;
  logic                    hold2_clk;
  logic [SLOTS-1:0]        last_clk;

  logic                    take0;
  logic                    take1;
  logic                    take2;
  logic                    take3;
  logic [1:0]              part;
  logic [2:0]              slot;
  logic [7:0]              base;
  logic [WRITE_BITS-1:0]   written;

  // Capture the result return at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cap_valid <= 4'd0;
    else
      cap_valid <= rs_valid;
  end

  // Each partition's stages load only while they carry its results
  for (genvar p = 0; p < 4; p++) begin : g_capture
    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (rs_valid[p]),
      .test_en (scan_en),
      .gclk    (cap_clk[p])
    );

    always_ff @(posedge cap_clk[p]) begin
      cap_sum[p] <= rs_sum[p];
      cap_exp[p] <= rs_exp[p];
      cap_slot[p] <= rs_slot[p];
      cap_axis[p] <= rs_axis[p];
    end
  end

  // Convert each component to FP32
  for (genvar p = 0; p < 4; p++) begin : g_part
    fpe_fp32 u_fp32 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (cap_valid[p]),
      .in_sum    (cap_sum[p]),
      .in_exp    (cap_exp[p]),
      .out_valid (fp32_valid[p]),
      .out_data  (fp32_data[p])
    );
  end

  // Carry slot and axis beside the conversion
  // The carry shifts while any of its first three stages holds a result,
  // which keeps each result beside its conversion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 4'd0;
      shift_valid <= 4'd0;
    end else begin
      wait_valid <= cap_valid;
      shift_valid <= wait_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_carry
    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (cap_valid[p] || wait_valid[p] || shift_valid[p]),
      .test_en (scan_en),
      .gclk    (carry_clk[p])
    );

    always_ff @(posedge carry_clk[p]) begin
      wait_slot[p] <= cap_slot[p];
      wait_axis[p] <= cap_axis[p];
      shift_slot[p] <= wait_slot[p];
      shift_axis[p] <= wait_axis[p];
      round_slot[p] <= shift_slot[p];
      round_axis[p] <= shift_axis[p];
    end
  end

  // Register the converted components once more
  // The east partitions' converters sit beside their result ports and the
  // result buffer stands in the west, so the wire across the die gets this
  // cycle to itself instead of sharing one with the rounding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      conv_valid <= 4'd0;
    else
      conv_valid <= fp32_valid;
  end

  for (genvar p = 0; p < 4; p++) begin : g_conv
    logic [31:0] data_q;
    logic [2:0]  slot_q;
    logic [1:0]  axis_q;

    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (fp32_valid[p]),
      .test_en (scan_en),
      .gclk    (conv_clk[p])
    );

    always_ff @(posedge conv_clk[p]) begin
      data_q <= fp32_data[p];
      slot_q <= round_slot[p];
      axis_q <= round_axis[p];
    end

    assign conv_data[p] = data_q;
    assign conv_slot[p] = slot_q;
    assign conv_axis[p] = axis_q;
  end

  // Assemble x, y and z
  // A partition sends the three components of a slot in consecutive
  // cycles. The delay line shifts on valid components only, so x and y
  // are in it when z arrives.
  for (genvar p = 0; p < 4; p++) begin : g_prev
    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (conv_valid[p]),
      .test_en (scan_en),
      .gclk    (prev_clk[p])
    );

    always_ff @(posedge prev_clk[p]) begin
      prev_y[p] <= conv_data[p];
      prev_x[p] <= prev_y[p];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_result
    assign finish[p] = conv_valid[p] && conv_axis[p] == 2'd2;
    assign result[p] = {conv_data[p], prev_y[p], prev_x[p]};
  end

  // Stage the results that wait for the port
  // The four partitions see every entry in the same cycle, so their
  // results finish together, four every three cycles for 3S cycles.
  // Partition 0 writes at once, partitions 1 and 2 wait one and two
  // cycles, and partition 3 waits for the end of the burst. Its S results
  // leave by 4S+2 cycles after the burst starts, before the next one can.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold1_valid <= 1'b0;
      hold2_valid <= 1'b0;
      last_valid <= '0;
    end else begin
      if (finish[1])
        hold1_valid <= 1'b1;
      else if (take1)
        hold1_valid <= 1'b0;
      if (finish[2])
        hold2_valid <= 1'b1;
      else if (take2)
        hold2_valid <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (finish[3] && conv_slot[3] == 3'(s))
          last_valid[s] <= 1'b1;
        else if (take3 && last_slot == 3'(s))
          last_valid[s] <= 1'b0;
      end
    end
  end

  fpe_clkgate u_hold1_gate (
    .clk     (clk),
    .en      (conv_valid[1]),
    .test_en (scan_en),
    .gclk    (hold1_clk)
  );

  always_ff @(posedge hold1_clk) begin
    if (finish[1]) begin
      hold1_data <= result[1];
      hold1_slot <= conv_slot[1];
    end
  end

  fpe_clkgate u_hold2_gate (
    .clk     (clk),
    .en      (conv_valid[2]),
    .test_en (scan_en),
    .gclk    (hold2_clk)
  );

  always_ff @(posedge hold2_clk) begin
    if (finish[2]) begin
      hold2_data <= result[2];
      hold2_slot <= conv_slot[2];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_last
    logic [95:0] data_q;

    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (conv_valid[3] && conv_slot[3] == 3'(s)),
      .test_en (scan_en),
      .gclk    (last_clk[s])
    );

    always_ff @(posedge last_clk[s]) begin
      if (finish[3] && conv_slot[3] == 3'(s))
        data_q <= result[3];
    end

    assign last_data[s] = data_q;
  end

  // Pick the lowest waiting slot of partition 3
  always_comb begin
    last_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (last_valid[s])
        last_slot = 3'(s);
    end
  end

  assign last_any = last_valid != '0;

  // Serve partitions in fixed priority
  assign take0 = finish[0];
  assign take1 = !take0 && hold1_valid;
  assign take2 = !take0 && !hold1_valid && hold2_valid;
  assign take3 = !take0 && !hold1_valid && !hold2_valid && last_any;

  always_comb begin
    part = 2'd3;
    slot = last_slot;
    wr_data = last_data[last_slot[INDEX_BITS-1:0]];
    if (take0) begin
      part = 2'd0;
      slot = conv_slot[0];
      wr_data = result[0];
    end else if (take1) begin
      part = 2'd1;
      slot = hold1_slot;
      wr_data = hold1_data;
    end else if (take2) begin
      part = 2'd2;
      slot = hold2_slot;
      wr_data = hold2_data;
    end
  end

  // Write the result into its reserved word, in target order
  assign wr_en = take0 || take1 || take2 || take3;
  assign wr_addr = base + 8'(part) * 8'(SLOTS) + 8'(slot);
  assign group_done = wr_en && written == WRITE_BITS'(GROUP_TARGETS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 8'd0;
      written <= '0;
    end else if (wr_en) begin
      if (group_done) begin
        written <= '0;
        base <= base + 8'(GROUP_TARGETS);
      end else begin
        written <= written + 1'b1;
      end
    end
  end

  // Staging is never overwritten, and components come in order
  // verilator lint_off SYNCASYNCNET
  hold1_free: assert property (@(posedge clk) disable iff (!rst_n) finish[1] |-> !hold1_valid || take1);
  hold2_free: assert property (@(posedge clk) disable iff (!rst_n) finish[2] |-> !hold2_valid || take2);
  last_free: assert property (@(posedge clk) disable iff (!rst_n) finish[3] |-> !last_valid[conv_slot[3][INDEX_BITS-1:0]]);

  for (genvar p = 0; p < 4; p++) begin : g_check
    component_order: assert property (@(posedge clk) disable iff (!rst_n)
      conv_valid[p] && conv_axis[p] != 2'd2 |=> conv_valid[p] && conv_axis[p] == $past(conv_axis[p]) + 2'd1 && conv_slot[p] == $past(conv_slot[p]));
  end
  // verilator lint_on SYNCASYNCNET

endmodule

// March C- memory test controller

module fpe_mbist (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         run,
  output logic         active,
  output logic         done,
  output logic [11:0]  fail,
  output logic [11:0]  bist_en,
  output logic [11:0]  bist_men,
  output logic [11:0]  bist_wen,
  output logic [11:0]  bist_ren,
  output logic [7:0]   bist_addr,
  output logic [11:0]  bist_bit,
  input  logic [511:0] list_dout,
  input  logic [191:0] buf_dout
);

  // March elements in order
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic        run_sync;
  logic        sync_filled;
  logic        armed_q;
  logic        start;

  logic        active_q;
  logic        active_next;
  logic [11:0] en_copy_q;
  logic        march_q;
  logic        march_next;
  logic [11:0] men_copy_q;
  logic        done_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        write_q;
  logic        write_next;
  logic [11:0] wen_copy_q;
  logic        bit_q;
  logic        bit_next;
  logic [11:0] bit_copy_q;

  logic        descending;
  logic        paired;
  logic        last_address;
  logic        last_element;
  logic [2:0]  element_next;
  logic        element_descending;
  logic        element_read_bit;

  logic [2:0]  check_q;
  logic [1:0]  expect_q;
  logic [11:0] mismatch;
  logic [11:0] mismatch_q;
  logic [11:0] fail_q;

  // Bring RUN into clk
  fpe_sync u_run_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (run),
    .q     (run_sync)
  );

  // Mark when the RUN synchronizer holds real samples
  fpe_sync u_fill (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (sync_filled)
  );

  // Arm only after RUN has been seen low, so that a RUN left high through
  // a core reset does not start a new test behind the aborted one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
    end else if (sync_filled && !run_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign start = armed_q & run_sync & ~active_q;

  // Decode the current element
  assign descending = (element_q == ELEMENT_DOWN_R0_W1) || (element_q == ELEMENT_DOWN_R1_W0);
  assign paired = (element_q >= ELEMENT_UP_R0_W1) && (element_q <= ELEMENT_DOWN_R1_W0);
  assign last_address = descending ? (address_q == 8'd0) : (address_q == 8'd255);
  assign last_element = (element_q == ELEMENT_R0);

  // Decode the next element
  assign element_next = element_q + 3'd1;
  assign element_descending = (element_next == ELEMENT_DOWN_R0_W1) || (element_next == ELEMENT_DOWN_R1_W0);
  assign element_read_bit = (element_next == ELEMENT_UP_R1_W0) || (element_next == ELEMENT_DOWN_R1_W0);

  // Choose the next write bit
  always_comb begin
    bit_next = bit_q;
    if (start) begin
      bit_next = 1'b0;
    end else if (run_sync && march_q) begin
      if (paired && !write_q) begin
        bit_next = ~bit_q;
      end else if (!last_address) begin
        bit_next = paired ? ~bit_q : bit_q;
      end else if (!last_element) begin
        bit_next = element_read_bit;
      end
    end
  end

  // Choose the next march and write flags
  always_comb begin
    march_next = march_q;
    write_next = write_q;
    if (!run_sync) begin
      march_next = 1'b0;
      write_next = 1'b0;
    end else if (start) begin
      march_next = 1'b1;
      write_next = 1'b1;
    end else if (march_q) begin
      if (paired && !write_q) begin
        write_next = 1'b1;
      end else if (!last_address) begin
        write_next = paired ? 1'b0 : write_q;
      end else if (!last_element) begin
        write_next = 1'b0;
      end else begin
        march_next = 1'b0;
        write_next = 1'b0;
      end
    end
  end

  // Register the march and write flags
  // Keep them apart from the copies below, which would otherwise take
  // their load, as the write bit's register is kept.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      march_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      march_q <= march_next;
      write_q <= write_next;
    end
  end

  // Sequence the elements and addresses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      element_q <= ELEMENT_W0;
      address_q <= 8'd0;
    end else if (!run_sync) begin
      // Hold the element and address until the next start
    end else if (start) begin
      element_q <= ELEMENT_W0;
      address_q <= 8'd0;
    end else if (march_q) begin
      if (paired && !write_q) begin
        // The write of a read-write pair keeps the address
      end else if (!last_address) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (!last_element) begin
        element_q <= element_next;
        address_q <= element_descending ? 8'd255 : 8'd0;
      end
    end
  end

  // The test runs from a start until RUN falls
  always_comb begin
    active_next = active_q;
    if (!run_sync)
      active_next = 1'b0;
    else if (start)
      active_next = 1'b1;
  end

  // Keep the active register apart from the copies below, which would
  // otherwise take its load, as the write bit's register is kept.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active_next;
    end
  end

  // Copy the test enable beside each SRAM
  // The enable selects each SRAM wrapper's read flag and drives the macro's
  // test enable. From one register it crossed the die to all twelve SRAMs
  // and took more than a cycle (top run 13: -1.880 ns to list bank A's read
  // flags). Each copy is a block of its own, as the write bit's below.
  for (genvar sram = 0; sram < 12; sram++) begin : g_en_copy
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        en_copy_q[sram] <= 1'b0;
      end else begin
        en_copy_q[sram] <= active_next;
      end
    end
  end

  // Register the write bit
  // Keep it apart from the copies below, which would otherwise take its load.
  (* keep *)
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bit_q <= 1'b0;
    end else begin
      bit_q <= bit_next;
    end
  end

  // Copy the write bit beside each SRAM
  // Keep each copy in a block of its own, because synthesis merges registers with equal next states.
  for (genvar sram = 0; sram < 12; sram++) begin : g_bit_copy
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bit_copy_q[sram] <= 1'b0;
      end else begin
        bit_copy_q[sram] <= bit_next;
      end
    end
  end

  // Copy the march and write flags beside each SRAM
  // Each flag drives the macro's test enables and each SRAM wrapper's read
  // flag. From one register the read path crossed the die to all twelve
  // SRAMs and missed setup (top run 17c: -0.439 ns; release 1.1: -1.009 ns
  // to list bank B's read flag), so each SRAM takes its own copies.
  for (genvar sram = 0; sram < 12; sram++) begin : g_flag_copy
    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        men_copy_q[sram] <= 1'b0;
        wen_copy_q[sram] <= 1'b0;
      end else begin
        men_copy_q[sram] <= march_next;
        wen_copy_q[sram] <= write_next;
      end
    end
  end

  assign bist_en = en_copy_q;
  assign bist_men = men_copy_q;
  assign bist_wen = wen_copy_q;
  assign bist_ren = men_copy_q & ~wen_copy_q;
  assign bist_addr = address_q;
  assign bist_bit = bit_copy_q;

  // Follow each read to its capture register, two cycles later, and to its
  // registered compare one cycle after that
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_q <= 3'b000;
      expect_q <= 2'b00;
    end else begin
      check_q <= {check_q[1:0], march_q & ~write_q};
      expect_q <= {expect_q[0], bit_q};
    end
  end

  // Compare every word with the solid background
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      mismatch[word] = |(list_dout[64*word +: 64] ^ {64{expect_q[1]}});
    end
    for (int word = 0; word < 4; word++) begin
      mismatch[8 + word] = |(buf_dout[48*word +: 48] ^ {48{expect_q[1]}});
    end
  end

  // Register each SRAM's compare beside its output register. The compare
  // and the OR into FAIL took more than a cycle across the die.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mismatch_q <= 12'd0;
    end else begin
      mismatch_q <= mismatch;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail_q <= 12'd0;
    end else if (!run_sync) begin
      fail_q <= 12'd0;
    end else if (check_q[2]) begin
      fail_q <= fail_q | mismatch_q;
    end
  end

  // Raise DONE one cycle after the last compare, so that FAIL is settled
  // whenever the TAP samples DONE high.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_q <= 1'b0;
    end else if (!run_sync) begin
      done_q <= 1'b0;
    end else if (active_q && !march_q && check_q == 3'b000) begin
      done_q <= 1'b1;
    end
  end

  assign active = active_q;
  assign done = done_q;
  assign fail = fail_q;

endmodule

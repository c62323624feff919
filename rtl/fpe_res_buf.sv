// Result buffer, a ring of result groups

module fpe_res_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reservation at list start
  input  logic        reserve_window,
  input  logic        reserve,
  input  logic [7:0]  reserve_tag,
  input  logic        reserve_dropped,
  output logic        room,
  output logic        pending,

  // Drain side
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [95:0] wr_data,
  input  logic        group_done,

  // Output side
  input  logic        rd_req,
  input  logic [7:0]  rd_addr_low,
  input  logic [7:0]  rd_addr_high,
  output logic        rd_grant,
  output logic [95:0] dout,
  output logic        ready,
  output logic [7:0]  head_tag,
  output logic        head_dropped,
  input  logic        header_taken,
  input  logic        group_sent,
  output logic [7:0]  groups,

  // Memory test
  input  logic [1:0]  bist_en,
  input  logic [1:0]  bist_men,
  input  logic [1:0]  bist_wen,
  input  logic [1:0]  bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_bit
);

  localparam int GROUP_TARGETS = fpe_pkg::GROUP_TARGETS;
  localparam int GROUPS = 256 / GROUP_TARGETS;
  localparam int INDEX_BITS = $clog2(GROUPS);
  localparam int COUNT_BITS = $clog2(GROUPS + 1);
  localparam int GATE_ENTRIES = 4;
  localparam int HEADER_GATES = GROUPS / GATE_ENTRIES;

  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] ready_count;
  logic [COUNT_BITS-1:0] done_count;
  logic [INDEX_BITS-1:0] head_wr;
  logic [INDEX_BITS-1:0] head_rd;
  logic [8:0]            headers [GROUPS];
  logic                  sram_en;
  logic [7:0]            addr_low;
  logic [7:0]            addr_high;

  // Form the sent count's steps ahead of the handshake
  // group_sent follows m_axis_tready within the cycle; kept apart, the two
  // steps leave only a select after it instead of a whole carry chain.
  (* keep *) logic [COUNT_BITS-1:0] done_up;
  (* keep *) logic [COUNT_BITS-1:0] done_down;

  assign done_up = done_count + 1'b1;
  assign done_down = done_count - 1'b1;

  // Count groups reserved, written and not yet sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      ready_count <= '0;
      done_count <= '0;
    end else begin
      if (reserve && !group_sent)
        reserved <= reserved + 1'b1;
      else if (group_sent && !reserve)
        reserved <= reserved - 1'b1;
      if (group_done && !header_taken)
        ready_count <= ready_count + 1'b1;
      else if (header_taken && !group_done)
        ready_count <= ready_count - 1'b1;
      if (group_done && !group_sent)
        done_count <= done_up;
      else if (group_sent && !group_done)
        done_count <= done_down;
    end
  end

  assign room = reserved != COUNT_BITS'(GROUPS);
  assign pending = reserved != '0;
  assign ready = ready_count != '0;
  assign groups = 8'(done_count);

  // Keep tag and dropped flag of every reserved group
  // A clock gate serves four entries and opens while a list can start and
  // the write pointer addresses one of them.
  for (genvar g = 0; g < HEADER_GATES; g++) begin : g_headers
    logic       headers_en;
    logic       headers_clk;
    logic [8:0] entries [GATE_ENTRIES];

    assign headers_en = reserve_window && head_wr[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(g);

    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (headers_en),
      .test_en (scan_en),
      .gclk    (headers_clk)
    );

    always_ff @(posedge headers_clk) begin
      if (reserve && head_wr[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(g))
        entries[head_wr[1:0]] <= {reserve_dropped, reserve_tag};
    end

    for (genvar k = 0; k < GATE_ENTRIES; k++) begin : g_entry
      assign headers[GATE_ENTRIES * g + k] = entries[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_wr <= '0;
      head_rd <= '0;
    end else begin
      if (reserve)
        head_wr <= head_wr == INDEX_BITS'(GROUPS - 1) ? '0 : head_wr + 1'b1;
      if (header_taken)
        head_rd <= head_rd == INDEX_BITS'(GROUPS - 1) ? '0 : head_rd + 1'b1;
    end
  end

  assign head_tag = headers[head_rd][7:0];
  assign head_dropped = headers[head_rd][8];

  // Arbitrate the single port
  // The drain has no back-pressure, so its write wins and the output side
  // reads again.
  assign rd_grant = rd_req && !wr_en;
  assign sram_en = wr_en || rd_req;
  assign addr_low = wr_en ? wr_addr : rd_addr_low;
  assign addr_high = wr_en ? wr_addr : rd_addr_high;

  // Results, low and high halves
  fpe_sram_256x48 u_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (sram_en),
    .we        (wr_en),
    .addr      (addr_low),
    .din       (wr_data[47:0]),
    .dout      (dout[47:0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr),
    .bist_din  ({48{bist_bit[0]}})
  );

  fpe_sram_256x48 u_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (sram_en),
    .we        (wr_en),
    .addr      (addr_high),
    .din       (wr_data[95:48]),
    .dout      (dout[95:48]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr),
    .bist_din  ({48{bist_bit[1]}})
  );

  // Ring rules
  // verilator lint_off SYNCASYNCNET
  reserve_room: assert property (@(posedge clk) disable iff (!rst_n) reserve |-> room);
  done_reserved: assert property (@(posedge clk) disable iff (!rst_n) group_done |-> done_count < reserved);
  header_ready: assert property (@(posedge clk) disable iff (!rst_n) header_taken |-> ready);
  // verilator lint_on SYNCASYNCNET

endmodule

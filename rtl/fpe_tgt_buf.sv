// Target buffer, a FIFO of target groups

module fpe_tgt_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Stream side
  input  logic        wr_en,
  input  logic [95:0] wr_data,
  input  logic        commit,
  input  logic        rollback,
  output logic        room,
  input  logic        header,
  input  logic        tag_write,
  input  logic [7:0]  tag_in,
  input  logic        pair,
  output logic [7:0]  head_tag,
  output logic        waiting,
  output logic [7:0]  groups,

  // Load side
  input  logic        rd_req,
  output logic        rd_grant,
  output logic [95:0] dout,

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
  localparam int TAG_GATES = GROUPS / GATE_ENTRIES;

  logic [8:0]            wr_ptr;
  logic [8:0]            commit_ptr;
  logic [8:0]            rd_ptr;
  logic [8:0]            used;
  logic [7:0]            sram_addr;
  logic                  sram_en;

  logic [7:0]            tags [GROUPS];
  logic [INDEX_BITS-1:0] tag_wr;
  logic [INDEX_BITS-1:0] tag_rd;
  logic [COUNT_BITS-1:0] tag_count;

  // Keep a whole group of room before a target header is taken
  assign used = wr_ptr - rd_ptr;
  assign room = used <= 9'(256 - GROUP_TARGETS);

  // Arbitrate the single port
  // A stream write cannot wait, so it wins and the load retries.
  assign rd_grant = rd_req && !wr_en;
  assign sram_en = wr_en || rd_req;
  assign sram_addr = wr_en ? wr_ptr[7:0] : rd_ptr[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= 9'd0;
      commit_ptr <= 9'd0;
      rd_ptr <= 9'd0;
    end else begin
      if (rollback)
        wr_ptr <= commit_ptr;
      else if (wr_en)
        wr_ptr <= wr_ptr + 9'd1;
      if (commit)
        commit_ptr <= wr_ptr + 9'(wr_en);
      if (rd_grant)
        rd_ptr <= rd_ptr + 9'd1;
    end
  end

  // Hold the tags of groups that wait for a list
  // A target header writes its tag at the tail, and the commit at the end
  // of its packet makes the entry visible. A clock gate serves four entries
  // and opens in the header cycles that address one of them.
  for (genvar g = 0; g < TAG_GATES; g++) begin : g_tags
    logic       tags_en;
    logic       tags_clk;
    logic [7:0] entries [GATE_ENTRIES];

    assign tags_en = header && tag_wr[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(g);

    fpe_clkgate u_gate (
      .clk     (clk),
      .en      (tags_en),
      .test_en (scan_en),
      .gclk    (tags_clk)
    );

    always_ff @(posedge tags_clk) begin
      if (tag_write && tag_wr[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(g))
        entries[tag_wr[1:0]] <= tag_in;
    end

    for (genvar k = 0; k < GATE_ENTRIES; k++) begin : g_entry
      assign tags[GATE_ENTRIES * g + k] = entries[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_wr <= '0;
      tag_rd <= '0;
      tag_count <= '0;
    end else begin
      if (commit)
        tag_wr <= tag_wr == INDEX_BITS'(GROUPS - 1) ? '0 : tag_wr + 1'b1;
      if (pair)
        tag_rd <= tag_rd == INDEX_BITS'(GROUPS - 1) ? '0 : tag_rd + 1'b1;
      if (commit && !pair)
        tag_count <= tag_count + 1'b1;
      else if (pair && !commit)
        tag_count <= tag_count - 1'b1;
    end
  end

  assign head_tag = tags[tag_rd];
  assign waiting = tag_count != '0;
  assign groups = 8'(tag_count);

  // Targets, low and high halves
  fpe_sram_256x48 u_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (sram_en),
    .we        (wr_en),
    .addr      (sram_addr),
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
    .addr      (sram_addr),
    .din       (wr_data[95:48]),
    .dout      (dout[95:48]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr),
    .bist_din  ({48{bist_bit[1]}})
  );

  // Buffer rules
  // verilator lint_off SYNCASYNCNET
  target_overflow: assert property (@(posedge clk) disable iff (!rst_n) wr_en |-> used != 9'd256);
  target_committed: assert property (@(posedge clk) disable iff (!rst_n) rd_grant |-> rd_ptr != commit_ptr);
  group_overflow: assert property (@(posedge clk) disable iff (!rst_n) commit && !pair |-> tag_count != COUNT_BITS'(GROUPS));
  group_underflow: assert property (@(posedge clk) disable iff (!rst_n) pair |-> tag_count != '0);
  // verilator lint_on SYNCASYNCNET

endmodule

// List buffer, two ping-pong banks

module fpe_list_buf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Fill side
  input  logic              header,
  input  logic              alloc,
  input  logic [7:0]        alloc_tag,
  input  logic [31:0]       alloc_eps2,
  input  logic [8:0]        alloc_particles,
  input  logic [7:0]        alloc_last,
  input  logic              alloc_empty,
  input  logic              alloc_dropped,
  input  logic              close,
  input  logic              abort,
  output logic              fill_free,
  input  logic              wr_en,
  input  logic [1:0]        wr_word,
  input  logic [7:0]        wr_addr,
  input  logic [63:0]       wr_data,

  // Run side
  output logic [1:0]        owned,
  output logic [1:0]        complete,
  output logic [1:0][8:0]   particles,
  output logic [1:0][7:0]   last,
  output logic [1:0]        empty,
  output logic [1:0][7:0]   tag,
  output logic [1:0][31:0]  eps2,
  output logic [1:0]        dropped,
  input  logic              release_en,
  input  logic              release_bank,
  input  logic              rd_en,
  input  logic              rd_cell,
  input  logic              rd_bank,
  input  logic [7:0]        rd_addr,
  output logic [511:0]      dout,

  // Memory test
  input  logic [7:0]        bist_en,
  input  logic [7:0]        bist_men,
  input  logic [7:0]        bist_wen,
  input  logic [7:0]        bist_ren,
  input  logic [7:0]        bist_addr,
  input  logic [7:0]        bist_bit
);

  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_addr;
  logic [7:0]       word_write;
  logic [7:0]       word_en;
  logic             finish;
  logic             fill_bank;
  logic             descriptor_en;
  logic             descriptor_clk;

  // Ownership and list descriptors
  assign fill_free = !owned[fill_bank];
  assign finish = close || abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      owned <= 2'b00;
      complete <= 2'b00;
    end else begin
      if (finish)
        fill_bank <= !fill_bank;
      for (int b = 0; b < 2; b++) begin
        if (alloc && fill_bank == 1'(b)) begin
          owned[b] <= 1'b1;
          complete[b] <= close;
        end else if (finish && fill_bank == 1'(b)) begin
          complete[b] <= 1'b1;
        end else if (release_en && release_bank == 1'(b)) begin
          owned[b] <= 1'b0;
          complete[b] <= 1'b0;
        end
      end
    end
  end

  // Gate the descriptors to header cycles and aborts
  assign descriptor_en = header || abort;

  fpe_clkgate u_descriptor_gate (
    .clk     (clk),
    .en      (descriptor_en),
    .test_en (scan_en),
    .gclk    (descriptor_clk)
  );

  // An abort turns the list into an empty dropped one, so its group still
  // returns a result packet.
  always_ff @(posedge descriptor_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (alloc && fill_bank == 1'(b)) begin
        tag[b] <= alloc_tag;
        eps2[b] <= alloc_eps2;
        particles[b] <= alloc_particles;
        last[b] <= alloc_last;
        empty[b] <= alloc_empty;
        dropped[b] <= alloc_dropped;
      end else if (abort && fill_bank == 1'(b)) begin
        empty[b] <= 1'b1;
        dropped[b] <= 1'b1;
      end
    end
  end

  // Steer writes and reads to the banks
  // Particles leave words 2 and 3 unread, which saves half the read power
  // of a particle list. Stage A zeroes their quadrupole instead.
  assign bank_write[0] = wr_en && !fill_bank;
  assign bank_write[1] = wr_en && fill_bank;
  assign bank_read[0] = rd_en && !rd_bank;
  assign bank_read[1] = rd_en && rd_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_addr[b] = bank_write[b] ? wr_addr : rd_addr;
      for (int w = 0; w < 4; w++) begin
        word_write[4 * b + w] = bank_write[b] && wr_word == 2'(w);
        word_en[4 * b + w] = word_write[4 * b + w] || (bank_read[b] && (w < 2 || rd_cell));
      end
    end
  end

  // Bank A
  fpe_sram_256x64 u_bank_a_word0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[0]),
    .we        (word_write[0]),
    .addr      (bank_addr[0]),
    .din       (wr_data),
    .dout      (dout[63:0]),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[0]}})
  );

  fpe_sram_256x64 u_bank_a_word1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[1]),
    .we        (word_write[1]),
    .addr      (bank_addr[0]),
    .din       (wr_data),
    .dout      (dout[127:64]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[1]}})
  );

  fpe_sram_256x64 u_bank_a_word2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[2]),
    .we        (word_write[2]),
    .addr      (bank_addr[0]),
    .din       (wr_data),
    .dout      (dout[191:128]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen[2]),
    .bist_ren  (bist_ren[2]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[2]}})
  );

  fpe_sram_256x64 u_bank_a_word3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[3]),
    .we        (word_write[3]),
    .addr      (bank_addr[0]),
    .din       (wr_data),
    .dout      (dout[255:192]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen[3]),
    .bist_ren  (bist_ren[3]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[3]}})
  );

  // Bank B
  fpe_sram_256x64 u_bank_b_word0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[4]),
    .we        (word_write[4]),
    .addr      (bank_addr[1]),
    .din       (wr_data),
    .dout      (dout[319:256]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen[4]),
    .bist_ren  (bist_ren[4]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[4]}})
  );

  fpe_sram_256x64 u_bank_b_word1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[5]),
    .we        (word_write[5]),
    .addr      (bank_addr[1]),
    .din       (wr_data),
    .dout      (dout[383:320]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen[5]),
    .bist_ren  (bist_ren[5]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[5]}})
  );

  fpe_sram_256x64 u_bank_b_word2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[6]),
    .we        (word_write[6]),
    .addr      (bank_addr[1]),
    .din       (wr_data),
    .dout      (dout[447:384]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen[6]),
    .bist_ren  (bist_ren[6]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[6]}})
  );

  fpe_sram_256x64 u_bank_b_word3 (
    .clk       (clk),
    .scan_en   (scan_en),
    .en        (word_en[7]),
    .we        (word_write[7]),
    .addr      (bank_addr[1]),
    .din       (wr_data),
    .dout      (dout[511:448]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen[7]),
    .bist_ren  (bist_ren[7]),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_bit[7]}})
  );

  // Ownership rules
  // verilator lint_off SYNCASYNCNET
  fill_owned: assert property (@(posedge clk) disable iff (!rst_n) wr_en |-> owned[fill_bank] && !complete[fill_bank]);
  read_owned: assert property (@(posedge clk) disable iff (!rst_n) rd_en |-> owned[rd_bank] && complete[rd_bank]);
  bank_exclusive: assert property (@(posedge clk) disable iff (!rst_n) wr_en && rd_en |-> rd_bank != fill_bank);
  alloc_free: assert property (@(posedge clk) disable iff (!rst_n) alloc |-> !owned[fill_bank]);
  // verilator lint_on SYNCASYNCNET

endmodule

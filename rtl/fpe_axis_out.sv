// Output stream, result packets

module fpe_axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Result buffer
  input  logic        group_ready,
  input  logic [7:0]  head_tag,
  input  logic        head_dropped,
  output logic        header_taken,
  output logic        rd_req,
  output logic [7:0]  rd_addr_low,
  output logic [7:0]  rd_addr_high,
  input  logic        rd_grant,
  input  logic [95:0] dout,
  output logic        group_sent
);

  localparam int GROUP_TARGETS = fpe_pkg::GROUP_TARGETS;
  localparam int PAIRS = GROUP_TARGETS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS);

  logic                 active;
  logic [7:0]           base;
  logic                 epoch;

  // Issue cursor
  logic                 issue_header;
  logic [1:0]           issue_phase;
  logic [PAIR_BITS-1:0] issue_pair;
  logic                 issue_done;
  logic                 issue;
  logic [7:0]           first_addr;

  // Cursor of the next beat for the output register
  logic                 beat_header;
  logic [1:0]           beat_phase;
  logic [PAIR_BITS-1:0] beat_pair;
  logic                 beat_final;

  // Read pipeline
  logic                 cmd_valid;
  logic                 cmd_header;
  logic                 cmd_epoch;
  logic                 p1_valid;
  logic                 p1_ok;
  logic                 p1_epoch;
  logic                 land_valid;
  logic                 land_ok;
  logic                 land_epoch;
  logic                 land_current;
  logic                 out_free;
  logic                 load;
  logic                 rewind;
  logic [63:0]          beat;
  logic                 beat_clk;

  // Decide the landing beat
  // A beat that cannot enter the output register, or whose read lost to a
  // drain write, is read again. The epoch bit marks the reads already in
  // flight behind it as stale.
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign land_current = land_valid && land_epoch == epoch;
  assign load = land_current && land_ok && out_free;
  assign rewind = land_current && !load;
  assign beat_final = !beat_header && beat_phase == 2'd2 && beat_pair == PAIR_BITS'(PAIRS - 1);
  assign header_taken = load && beat_header;

  // Issue one beat a cycle
  assign issue = active && !issue_done && !rewind;
  assign first_addr = base + 8'({issue_pair, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      base <= 8'd0;
      epoch <= 1'b0;
      issue_header <= 1'b1;
      issue_phase <= 2'd0;
      issue_pair <= '0;
      issue_done <= 1'b0;
      beat_header <= 1'b1;
      beat_phase <= 2'd0;
      beat_pair <= '0;
    end else begin
      if (!active && group_ready) begin
        active <= 1'b1;
        issue_header <= 1'b1;
        issue_phase <= 2'd0;
        issue_pair <= '0;
        issue_done <= 1'b0;
        beat_header <= 1'b1;
        beat_phase <= 2'd0;
        beat_pair <= '0;
      end

      if (rewind) begin
        epoch <= !epoch;
        issue_header <= beat_header;
        issue_phase <= beat_phase;
        issue_pair <= beat_pair;
        issue_done <= 1'b0;
      end else if (issue) begin
        if (issue_header) begin
          issue_header <= 1'b0;
        end else if (issue_phase == 2'd2) begin
          issue_phase <= 2'd0;
          issue_pair <= issue_pair + 1'b1;
          issue_done <= issue_pair == PAIR_BITS'(PAIRS - 1);
        end else begin
          issue_phase <= issue_phase + 2'd1;
        end
      end

      if (load) begin
        if (beat_header) begin
          beat_header <= 1'b0;
        end else if (beat_phase == 2'd2) begin
          beat_phase <= 2'd0;
          beat_pair <= beat_pair + 1'b1;
        end else begin
          beat_phase <= beat_phase + 2'd1;
        end
        if (beat_final) begin
          active <= 1'b0;
          base <= base + 8'(GROUP_TARGETS);
        end
      end
    end
  end

  // Register the read command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_header <= 1'b0;
      cmd_epoch <= 1'b0;
      p1_valid <= 1'b0;
      p1_ok <= 1'b0;
      p1_epoch <= 1'b0;
      land_valid <= 1'b0;
      land_ok <= 1'b0;
      land_epoch <= 1'b0;
    end else begin
      cmd_valid <= issue;
      cmd_header <= issue_header;
      cmd_epoch <= epoch;
      p1_valid <= cmd_valid;
      p1_ok <= cmd_header || rd_grant;
      p1_epoch <= cmd_epoch;
      land_valid <= p1_valid;
      land_ok <= p1_ok;
      land_epoch <= p1_epoch;
    end
  end

  // Address both halves of the beat
  // Every beat takes one 48-bit word from each SRAM, so the 96-to-64
  // gearbox needs no storage.
  always_ff @(posedge clk) begin
    rd_addr_low <= issue_phase == 2'd0 ? first_addr : first_addr + 8'd1;
    rd_addr_high <= issue_phase == 2'd2 ? first_addr + 8'd1 : first_addr;
  end

  assign rd_req = cmd_valid && !cmd_header;

  // Select the beat
  always_comb begin
    if (beat_header)
      beat = {8'hA5, 3'b000, head_dropped, 4'd3, 8'd0, head_tag, 23'd0, 9'(GROUP_TARGETS)};
    else if (beat_phase == 2'd0)
      beat = dout[63:0];
    else if (beat_phase == 2'd1)
      beat = {dout[31:0], dout[95:64]};
    else
      beat = dout[95:32];
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= load;
      m_axis_tlast <= load && beat_final;
    end
  end

  // Gate the data register to landing beats
  fpe_clkgate u_beat_gate (
    .clk     (clk),
    .en      (land_valid),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (load)
      m_axis_tdata <= beat;
  end

  assign group_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // A landing beat is always the expected one
  // verilator lint_off SYNCASYNCNET
  beat_active: assert property (@(posedge clk) disable iff (!rst_n) load |-> active);
  // verilator lint_on SYNCASYNCNET

endmodule

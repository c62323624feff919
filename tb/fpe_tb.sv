// Lochan-FPE top-level testbench

`timescale 1ns / 1ps

module fpe_tb;

  import fpe_pkg::*;

  localparam int TARGETS = 4 * SLOTS;
  localparam int PACKET_BEATS = 1 + 6 * SLOTS;
  localparam int RESULT_GROUPS = 256 / TARGETS;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_EPS2 = 12'h010;
  localparam logic [11:0] REG_GROUPS = 12'h014;
  localparam logic [11:0] REG_TERMS_LO = 12'h018;
  localparam logic [11:0] REG_TERMS_HI = 12'h01C;
  localparam logic [11:0] REG_ERRORS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4650_4531;
  localparam logic [31:0] CONFIG_VALUE = (32'd256 << 16) | (32'd4 << 4) | 32'(SLOTS);
  localparam logic [31:0] EPS2_RESET = 32'h3380_0000;
  localparam logic [31:0] EPS2_KEPT = 32'h3880_0000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F9E_0001;

  // STATUS fields that the specification defines
  localparam logic [31:0] STATUS_MASK = 32'h00FF_FF1F;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 2;

  // A falling rst_n or axil_aresetn acts at the second rising edge of each
  // clock, or at the third where the first stage resolves late
  localparam int RESET_ASSERT_EDGES = 3;

  // memory test limits in clk cycles from Update-DR
  localparam int MBIST_START_CYCLES = 8;
  localparam int MBIST_DONE_CYCLES = 3000;
  localparam int MBIST_MARCH_CYCLES = 10 * 256;

  // case index fields
  localparam int INDEX_STRIDE = 16;
  localparam int F_STIM_START = 0;
  localparam int F_STIM_BEATS = 1;
  localparam int F_EXP_START = 2;
  localparam int F_EXP_BEATS = 3;
  localparam int F_TERMS = 4;
  localparam int F_PACKETS = 5;
  localparam int F_ERRORS = 6;
  localparam int F_LAST_CODE = 7;
  localparam int F_EPS2 = 8;

  // write outcomes
  localparam int WRITE_DONE = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_NO_RESPONSE = 2;

  // ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic jtag_tck = 1'b0;
  // The resets start high and fall at 0.5 ns, ahead of the first clock
  // edge. The falling edge clears every register with an asynchronous reset
  // from whatever state it starts in, as the reset pins do at power-up; a
  // reset held low from time 0 gives the simulator no edge, and registers
  // started at random stay so until the first clock edge.
  // scan_mode starts high and falls after three clock edges (below). A
  // simulator started from random values leaves a net driven by logic at its
  // random start until one of the logic's inputs changes, and the
  // synchronised resets are such nets (scan_mode selects between the raw and
  // the synchronised reset). Raised at the start, it makes every reset net
  // follow the raw reset high and then fall with it, as the level does in
  // hardware; otherwise a reset net started at 1 let assertions inside the
  // design judge random state at the first clock edge. It stays high until
  // the reset synchronizers, which have no reset of their own, have sampled
  // the low resets, because until then they hold their random start.
  logic rst_n = 1'b1;
  logic axil_aresetn = 1'b1;
  logic jtag_trst_n = 1'b1;

  initial begin
    #0.5;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
  end

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;

  // held high until the reset synchronizers have sampled the low resets
  // (see the resets above), so that no reset net rises between the raw
  // reset and the synchronized one
  initial begin
    #0.5;
    repeat (3) @(posedge clk);
    @(negedge clk);
    scan_mode = 1'b0;
  end
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  fpe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_aresetn(axil_aresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_trst_n(jtag_trst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "";
  int seed = 1;
  int phase = 0;
  real clk_period = 7.142;
  real tck_period = 50.0;

  // failure reporting
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // clocks
  // Both clocks change in one process so that axil_clk edges fall in the
  // same time step as clk edges, as the synchronous divider outside the block
  // gives them.
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("period_ns=%f", clk_period));
    axil_clk = (phase != 0);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  // jtag_tck can be held low, and it keeps its phase while held
  bit tck_hold_low = 1'b0;

  initial begin
    #13.0;
    forever begin
      #(tck_period / 2.0);
      if (jtag_tck || !tck_hold_low)
        jtag_tck = !jtag_tck;
    end
  end

  longint cycle = 0;
  longint axil_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // case files
  logic [67:0] stim_mem [0:32767];
  logic [67:0] expect_mem [0:8191];
  logic [31:0] index_mem [0:2047];

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/fpe_top/", name};
    foreach (index_mem[i])
      index_mem[i] = '0;
    $readmemh({base, "_stim.hex"}, stim_mem);
    $readmemh({base, "_expect.hex"}, expect_mem);
    $readmemh({base, "_index.hex"}, index_mem);
    note($sformatf("loaded case %s", name));
  endtask

  function automatic int field(int segment, int which);
    return int'(index_mem[segment * INDEX_STRIDE + which]);
  endfunction

  // register values that the bench expects
  int expect_groups = 0;
  longint expect_terms = 0;
  int expect_errors = 0;
  int expect_last = 0;

  function automatic void account(int segment);
    expect_groups += field(segment, F_PACKETS);
    expect_terms += longint'(field(segment, F_TERMS));
    expect_errors += field(segment, F_ERRORS);
    if (expect_errors > 16'hFFFF)
      expect_errors = 16'hFFFF;
    if (field(segment, F_LAST_CODE) != 0)
      expect_last = field(segment, F_LAST_CODE);
  endfunction

  function automatic void clear_counts();
    expect_groups = 0;
    expect_terms = 0;
    expect_errors = 0;
    expect_last = 0;
  endfunction

  // Power-up settling
  // A simulator clears a register with an asynchronous reset on a falling
  // edge of its reset net. An internal reset net that starts at its asserted
  // value gives no edge, and its registers on a free clock reset at the
  // first clock edge instead; in hardware the level clears them at once.
  // Outputs are judged from the second rising edge of their clock on, so
  // that a start from random register values (as in gate-level simulation)
  // is judged as the hardware behaves. Registers behind a closed clock gate
  // see no clock edge either; power_on's second pulse clears them.
  bit core_settled = 1'b0;
  bit axil_settled = 1'b0;

  always @(posedge clk)
    core_settled <= 1'b1;

  always @(posedge axil_clk)
    axil_settled <= 1'b1;

  // core reset tracking
  int core_since_release = 0;
  int core_reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_since_release <= 0;
    else if (core_since_release < 1000000)
      core_since_release <= core_since_release + 1;
    if (rst_n)
      core_reset_edges <= 0;
    else if (core_reset_edges < 1000000)
      core_reset_edges <= core_reset_edges + 1;
  end

  // rst_n has reached the core: the edge that acts on it has passed
  function automatic bit core_in_reset();
    return !rst_n && core_reset_edges >= RESET_ASSERT_EDGES;
  endfunction

  // CTRL.ENABLE as the host knows it: 1 or 0 after a write response, -1
  // while a CTRL write is in flight or after axil_aresetn
  int enable_known = 1;

  // input stream driver
  int in_next = 0;
  int in_stop = 0;
  int in_gap = 0;
  bit in_abort = 1'b0;
  longint in_beats = 0;
  bit tready_must_be_low = 1'b0;
  bit tready_must_be_high = 1'b0;
  bit memory_test_window = 1'b0;
  bit in_at_header = 1'b1;
  bit header_taken = 1'b0;

  always @(posedge clk) begin
    if (core_settled && core_in_reset() && s_axis_tready)
      fail($sformatf("s_axis_tready high at rising edge %0d with rst_n asserted", core_reset_edges + 1));
    if (rst_n && core_since_release < 3 && s_axis_tready)
      fail($sformatf("s_axis_tready high in cycle %0d after rst_n release", core_since_release + 1));
    if (tready_must_be_low && s_axis_tready)
      fail("s_axis_tready high while the memory test holds the SRAMs");
    if (tready_must_be_high && !s_axis_tready)
      fail("s_axis_tready low with the stream idle after the memory test gave the SRAMs back");

    // check header acceptance
    if (header_taken && s_axis_tready)
      fail("s_axis_tready high in the cycle after a header beat");
    if (s_axis_tvalid && in_at_header && !s_axis_tready && rst_n && core_since_release >= 3 && axil_aresetn &&
        enable_known == 1 && !memory_test_window)
      fail($sformatf("header beat %0d offered with CTRL.ENABLE set and not taken", in_next));
    if (s_axis_tvalid && in_at_header && s_axis_tready && axil_aresetn && enable_known == 0)
      fail($sformatf("header beat %0d taken after CTRL.ENABLE was cleared", in_next));
    header_taken = s_axis_tvalid && s_axis_tready && in_at_header;

    if (s_axis_tvalid && s_axis_tready) begin
      in_at_header = s_axis_tlast;
      in_next = in_next + 1;
      in_beats = in_beats + 1;
    end

    if (in_abort) begin
      in_abort = 1'b0;
      in_at_header = 1'b1;
      in_next = in_stop;
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (in_next < in_stop && $urandom_range(99) >= in_gap) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= stim_mem[in_next][63:0];
        s_axis_tlast <= stim_mem[in_next][64];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // result stream monitor
  int out_next = 0;
  int out_stop = 0;
  int out_gap = 0;
  bit out_hold = 1'b0;
  longint out_packets = 0;
  longint packet_end_cycle [$];
  logic [64:0] held_beat = '0;
  bit held = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_settled && core_in_reset() && m_axis_tvalid)
        fail($sformatf("m_axis_tvalid high at rising edge %0d with rst_n asserted", core_reset_edges + 1));
      held = 1'b0;
    end else begin
      if (held && (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} != held_beat))
        fail($sformatf("m_axis changed while stalled: held %h, now valid %b data %h", held_beat, m_axis_tvalid,
                       {m_axis_tlast, m_axis_tdata}));
      if (m_axis_tvalid && m_axis_tready) begin
        if (out_next >= out_stop) begin
          fail($sformatf("unexpected result beat %h last %b", m_axis_tdata, m_axis_tlast));
        end else begin
          if ({m_axis_tlast, m_axis_tdata} != expect_mem[out_next][64:0])
            fail($sformatf("result beat %0d: expected last %b data %h, got last %b data %h", out_next,
                           expect_mem[out_next][64], expect_mem[out_next][63:0], m_axis_tlast, m_axis_tdata));
          out_next = out_next + 1;
        end
        if (m_axis_tlast) begin
          out_packets = out_packets + 1;
          note($sformatf("result packet %0d received", out_packets));
          packet_end_cycle.push_back(cycle);
        end
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tdata};
    end
    m_axis_tready <= !out_hold && ($urandom_range(99) >= out_gap);
  end

  // scan outputs stay at 0 in normal operation
  bit started = 1'b0;

  always @(posedge clk)
    if (started && rst_n && scan_out != '0)
      fail($sformatf("scan_out %h in normal operation", scan_out));

  // segment playback
  task automatic play(int segment);
    int start;
    int beats;
    int first;
    int results;
    start = field(segment, F_STIM_START);
    beats = field(segment, F_STIM_BEATS);
    first = field(segment, F_EXP_START);
    results = field(segment, F_EXP_BEATS);
    @(negedge clk);
    if (in_next == in_stop) begin
      in_next = start;
      in_stop = start + beats;
    end else if (in_stop == start) begin
      in_stop = start + beats;
    end else begin
      fail("bench: segment queued while another one is sending");
    end
    if (results > 0) begin
      if (out_next == out_stop) begin
        out_next = first;
        out_stop = first + results;
      end else if (out_stop == first) begin
        out_stop = first + results;
      end else begin
        fail("bench: results queued out of order");
      end
    end
  endtask

  // Drop what is left of the input and the expected results, as a core reset does
  task automatic abandon_traffic();
    in_abort = 1'b1;
    @(negedge clk);
    out_next = out_stop;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit, string what);
    int count;
    count = 0;
    while (in_next != in_stop || s_axis_tvalid) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: input not accepted after %0d cycles (beat %0d of %0d)", what, limit, in_next, in_stop));
        return;
      end
    end
  endtask

  task automatic wait_received(int limit, string what);
    int count;
    count = 0;
    while (out_next != out_stop) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: results missing after %0d cycles (beat %0d of %0d)", what, limit, out_next, out_stop));
        return;
      end
    end
  endtask

  task automatic run_segment(int segment, int limit, string what);
    play(segment);
    wait_sent(limit, what);
    wait_received(limit, what);
    account(segment);
  endtask

  // AXI4-Lite monitor
  int axil_since_release = 0;
  int axil_ready_gap = 0;
  longint write_accept_axil = -1;
  longint write_accept_cycle = -1;
  int write_accept_since = 0;
  longint read_accept_axil = -1;
  int read_accept_since = 0;
  bit bvalid_waiting = 1'b0;
  bit rvalid_waiting = 1'b0;
  logic [1:0] bresp_held;
  logic [33:0] rdata_held;
  bit write_offered = 1'b0;
  bit write_outstanding = 1'b0;
  bit write_was_outstanding = 1'b0;
  bit ctrl_write_open = 1'b0;
  int enable_written = 1;
  int axil_reset_edges = 0;
  int axil_port_edges = 0;
  bit axil_open_before_reset = 1'b0;

  always @(posedge axil_clk) begin
    automatic int since;
    automatic bit write_both;
    automatic bit write_taken;
    automatic bit read_taken;
    if (axil_settled) begin
      since = (rst_n && axil_aresetn) ? axil_since_release + 1 : 0;
      if (since > 1000000)
        since = 1000000;
      axil_since_release <= since;
      write_both = s_axil_awvalid && s_axil_wvalid;
      write_taken = write_both && s_axil_awready && s_axil_wready;
      read_taken = s_axil_arvalid && s_axil_arready;

      // Count the edges since a reset port fell, and remember whether the
      // slave was open before it
      if (since != 0) begin
        axil_reset_edges = 0;
        axil_open_before_reset = (since >= 3);
      end else if (axil_reset_edges < 1000000) begin
        axil_reset_edges++;
      end
      if (axil_aresetn)
        axil_port_edges = 0;
      else if (axil_port_edges < 1000000)
        axil_port_edges++;

      if (s_axil_awready != s_axil_wready)
        fail("awready and wready differ");
      if (s_axil_awvalid != s_axil_wvalid && s_axil_awready)
        fail("one write channel taken without the other");
      if (axil_port_edges > RESET_ASSERT_EDGES && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite response valid at axil_clk edge %0d with axil_aresetn asserted", axil_port_edges));

      // An open slave may still accept up to the edge at which a reset acts
      if ((write_taken || read_taken) && since < 3 &&
          !(since == 0 && axil_open_before_reset && axil_reset_edges <= RESET_ASSERT_EDGES))
        fail($sformatf("AXI4-Lite address accepted in cycle %0d after the resets (rst_n %b, axil_aresetn %b)", since,
                       rst_n, axil_aresetn));

      // A write is taken exactly one cycle after both valids are first seen
      if (write_taken && !write_offered)
        fail($sformatf("write to %h accepted in the first cycle of awvalid and wvalid", s_axil_awaddr));
      if (write_both && write_offered && !write_taken && !write_was_outstanding && since >= 3)
        fail($sformatf("write to %h not accepted one cycle after awvalid and wvalid", s_axil_awaddr));
      write_offered = write_both && !write_taken;
      write_was_outstanding = write_outstanding;
      if (write_taken)
        write_outstanding = 1'b1;
      else if (!axil_aresetn || (s_axil_bvalid && s_axil_bready))
        write_outstanding = 1'b0;

      // Follow CTRL.ENABLE from the offer of a CTRL write to its response
      if (!axil_aresetn) begin
        ctrl_write_open = 1'b0;
        enable_known <= -1;
      end else if (write_both && s_axil_awaddr == REG_CTRL && s_axil_wstrb[0] && !ctrl_write_open) begin
        ctrl_write_open = 1'b1;
        enable_written = s_axil_wdata[0];
        enable_known <= -1;
      end else if (ctrl_write_open && s_axil_bvalid && s_axil_bready) begin
        ctrl_write_open = 1'b0;
        enable_known <= enable_written;
      end

      if (write_taken) begin
        write_accept_axil = axil_cycle;
        write_accept_cycle = cycle;
        write_accept_since = since;
      end
      if (read_taken) begin
        read_accept_axil = axil_cycle;
        read_accept_since = since;
      end

      // responses are held until taken
      if (axil_aresetn && bvalid_waiting && (!s_axil_bvalid || s_axil_bresp != bresp_held))
        fail("bvalid or bresp changed before bready");
      if (axil_aresetn && rvalid_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != rdata_held))
        fail("rvalid, rresp or rdata changed before rready");
      bvalid_waiting = axil_aresetn && s_axil_bvalid && !s_axil_bready;
      rvalid_waiting = axil_aresetn && s_axil_rvalid && !s_axil_rready;
      bresp_held = s_axil_bresp;
      rdata_held = {s_axil_rresp, s_axil_rdata};
    end
  end

  // AXI4-Lite master
  // Every coroutine drives and samples on clk falling edges, away from the
  // rising edges where the block samples, so that no drive races a flop.

  // Wait until just after the clk falling edge before the next axil_clk rising
  // edge. The short delay lets every drive made on that falling edge settle
  // before the master looks at the handshake.
  task automatic axil_sample();
    @(negedge clk);
    while (axil_clk)
      @(negedge clk);
    #(0.1);
  endtask

  // Wait for the clk falling edge just after the next axil_clk rising edge
  task automatic axil_drive();
    @(negedge clk);
    while (!axil_clk)
      @(negedge clk);
  endtask

  // A nonzero skew raises wvalid (positive) or awvalid (negative) that many
  // axil_clk cycles after the other valid.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output int outcome, input bit drive_now = 1'b0,
                            input int skew = 0);
    int waited;
    response = 2'bxx;
    if (!drive_now)
      axil_drive();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b0;
    if (skew != 0) begin
      if (skew > 0)
        s_axil_awvalid = 1'b1;
      else
        s_axil_wvalid = 1'b1;
      repeat (skew > 0 ? skew : -skew)
        axil_drive();
    end
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      axil_sample();
      if (!axil_aresetn) begin
        axil_drive();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        outcome = WRITE_REFUSED;
        return;
      end
      if (s_axil_awready && s_axil_wready)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write to %h not accepted", address));
        axil_drive();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        outcome = WRITE_REFUSED;
        return;
      end
    end
    axil_drive();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      s_axil_bready = ($urandom_range(99) >= axil_ready_gap);
      axil_sample();
      if (!axil_aresetn) begin
        axil_drive();
        s_axil_bready = 1'b0;
        outcome = WRITE_NO_RESPONSE;
        return;
      end
      if (waited == 0 && !s_axil_bvalid)
        fail($sformatf("write to %h: no response in the cycle after acceptance", address));
      if (s_axil_bvalid && s_axil_bready)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write to %h: no response", address));
        outcome = WRITE_NO_RESPONSE;
        return;
      end
      axil_drive();
    end
    response = s_axil_bresp;
    axil_drive();
    s_axil_bready = 1'b0;
    outcome = WRITE_DONE;
  endtask

  // Bits that read as 0: those the register table does not name, and CLEAR
  function automatic logic [31:0] unnamed_bits(logic [11:0] address);
    case (address)
      REG_CONFIG: return 32'hFE00_FF00;
      REG_CTRL: return 32'hFFFF_FFFE;
      REG_STATUS: return ~STATUS_MASK;
      REG_ERRORS: return 32'hF0FF_0000;
      default: return 32'h0;
    endcase
  endfunction

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output int outcome, input bit drive_now = 1'b0);
    int waited;
    data = 'x;
    response = 2'bxx;
    if (!drive_now)
      axil_drive();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    forever begin
      axil_sample();
      if (!axil_aresetn) begin
        axil_drive();
        s_axil_arvalid = 1'b0;
        outcome = WRITE_REFUSED;
        return;
      end
      if (s_axil_arready)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of %h not accepted", address));
        axil_drive();
        s_axil_arvalid = 1'b0;
        outcome = WRITE_REFUSED;
        return;
      end
    end
    axil_drive();
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      s_axil_rready = ($urandom_range(99) >= axil_ready_gap);
      axil_sample();
      if (!axil_aresetn) begin
        axil_drive();
        s_axil_rready = 1'b0;
        outcome = WRITE_NO_RESPONSE;
        return;
      end
      if (waited == 0 && !s_axil_rvalid)
        fail($sformatf("read of %h: no response in the cycle after acceptance", address));
      if (s_axil_rvalid && s_axil_rready)
        break;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of %h: no response", address));
        outcome = WRITE_NO_RESPONSE;
        return;
      end
      axil_drive();
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (response == RESP_SLVERR && data != 0)
      fail($sformatf("read of %h answered SLVERR with data %h", address, data));
    if (response == RESP_OKAY && (data & unnamed_bits(address)) != 0)
      fail($sformatf("read of %h: bits that the register table does not name read %h", address,
                     data & unnamed_bits(address)));
    axil_drive();
    s_axil_rready = 1'b0;
    outcome = WRITE_DONE;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] response_expected = RESP_OKAY);
    logic [1:0] response;
    int outcome;
    axil_write(address, data, strobe, response, outcome);
    if (outcome != WRITE_DONE)
      fail($sformatf("write to %h did not complete", address));
    else if (response != response_expected)
      fail($sformatf("write to %h: bresp %0d, expected %0d", address, response, response_expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] response_expected = RESP_OKAY);
    logic [1:0] response;
    int outcome;
    axil_read(address, data, response, outcome);
    if (outcome != WRITE_DONE)
      fail($sformatf("read of %h did not complete", address));
    else if (response != response_expected)
      fail($sformatf("read of %h: rresp %0d, expected %0d", address, response, response_expected));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s register %h reads %h, expected %h (mask %h)", what, address, data, value, mask));
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    reg_read(REG_GROUPS, data);
    if (data != 32'(expect_groups))
      fail($sformatf("%s: GROUPS %0d, expected %0d", what, data, expect_groups));
    reg_read(REG_TERMS_LO, data);
    if (data != expect_terms[31:0])
      fail($sformatf("%s: TERMS_LO %0d, expected %0d", what, data, expect_terms[31:0]));
    reg_read(REG_TERMS_HI, data);
    if (data != expect_terms[63:32])
      fail($sformatf("%s: TERMS_HI %0d, expected %0d", what, data, expect_terms[63:32]));
    reg_read(REG_ERRORS, data);
    if (data[15:0] != 16'(expect_errors) || data[27:24] != 4'(expect_last))
      fail($sformatf("%s: ERRORS COUNT %0d LAST %0d, expected %0d and %0d", what, data[15:0], data[27:24],
                     expect_errors, expect_last));
  endtask

  // TAP state, followed from the pins
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TAP_RESET;
  bit tap_reset_seen = 1'b0;
  realtime tap_capture_time = 0.0;
  realtime tap_update_time = 0.0;

  // Update-DR acts on the falling edge of jtag_tck
  always @(negedge jtag_tck)
    if (tap_state == TAP_UPDATE_DR)
      tap_update_time = $realtime;

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TAP_RESET;
      tap_reset_seen = 1'b1;
    end else begin
      if (started && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo is %b outside Shift-IR and Shift-DR (state %s)", jtag_tdo, tap_state.name()));
      if (tap_state == TAP_CAPTURE_DR)
        tap_capture_time = $realtime;
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  // TAP driver: inputs change on the falling edge, tdo is read on the rising edge
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count = 1);
    logic unused;
    repeat (count)
      tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (5)
      tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  // Data scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  // Data scan that pauses half way, through Exit1-DR, Pause-DR and Exit2-DR
  task automatic tap_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length / 2 - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == length / 2 - 1) begin
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
      end
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  // Instruction scan that pauses after two bits
  task automatic tap_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == 1) begin
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
      end
    end
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, shifting nothing
  task automatic tap_dr_empty();
    logic bit_out;
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_read_idcode(string what);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_ir(IR_IDCODE, captured);
    if (captured != 4'b0101)
      fail($sformatf("%s: instruction register captured %b, expected 0101", what, captured));
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, data_out[31:0], IDCODE_VALUE));
  endtask

  // Resets change on falling edges and stay asserted for exactly the given
  // number of rising edges of their own clock.
  task automatic hold_core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic hold_axil_reset(int cycles);
    axil_aresetn = 1'b0;
    repeat (cycles)
      axil_drive();
    axil_aresetn = 1'b1;
  endtask

  task automatic hold_tap_reset(int cycles);
    jtag_trst_n = 1'b0;
    repeat (cycles)
      @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    hold_core_reset(cycles);
  endtask

  // Power-up takes two reset pulses. A simulator clears a register with
  // an asynchronous reset only on a falling edge of its reset net, and a
  // synchronised reset that starts low gives none. Registers clocked only
  // through a clock gate, which stays closed in reset, then keep their
  // random start where hardware clears them by the level (the slot sums of
  // the partitions, for one). The first release lets every synchronised
  // reset rise, and the second pulse gives each of them a falling edge.
  // Nothing is sent in between, and outputs are judged in it as always.
  task automatic power_on();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
    wait_cycles(20);
    jtag_trst_n = 1'b1;
    axil_drive();
    axil_aresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(6);
    axil_drive();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
    wait_cycles(20);
    jtag_trst_n = 1'b1;
    axil_drive();
    axil_aresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    started = 1'b1;
    note("resets released");
  endtask

  // runs

  function automatic int segment_count();
    int count;
    count = 0;
    while (count < 2048 / INDEX_STRIDE && field(count, F_STIM_BEATS) != 0)
      count++;
    return count;
  endfunction

  // Result packet ends in steady state: terms of groups 2 to G over the
  // cycles from the first packet's last beat to the last packet's last beat.
  task automatic test_workload();
    int groups;
    longint span;
    longint steady_terms;
    load_case("workload");
    power_on();
    in_gap = 0;
    out_gap = 0;
    groups = field(0, F_PACKETS);
    packet_end_cycle.delete();
    note($sformatf("workload: %0d groups of %0d particles sent back to back", groups, field(0, 9)));
    run_segment(0, 20000, "workload");
    if (packet_end_cycle.size() != groups) begin
      fail($sformatf("workload: %0d result packets, expected %0d", packet_end_cycle.size(), groups));
    end else begin
      span = packet_end_cycle[groups - 1] - packet_end_cycle[0];
      steady_terms = longint'(field(0, F_TERMS)) * (groups - 1) / groups;
      note($sformatf("workload: %0d terms in %0d cycles after the first result packet", steady_terms, span));
      $display("FIGURE terms_per_kcycle %0d", steady_terms * 1000 / span);
    end
    wait_cycles(20);
    check_counters("workload");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, "idle");
  endtask

  task automatic test_cells();
    load_case("cells");
    power_on();
    in_gap = 5;
    out_gap = 10;
    note("cells: particles, cells and quadrupoles, targets two groups ahead");
    run_segment(0, 25000, "cells");

    // Fill the r2 rounding slices
    note("cells: r2 sums that fill a rounding slice");
    reg_write(REG_EPS2, field(1, F_EPS2));
    run_segment(1, 8000, "r2 rounding");

    // Run quadrupoles whose u and 5 H have long leading zero runs
    note("cells: quadrupole operands with every count of leading zeros");
    reg_write(REG_EPS2, field(2, F_EPS2));
    run_segment(2, 8000, "quadrupole zeros");

    // Run single masses next to exponent fields 0 and 255
    note("cells: masses of exponent field 1, 2, 254 and 255, with the smallest normal EPS2");
    reg_write(REG_EPS2, field(3, F_EPS2));
    run_segment(3, 4000, "small masses");
    note("cells: subnormal masses, with a subnormal EPS2");
    reg_write(REG_EPS2, field(4, F_EPS2));
    run_segment(4, 4000, "subnormal masses");
    wait_cycles(20);
    check_counters("cells");
  endtask

  bit traffic_done = 1'b0;

  // Poll GROUPS while results flow, checking that it never falls or runs ahead
  task automatic poll_groups();
    logic [31:0] data;
    logic [31:0] previous;
    previous = 0;
    while (!traffic_done) begin
      reg_read(REG_GROUPS, data);
      if (data < previous)
        fail($sformatf("GROUPS fell from %0d to %0d", previous, data));
      if (longint'(data) > out_packets)
        fail($sformatf("GROUPS %0d ahead of %0d packets received", data, out_packets));
      previous = data;
      wait_cycles($urandom_range(5, 60));
    end
  endtask

  task automatic test_random();
    load_case($sformatf("random%0d", seed));
    power_on();
    in_gap = $urandom_range(10, 50);
    out_gap = $urandom_range(10, 60);
    axil_ready_gap = $urandom_range(0, 50);
    note($sformatf("random: input gaps %0d%%, output gaps %0d%%", in_gap, out_gap));
    traffic_done = 1'b0;
    fork
      begin
        run_segment(0, 40000, "random");
        traffic_done = 1'b1;
      end
      poll_groups();
    join
    wait_cycles(20);
    check_counters("random");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, "idle");
  endtask

  task automatic test_idle_host();
    int limit;
    load_case("idle_host");
    power_on();
    play(0);
    wait_sent(2000, "single group");
    note("idle_host: group sent, host idle");
    limit = field(0, F_TERMS) / 4 + 600;
    wait_received(limit, "single group with an idle host");
    account(0);
    note("idle_host: results received");
    wait_cycles(20);
    check_counters("idle_host");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, "idle");
  endtask

  // Wait until the input has been quiet for a while and return the beats taken
  task automatic wait_input_stops(int quiet_cycles, int limit, output int taken, input int segment);
    int quiet;
    int count;
    longint last;
    quiet = 0;
    count = 0;
    last = in_beats;
    while (quiet < quiet_cycles && in_next != in_stop && count < limit) begin
      @(negedge clk);
      count++;
      if (in_beats != last) begin
        last = in_beats;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    taken = in_next - field(segment, F_STIM_START);
  endtask

  task automatic test_stall();
    logic [31:0] data;
    int groups;
    int group_beats;
    int stop_beat;
    int taken;
    load_case("stall");
    power_on();
    groups = field(0, F_PACKETS);
    group_beats = field(0, F_STIM_BEATS) / groups;
    out_hold = 1'b1;
    note($sformatf("stall: %0d groups with m_axis_tready low", groups));
    play(0);

    // The result buffer holds RESULT_GROUPS groups and both banks hold the
    // next two lists, so the stream stops after the header of the list after them.
    wait_input_stops(400, 20000, taken, 0);
    stop_beat = (RESULT_GROUPS + 2) * group_beats + PACKET_BEATS + 1;
    note($sformatf("stall: input stopped at beat %0d", taken));
    if (taken != stop_beat)
      fail($sformatf("stall: input stopped at beat %0d, expected %0d (after the header of list %0d)", taken, stop_beat,
                     RESULT_GROUPS + 2));

    // The list whose header was taken may or may not count its group as waiting
    reg_read(REG_STATUS, data);
    if ((data & STATUS_MASK & ~32'h0000_FF00) != {8'h00, 8'(RESULT_GROUPS), 8'd0, 8'h0F} || data[15:8] > 1)
      fail($sformatf("stalled: STATUS %h, expected %h with 0 or 1 group waiting", data,
                     {8'h00, 8'(RESULT_GROUPS), 8'd1, 8'h0F}));
    if (out_next != field(0, F_EXP_START))
      fail("stall: results taken while m_axis_tready was low");

    out_hold = 1'b0;
    out_gap = 30;
    note("stall: m_axis_tready released");
    wait_sent(20000, "stall");
    wait_received(20000, "stall");
    account(0);
    wait_cycles(20);
    check_counters("stall");

    // Results of a long list and of the short and empty lists right behind it
    note("stall: long list, one-particle list and empty list with the result buffer nearly full");
    out_hold = 1'b1;
    out_gap = 0;
    play(1);
    wait_sent(20000, "long list then short lists");
    wait_cycles(1500);
    reg_read(REG_STATUS, data);
    if (data[23:16] != 8'(RESULT_GROUPS))
      fail($sformatf("long list then short lists: %0d result packets waiting, expected %0d", data[23:16],
                     RESULT_GROUPS));
    out_hold = 1'b0;
    wait_received(20000, "long list then short lists");
    account(1);
    wait_cycles(20);
    check_counters("long list then short lists");

    // Target groups ahead of their lists up to the limit
    note($sformatf("stall: %0d target groups waiting for their lists", RESULT_GROUPS));
    run_segment(2, 8000, "target groups ahead");
    wait_cycles(20);
    reg_expect(REG_STATUS, {8'h00, 8'h00, 8'(RESULT_GROUPS), 8'h01}, '1, "target groups at the limit:");
    run_segment(3, 8000, "lists of the groups ahead");
    wait_cycles(20);
    check_counters("target groups ahead");

    // One target group more: the stream stops after its header until rst_n
    note("stall: one target group over the limit");
    play(4);
    wait_input_stops(300, 8000, taken, 4);
    stop_beat = RESULT_GROUPS * PACKET_BEATS + 1;
    if (taken != stop_beat)
      fail($sformatf("over the limit: input stopped at beat %0d, expected %0d (after the header of group %0d)", taken,
                     stop_beat, RESULT_GROUPS + 1));
    @(negedge clk);
    rst_n = 1'b0;
    abandon_traffic();
    clear_counts();
    wait_cycles(CORE_RESET_CYCLES - 1);
    rst_n = 1'b1;
    run_segment(5, 4000, "group after rst_n");
    wait_cycles(20);
    check_counters("after the groups over the limit");
  endtask

  task automatic test_errors();
    load_case("errors");
    power_on();
    in_gap = 20;
    out_gap = 20;
    for (int segment = 0; segment < segment_count(); segment++) begin
      note($sformatf("errors: segment %0d", segment));
      run_segment(segment, 4000, $sformatf("errors segment %0d", segment));
      wait_cycles(30);
      check_counters($sformatf("errors segment %0d", segment));
    end
  endtask

  // Offer a write and a read of one register in the same cycle
  task automatic meet_read_write(logic [11:0] address, logic [31:0] value, logic [31:0] old_value, logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_outcome;
    int read_outcome;
    fork
      axil_write(address, value, 4'hF, write_response, write_outcome);
      axil_read(address, data, read_response, read_outcome);
    join
    if (write_outcome != WRITE_DONE || read_outcome != WRITE_DONE)
      fail($sformatf("read and write of %h did not complete", address));
    else if (write_response != RESP_OKAY || read_response != RESP_OKAY)
      fail($sformatf("read and write of %h: bresp %0d, rresp %0d", address, write_response, read_response));
    else if (write_accept_axil != read_accept_axil)
      note($sformatf("read and write of %h accepted in different cycles", address));
    else if ((data & mask) != (old_value & mask))
      fail($sformatf("read of %h accepted with a write returned %h, expected the old value %h", address, data, old_value));
    reg_expect(address, value, mask, "after meeting read and write:");
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [11:0] unlisted [6];
    logic [11:0] unaligned [8];
    logic [1:0] response;
    int outcome;
    logic [11:0] read_only [7];
    logic [31:0] read_only_value [7];
    longint start;
    load_case("axil");
    power_on();
    axil_ready_gap = 30;

    note("axil: reset values");
    reg_expect(REG_ID, ID_VALUE, '1, "reset");
    reg_expect(REG_CONFIG, CONFIG_VALUE, '1, "reset");
    reg_expect(REG_CTRL, 32'h1, '1, "reset");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, "reset");
    reg_expect(REG_EPS2, EPS2_RESET, '1, "reset");
    reg_expect(REG_GROUPS, 0, '1, "reset");
    reg_expect(REG_TERMS_LO, 0, '1, "reset");
    reg_expect(REG_TERMS_HI, 0, '1, "reset");
    reg_expect(REG_ERRORS, 0, '1, "reset");

    note("axil: unlisted addresses");
    unlisted = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], data, RESP_SLVERR);
      if (data != 0)
        fail($sformatf("unlisted address %h reads %h", unlisted[i], data));
      reg_write(unlisted[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end

    note("axil: writes to read-only registers");
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_GROUPS, REG_TERMS_LO, REG_TERMS_HI, REG_ERRORS};
    read_only_value = '{ID_VALUE, CONFIG_VALUE, STATUS_IDLE, 0, 0, 0, 0};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h5A5A_A5A5, 4'hF, RESP_SLVERR);
      reg_expect(read_only[i], read_only_value[i], read_only[i] == REG_STATUS ? STATUS_MASK : '1, "after refused write:");
    end
    reg_expect(REG_CTRL, 32'h1, '1, "after refused writes");
    reg_expect(REG_EPS2, EPS2_RESET, '1, "after refused writes");

    note("axil: unaligned addresses");
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h00A, 12'h00B, 12'h011, 12'h013};
    foreach (unaligned[i]) begin
      reg_read(unaligned[i], data, RESP_SLVERR);
      reg_write(unaligned[i], 32'h0000_0002, 4'hF, RESP_SLVERR);
    end
    reg_expect(REG_CTRL, 32'h1, '1, "after unaligned writes");
    reg_expect(REG_EPS2, EPS2_RESET, '1, "after unaligned writes");

    note("axil: unnamed CTRL bits");
    reg_write(REG_CTRL, 32'hFFFF_FFFD);
    reg_expect(REG_CTRL, 32'h1, '1, "after ones in unnamed bits:");

    note("axil: write channels offered apart");
    for (int skew = -3; skew <= 3; skew++) begin
      axil_write(REG_EPS2, 32'h3C00_0000 + skew, 4'hF, response, outcome, 1'b0, skew);
      if (outcome != WRITE_DONE || response != RESP_OKAY)
        fail($sformatf("write with skew %0d: outcome %0d response %0d", skew, outcome, response));
      reg_expect(REG_EPS2, 32'h3C00_0000 + skew, '1, $sformatf("write with skew %0d:", skew));
    end
    reg_write(REG_EPS2, EPS2_RESET);

    note("axil: byte strobes");
    reg_write(REG_EPS2, 32'hA1B2_C3D4, 4'b0001);
    reg_expect(REG_EPS2, 32'h3380_00D4, '1, "strobe 0001");
    reg_write(REG_EPS2, 32'hA1B2_C3D4, 4'b0010);
    reg_expect(REG_EPS2, 32'h3380_C3D4, '1, "strobe 0010");
    reg_write(REG_EPS2, 32'hA1B2_C3D4, 4'b0100);
    reg_expect(REG_EPS2, 32'h33B2_C3D4, '1, "strobe 0100");
    reg_write(REG_EPS2, 32'hA1B2_C3D4, 4'b1000);
    reg_expect(REG_EPS2, 32'hA1B2_C3D4, '1, "strobe 1000");
    reg_write(REG_EPS2, 32'h0000_0000, 4'b0000);
    reg_expect(REG_EPS2, 32'hA1B2_C3D4, '1, "strobe 0000");
    reg_write(REG_EPS2, 32'h0000_0000, 4'b0101);
    reg_expect(REG_EPS2, 32'hA100_C300, '1, "strobe 0101");
    reg_write(REG_EPS2, EPS2_RESET);
    reg_write(REG_CTRL, 32'h0000_0000, 4'b1110);
    reg_expect(REG_CTRL, 32'h1, '1, "CTRL strobe 1110");

    note("axil: ENABLE holds off a packet");
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_CTRL, 32'h0, '1, "ENABLE cleared");
    start = in_beats;
    play(0);
    wait_cycles(60);
    if (in_beats != start)
      fail("a packet was accepted while CTRL.ENABLE was 0");
    reg_write(REG_CTRL, 32'h1);
    wait_sent(3000, "counters segment");
    wait_received(3000, "counters segment");
    account(0);
    run_segment(1, 3000, "bad magic");
    wait_cycles(30);
    check_counters("after traffic");

    note("axil: CLEAR");
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h1, '1, "CLEAR reads 0:");
    clear_counts();
    check_counters("after CLEAR");

    note("axil: read and write of one register in the same cycle");
    meet_read_write(REG_EPS2, 32'h3F80_0000, EPS2_RESET, '1);
    meet_read_write(REG_CTRL, 32'h0, 32'h1, '1);
    reg_write(REG_CTRL, 32'h1);

    note("axil: EPS2 values");
    for (int segment = 2; segment <= 4; segment++) begin
      reg_write(REG_EPS2, field(segment, F_EPS2));
      run_segment(segment, 4000, $sformatf("EPS2 %h", field(segment, F_EPS2)));
    end

    note("axil: EPS2 exponents 255, 254 and 253");
    for (int segment = 10; segment <= 12; segment++) begin
      reg_write(REG_EPS2, field(segment, F_EPS2));
      run_segment(segment, 4000, $sformatf("EPS2 %h", field(segment, F_EPS2)));
    end

    note("axil: EPS2 written while a list arrives");
    reg_write(REG_EPS2, field(5, F_EPS2));
    run_segment(5, 3000, "targets before the EPS2 write");
    wait_cycles(30);
    reg_expect(REG_STATUS, 32'h0000_0101, STATUS_MASK, "one group waiting");
    out_hold = 1'b1;
    play(6);
    while (in_next == field(6, F_STIM_START))
      @(negedge clk);
    reg_write(REG_EPS2, field(7, F_EPS2));
    play(7);
    wait_sent(3000, "lists around the EPS2 write");
    wait_cycles(400);
    reg_expect(REG_STATUS, 32'h0002_0003, STATUS_MASK, "two result packets waiting");
    out_hold = 1'b0;
    wait_received(3000, "lists around the EPS2 write");
    account(6);
    account(7);

    note("axil: ENABLE falls inside a packet");
    reg_write(REG_EPS2, EPS2_RESET);
    in_gap = 60;
    play(8);
    while (in_next - field(8, F_STIM_START) < PACKET_BEATS + 30)
      @(negedge clk);
    reg_write(REG_CTRL, 32'h0);
    if (in_next == in_stop)
      fail("bench: the packet ended before CTRL.ENABLE fell");
    wait_sent(4000, "packet across the ENABLE write");
    play(9);
    wait_cycles(100);
    if (in_next != field(9, F_STIM_START))
      fail("a packet was accepted while CTRL.ENABLE was 0");
    reg_write(REG_CTRL, 32'h1);
    wait_sent(4000, "packet after ENABLE");
    wait_received(4000, "packets around ENABLE");
    account(8);
    account(9);
    in_gap = 0;
    wait_cycles(30);
    check_counters("axil end");
    reg_expect(REG_STATUS, STATUS_IDLE, STATUS_MASK, "idle");
  endtask

  // reset runs

  localparam int SEG_CORE_PRE = 0;
  localparam int SEG_CORE_POST = 1;
  localparam int SEG_AXIL_PRE = 2;
  localparam int SEG_AXIL_POST = 3;
  localparam int SEG_TAP_TRAFFIC = 4;
  localparam int SEG_RANDOM = 5;
  localparam int SEG_RANDOM_POST = 13;
  localparam int SEG_CLEAR_GROUP = 14;
  localparam int SEG_CLEAR_BAD = 15;

  bit background_stop = 1'b0;

  // Read registers with known values until told to stop
  task automatic background_reads();
    logic [31:0] data;
    logic [1:0] response;
    int outcome;
    int pick;
    while (!background_stop) begin
      pick = $urandom_range(0, 3);
      case (pick)
        0: begin
          axil_read(REG_ID, data, response, outcome);
          if (outcome == WRITE_DONE && (response != RESP_OKAY || data != ID_VALUE))
            fail($sformatf("background read of ID: %h response %0d", data, response));
        end
        1: begin
          axil_read(REG_CONFIG, data, response, outcome);
          if (outcome == WRITE_DONE && (response != RESP_OKAY || data != CONFIG_VALUE))
            fail($sformatf("background read of CONFIG: %h response %0d", data, response));
        end
        2: begin
          axil_read(REG_EPS2, data, response, outcome);
          if (outcome == WRITE_DONE && (response != RESP_OKAY || data != EPS2_RESET))
            fail($sformatf("background read of EPS2: %h response %0d", data, response));
        end
        default: begin
          axil_read(REG_STATUS, data, response, outcome);
          if (outcome == WRITE_DONE && response != RESP_OKAY)
            fail($sformatf("background read of STATUS: response %0d", response));
        end
      endcase
      repeat ($urandom_range(0, 6))
        @(posedge axil_clk);
    end
  endtask

  // Read IDCODE until told to stop, skipping scans that a TAP reset cut
  task automatic background_scans();
    logic [63:0] data_out;
    logic [3:0] captured;
    tap_logic_reset();
    while (!background_stop) begin
      tap_reset_seen = 1'b0;
      tap_ir(IR_IDCODE, captured);
      tap_dr(32, 64'h0, data_out);
      if (tap_reset_seen) begin
        tap_logic_reset();
      end else if (captured != 4'b0101 || data_out[31:0] != IDCODE_VALUE) begin
        fail($sformatf("background scan: IR captured %b, IDCODE %h", captured, data_out[31:0]));
      end
    end
  endtask

  task automatic core_reset_in_traffic();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    int outcome;
    int write_outcome;
    int length;
    longint packets_before;
    note("reset_cross: rst_n in mid-traffic");
    reg_write(REG_EPS2, field(SEG_CORE_PRE, F_EPS2));
    in_gap = 20;
    out_gap = 30;
    packets_before = out_packets;
    play(SEG_CORE_PRE);
    while (out_packets == packets_before)
      @(negedge clk);
    wait_cycles($urandom_range(0, 100));
    if (out_packets == 0 || in_next == in_stop)
      note("reset_cross: traffic not in mid-flight at the reset");
    length = CORE_RESET_CYCLES + $urandom_range(0, 8);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        abandon_traffic();
        clear_counts();
        wait_cycles(length - 3);

        // Queue the next segment so that its first beat is offered in the first cycle after the release
        play(SEG_CORE_POST);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        // Offer a read and a write once rst_n has reached the slave
        wait (!rst_n);
        repeat (RESET_ASSERT_EDGES)
          @(posedge axil_clk);
        @(negedge clk);
        fork
          axil_read(REG_CTRL, data, response, outcome, 1'b1);
          axil_write(REG_CTRL, 32'h1, 4'hF, write_response, write_outcome, 1'b1);
        join
        if (outcome != WRITE_DONE || response != RESP_OKAY || data != 32'h1)
          fail($sformatf("read of CTRL offered in rst_n: outcome %0d response %0d data %h", outcome, response, data));
        if (write_outcome != WRITE_DONE || write_response != RESP_OKAY)
          fail($sformatf("write of CTRL offered in rst_n: outcome %0d response %0d", write_outcome, write_response));
        if (read_accept_since != 3 || write_accept_since != 3)
          fail($sformatf("read and write offered in rst_n accepted in cycles %0d and %0d after the release, expected 3",
                         read_accept_since, write_accept_since));
      end
    join
    wait_sent(8000, "traffic after rst_n");
    wait_received(8000, "traffic after rst_n");
    account(SEG_CORE_POST);
    wait_cycles(20);
    check_counters("after rst_n");
    reg_expect(REG_EPS2, field(SEG_CORE_PRE, F_EPS2), '1, "EPS2 kept across rst_n:");

    // CTRL keeps ENABLE = 0 across rst_n
    reg_write(REG_CTRL, 32'h0);
    clear_counts();
    pulse_core_reset(CORE_RESET_CYCLES);
    reg_expect(REG_CTRL, 32'h0, '1, "CTRL kept across rst_n:");
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_EPS2, EPS2_RESET);
  endtask

  task automatic axil_reset_in_traffic();
    logic [31:0] data;
    logic [31:0] eps2_after;
    logic [1:0] response;
    logic [1:0] response_after;
    logic [1:0] write_response;
    int outcome;
    int outcome_after;
    int write_outcome;
    int length;
    note("reset_cross: axil_aresetn in mid-traffic");
    reg_write(REG_EPS2, field(SEG_AXIL_PRE, F_EPS2));
    in_gap = 10;
    out_gap = 40;
    play(SEG_AXIL_PRE);
    wait_sent(8000, "traffic before axil_aresetn");
    wait_cycles($urandom_range(0, 200));
    if (out_next == out_stop)
      note("reset_cross: results already complete at axil_aresetn");
    length = AXIL_RESET_CYCLES + $urandom_range(0, 3);
    axil_ready_gap = 100;
    fork
      begin
        axil_read(REG_GROUPS, data, response, outcome);
        if (outcome != WRITE_NO_RESPONSE)
          fail($sformatf("read response waiting at axil_aresetn: outcome %0d", outcome));
      end
      begin
        repeat (6)
          axil_drive();
        @(negedge clk);
        axil_aresetn = 1'b0;
        axil_ready_gap = 0;
        repeat (length)
          axil_drive();

        // Offer a read and a write of EPS2 in the first cycle after the release
        axil_aresetn = 1'b1;
        fork
          axil_read(REG_EPS2, eps2_after, response_after, outcome_after, 1'b1);
          axil_write(REG_EPS2, EPS2_KEPT, 4'hF, write_response, write_outcome, 1'b1);
        join
        if (outcome_after != WRITE_DONE || response_after != RESP_OKAY)
          fail($sformatf("read after axil_aresetn: outcome %0d response %0d", outcome_after, response_after));
        else if (eps2_after != EPS2_RESET)
          fail($sformatf("EPS2 after axil_aresetn %h, expected the reset value %h", eps2_after, EPS2_RESET));
        if (write_outcome != WRITE_DONE || write_response != RESP_OKAY)
          fail($sformatf("write after axil_aresetn: outcome %0d response %0d", write_outcome, write_response));
        if (read_accept_since != 3 || write_accept_since != 3)
          fail($sformatf("read and write after axil_aresetn accepted in cycles %0d and %0d, expected 3", read_accept_since,
                         write_accept_since));
      end
    join
    reg_expect(REG_EPS2, EPS2_KEPT, '1, "EPS2 written after axil_aresetn:");
    reg_write(REG_EPS2, EPS2_RESET);
    reg_expect(REG_CTRL, 32'h1, '1, "CTRL after axil_aresetn:");
    reg_write(REG_CTRL, 32'h1);
    wait_received(8000, "results across axil_aresetn");
    account(SEG_AXIL_PRE);
    run_segment(SEG_AXIL_POST, 8000, "traffic after axil_aresetn");
    wait_cycles(20);
    check_counters("after axil_aresetn");
  endtask

  task automatic tap_reset_in_traffic();
    logic bit_out;
    logic [3:0] captured;
    logic [63:0] data_out;
    note("reset_cross: jtag_trst_n in mid-traffic");
    in_gap = 20;
    out_gap = 30;
    fork
      run_segment(SEG_TAP_TRAFFIC, 8000, "traffic across jtag_trst_n");
      begin
        tap_logic_reset();
        tap_ir(IR_BYPASS, captured);

        // stop inside Shift-DR
        tap_clock(1'b1, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        tap_clock(1'b0, 1'b0, bit_out);
        repeat (5)
          tap_clock(1'b0, 1'b1, bit_out);
        #($urandom_range(1, 40) * 1.0);
        jtag_trst_n = 1'b0;
        repeat (TAP_RESET_CYCLES + $urandom_range(0, 2))
          @(posedge jtag_tck);

        // Scan IDCODE, selected again by the reset, from the first TCK cycle after the release
        @(negedge jtag_tck);
        jtag_trst_n = 1'b1;
        jtag_tms = 1'b0;
        jtag_tdi = 1'b0;
        @(posedge jtag_tck);
        tap_dr(32, 64'h0, data_out);
        if (data_out[31:0] != IDCODE_VALUE)
          fail($sformatf("IDCODE scanned right after jtag_trst_n: %h", data_out[31:0]));
      end
    join
    wait_cycles(20);
    check_counters("after jtag_trst_n");
  endtask

  // Minimum-length resets from a random state of all three domains
  task automatic random_state_resets();
    int segment;
    bit core;
    bit axil;
    bit tap;
    for (int round = 0; round < 8; round++) begin
      segment = SEG_RANDOM + round;
      core = (round % 4 == 0) || (round % 4 == 3) || (round == 5);
      axil = (round % 4 == 1) || (round % 4 == 3) || (round == 5);
      tap = (round % 4 == 2) || (round % 4 == 3);
      note($sformatf("reset_cross: round %0d, minimum-length resets: rst_n %0d axil_aresetn %0d jtag_trst_n %0d", round,
                     core, axil, tap));
      in_gap = $urandom_range(0, 40);
      out_gap = $urandom_range(0, 50);
      axil_ready_gap = $urandom_range(0, 40);
      background_stop = 1'b0;
      fork
        background_reads();
        background_scans();
        begin
          play(segment);
          wait_cycles($urandom_range(30, 500));

          // assert together just after an axil_clk edge
          axil_drive();
          fork
            if (core)
              hold_core_reset(CORE_RESET_CYCLES);
            if (axil)
              hold_axil_reset(AXIL_RESET_CYCLES);
            if (tap)
              hold_tap_reset(TAP_RESET_CYCLES);
            if (core) begin
              abandon_traffic();
              clear_counts();
            end
          join
          if (core) begin
            wait_cycles(2);
            run_segment(SEG_RANDOM_POST, 8000, "traffic after the resets");
          end else begin
            wait_sent(8000, "traffic across the resets");
            wait_received(8000, "traffic across the resets");
            account(segment);
          end
          background_stop = 1'b1;
        end
      join
      axil_ready_gap = 0;
      wait_cycles(20);
      check_counters($sformatf("round %0d", round));
      reg_expect(REG_CTRL, 32'h1, '1, "after the resets:");
      reg_expect(REG_EPS2, EPS2_RESET, '1, "after the resets:");
      reg_write(REG_CTRL, 32'h1);
    end
  endtask

  task automatic read_counters(output logic [31:0] groups, output logic [63:0] terms, output logic [31:0] errors);
    reg_read(REG_GROUPS, groups);
    reg_read(REG_TERMS_LO, terms[31:0]);
    reg_read(REG_TERMS_HI, terms[63:32]);
    reg_read(REG_ERRORS, errors);
  endtask

  // A CLEAR write with resets at each offset from its acceptance.
  // Offsets count clk cycles from half a cycle after the acceptance edge,
  // negative ones assert the resets before the write is offered.
  task automatic clear_against_resets();
    logic [1:0] response;
    logic [31:0] groups;
    logic [63:0] terms;
    logic [31:0] errors;
    int outcome;
    bit core;
    bit axil;
    bit cleared;
    bit kept;
    longint mark;
    string what;
    for (int combination = 0; combination < 3; combination++) begin
      core = (combination != 0);
      axil = (combination != 1);
      for (int offset = (core ? -2 : 0); offset <= 6; offset++) begin
        what = $sformatf("CLEAR with rst_n %0d axil_aresetn %0d at offset %0d", core, axil, offset);

        // make every counter nonzero, so that a partial CLEAR shows
        run_segment(SEG_CLEAR_BAD, 2000, "error before CLEAR");
        run_segment(SEG_CLEAR_GROUP, 2000, "group before CLEAR");
        wait_cycles(20);

        mark = write_accept_cycle;
        fork
          begin
            if (offset < 0)
              wait_cycles(-offset + 1);
            axil_write(REG_CTRL, 32'h3, 4'hF, response, outcome);
          end
          begin
            if (offset >= 0) begin
              @(negedge clk);
              while (write_accept_cycle == mark)
                @(negedge clk);
              wait_cycles(offset);
            end else begin
              @(negedge clk);
            end
            fork
              if (core)
                hold_core_reset(CORE_RESET_CYCLES);
              if (axil)
                hold_axil_reset(AXIL_RESET_CYCLES);
            join
          end
        join
        while (core_since_release < 3)
          @(negedge clk);
        wait_cycles(20);
        if (core && !axil && outcome != WRITE_DONE)
          fail($sformatf("%s: write outcome %0d across rst_n", what, outcome));
        if (outcome == WRITE_DONE && response != RESP_OKAY)
          fail($sformatf("%s: bresp %0d", what, response));

        // A completed CLEAR has acted, a refused one has not, and one whose
        // response was dropped has acted on every counter or on none
        if (core || outcome == WRITE_DONE) begin
          clear_counts();
        end else if (outcome == WRITE_NO_RESPONSE) begin
          read_counters(groups, terms, errors);
          cleared = groups == 0 && terms == 0 && errors == 0;
          kept = groups == 32'(expect_groups) && terms == expect_terms && errors[15:0] == 16'(expect_errors) &&
                 errors[27:24] == 4'(expect_last);
          if (cleared)
            note($sformatf("%s: response dropped, CLEAR acted", what));
          else
            note($sformatf("%s: response dropped, CLEAR did not act", what));
          if (cleared)
            clear_counts();
          else if (!kept)
            fail($sformatf("%s: counters neither all cleared nor all kept: GROUPS %0d TERMS %0d ERRORS %h", what, groups,
                           terms, errors));
        end
        check_counters($sformatf("%s (write outcome %0d)", what, outcome));

        // No later CLEAR is lost, and none is repeated
        reg_write(REG_CTRL, 32'h3);
        clear_counts();
        check_counters($sformatf("CLEAR after %s", what));
        run_segment(SEG_CLEAR_BAD, 2000, "error after CLEAR");
        wait_cycles(20);
        check_counters($sformatf("event after %s", what));
      end
    end
  endtask

  // Counter events near axil_aresetn are neither lost nor doubled
  task automatic events_against_axil_reset();
    int reset_at;
    reset_at = PACKET_BEATS + 12;
    for (int offset = -3; offset <= 7; offset++) begin
      // An error event: the packet's only beat is accepted two rising edges after play
      @(negedge clk);
      fork
        begin
          wait_cycles(10);
          hold_axil_reset(AXIL_RESET_CYCLES);
        end
        begin
          wait_cycles(10 + offset - 2);
          play(SEG_CLEAR_BAD);
        end
      join
      wait_sent(2000, "error near axil_aresetn");
      account(SEG_CLEAR_BAD);

      // A group event: the packet's last beat leaves at a chosen edge
      out_hold = 1'b1;
      play(SEG_CLEAR_GROUP);
      wait_sent(2000, "group near axil_aresetn");
      while (!m_axis_tvalid)
        @(negedge clk);
      wait_cycles(20);
      @(negedge clk);
      fork
        begin
          wait_cycles(reset_at);
          hold_axil_reset(AXIL_RESET_CYCLES);
        end
        begin
          wait_cycles(reset_at + offset - PACKET_BEATS);
          out_hold = 1'b0;
        end
      join
      wait_received(2000, "group near axil_aresetn");
      account(SEG_CLEAR_GROUP);
      wait_cycles(20);
      check_counters($sformatf("events at offset %0d from axil_aresetn", offset));
    end
  endtask

  task automatic check_slave_closed(string what);
    if (s_axil_arready || s_axil_awready || s_axil_wready)
      fail($sformatf("%s: arready %b awready %b wready %b", what, s_axil_arready, s_axil_awready, s_axil_wready));
  endtask

  // In scan mode each raw reset acts at once, without a clock edge. Each
  // reset returns to normal mode while it is still asserted, because the
  // synchronizers have sampled it low by then and no internal reset can
  // glitch. The release is then an ordinary one.
  task automatic scan_mode_resets();
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    int outcome;
    int write_outcome;

    // Assert rst_n alone and offer a read and a write in it
    note("reset_cross: rst_n alone in scan mode");
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    if (!s_axil_arready || !s_axis_tready)
      fail($sformatf("idle in scan mode before rst_n: arready %b s_axis_tready %b", s_axil_arready, s_axis_tready));
    @(negedge clk);
    rst_n = 1'b0;
    clear_counts();
    #0.1;
    check_slave_closed("at once after rst_n in scan mode");
    if (s_axis_tready)
      fail("s_axis_tready high at once after rst_n in scan mode");
    fork
      begin
        fork
          axil_read(REG_CTRL, data, response, outcome);
          axil_write(REG_CTRL, 32'h1, 4'hF, write_response, write_outcome);
        join
        if (outcome != WRITE_DONE || response != RESP_OKAY || data != 32'h1)
          fail($sformatf("read of CTRL offered in rst_n in scan mode: outcome %0d response %0d data %h", outcome,
                         response, data));
        if (write_outcome != WRITE_DONE || write_response != RESP_OKAY)
          fail($sformatf("write of CTRL offered in rst_n in scan mode: outcome %0d response %0d", write_outcome,
                         write_response));
        if (read_accept_since != 3 || write_accept_since != 3)
          fail($sformatf("read and write offered in rst_n in scan mode accepted in cycles %0d and %0d, expected 3",
                         read_accept_since, write_accept_since));
      end
      begin
        repeat (CORE_RESET_CYCLES) begin
          axil_sample();
          check_slave_closed("rst_n held in scan mode");
          if (s_axis_tready)
            fail("s_axis_tready high with rst_n held in scan mode");
        end
        @(negedge clk);
        scan_mode = 1'b0;
        hold_core_reset(CORE_RESET_CYCLES);
      end
    join
    wait_cycles(20);
    check_counters("after rst_n in scan mode");

    // Assert axil_aresetn alone while the core goes on
    note("reset_cross: axil_aresetn alone in scan mode");
    reg_write(REG_EPS2, EPS2_KEPT);
    @(negedge clk);
    scan_mode = 1'b1;
    wait_cycles(4);
    axil_drive();
    axil_aresetn = 1'b0;
    #0.1;
    check_slave_closed("at once after axil_aresetn in scan mode");
    repeat (2 * AXIL_RESET_CYCLES) begin
      axil_sample();
      check_slave_closed("axil_aresetn held in scan mode");
      if (s_axil_bvalid || s_axil_rvalid)
        fail("AXI4-Lite response valid with axil_aresetn held in scan mode");
      if (!s_axis_tready)
        fail("s_axis_tready low with axil_aresetn alone in scan mode");
    end
    @(negedge clk);
    scan_mode = 1'b0;
    hold_axil_reset(AXIL_RESET_CYCLES);
    reg_expect(REG_EPS2, EPS2_RESET, '1, "after axil_aresetn in scan mode:");
    reg_expect(REG_CTRL, 32'h1, '1, "after axil_aresetn in scan mode:");
    reg_write(REG_CTRL, 32'h1);
    check_counters("after axil_aresetn in scan mode");
  endtask

  task automatic test_reset_cross();
    load_case("reset_cross");
    power_on();
    core_reset_in_traffic();
    axil_reset_in_traffic();
    scan_mode_resets();
    tap_reset_in_traffic();
    random_state_resets();
    note("reset_cross: CLEAR against resets");
    in_gap = 0;
    out_gap = 0;
    axil_ready_gap = 0;
    clear_against_resets();
    note("reset_cross: counter events against axil_aresetn");
    events_against_axil_reset();
  endtask

  // memory test run

  task automatic mbist_status(output logic [15:0] status);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_ir(IR_MBIST_STATUS, captured);
    tap_dr(16, 64'h0, data_out);
    status = data_out[15:0];
  endtask

  task automatic mbist_set_run(logic run, output logic previous);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr(1, {63'h0, run}, data_out);
    previous = data_out[0];
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [3:0] captured;
    logic [63:0] data_out;
    tap_ir(code, captured);
    tap_dr(9, 64'h0B3, data_out);
    if (data_out[8:0] != {8'hB3, 1'b0})
      fail($sformatf("instruction %b: bypass shifted out %b, expected %b", code, data_out[8:0], {8'hB3, 1'b0}));
  endtask

  // Abort a running test, by TRST or by TMS, and check that it stops
  task automatic mbist_abort(bit by_trst);
    logic previous;
    logic [15:0] status;
    mbist_set_run(1'b1, previous);
    repeat (20)
      @(posedge jtag_tck);
    if (by_trst) begin
      @(negedge jtag_tck);
      hold_tap_reset(TAP_RESET_CYCLES);
      tap_idle(1);
    end else begin
      tap_logic_reset();
    end
    mbist_status(status);
    if (status[1:0] != 2'b00)
      fail($sformatf("memory test still active or done after %s: status %h", by_trst ? "jtag_trst_n" : "five TMS",
                     status));
    mbist_set_run(1'b0, previous);
    if (previous != 1'b0)
      fail("MBIST_CTRL.RUN survived a TAP reset");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011, "after the aborted memory test:");
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_cycles(4);
  endtask

  // Set RUN to 0 and stop expecting s_axis_tready low from that Update-DR on
  task automatic mbist_release(output logic previous);
    fork
      mbist_set_run(1'b0, previous);
      begin
        @(negedge jtag_tck iff tap_state == TAP_UPDATE_DR);
        tready_must_be_low = 1'b0;
      end
    join
  endtask

  // Wait until the memory test must have taken the SRAMs
  task automatic wait_mbist_start();
    realtime due;
    due = tap_update_time + MBIST_START_CYCLES * clk_period;
    if ($realtime < due)
      #(due - $realtime);
    tready_must_be_low = 1'b1;
  endtask

  task automatic test_bist();
    logic [3:0] captured;
    logic [63:0] data_out;
    logic [15:0] status;
    logic previous;
    realtime started_at;
    realtime limit;
    bit done;
    load_case("bist");
    power_on();
    run_segment(0, 4000, "group before the memory test");
    wait_cycles(20);
    check_counters("before the memory test");

    note("bist: IDCODE from Test-Logic-Reset");
    tap_idle(1);
    tap_dr(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %h, expected %h", data_out[31:0], IDCODE_VALUE));
    tap_read_idcode("bist");

    note("bist: scans through the pause states");
    tap_ir_paused(IR_IDCODE, captured);
    if (captured != 4'b0101)
      fail($sformatf("paused instruction scan captured %b, expected 0101", captured));
    tap_dr_paused(32, 64'h0, data_out);
    if (data_out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR %h, expected %h", data_out[31:0], IDCODE_VALUE));
    tap_ir(IR_MBIST_CTRL, captured);
    tap_dr_empty();
    tap_dr(1, 64'h0, data_out);
    if (data_out[0] != 1'b0)
      fail("MBIST_CTRL.RUN set by an update without a shift");

    note("bist: BYPASS and unlisted instructions");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0110);

    mbist_status(status);
    if (status != 16'h0000)
      fail($sformatf("MBIST_STATUS before the test %h", status));

    // A header offered once the test must have started is held off, and
    // taken after rst_n has aborted the test with RUN still 1.
    note("bist: rst_n aborts a running test");
    memory_test_window = 1'b1;
    mbist_set_run(1'b1, previous);
    wait_mbist_start();
    play(1);
    wait_cycles(300);
    mbist_status(status);
    if (status[1] != 1'b1)
      fail($sformatf("memory test not active before rst_n: status %h", status));
    if (status[0] != 1'b0)
      fail($sformatf("memory test done about 300 cycles into the march: status %h", status));
    if (status[15:2] != 14'h0000)
      fail($sformatf("FAIL or reserved bits set while the memory test runs: status %h", status));
    if (in_next != field(1, F_STIM_START))
      fail("a header was taken while the memory test held the SRAMs");
    @(negedge clk);
    tready_must_be_low = 1'b0;
    memory_test_window = 1'b0;
    clear_counts();
    hold_core_reset(CORE_RESET_CYCLES);
    wait_sent(4000, "group after the aborted test");
    wait_received(4000, "group after the aborted test");
    account(1);
    wait_cycles(20);
    check_counters("after the aborted test");
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011, "after rst_n with RUN still 1:");

    note("bist: RUN set to 0 and then to 1 restarts March C-");
    memory_test_window = 1'b1;
    mbist_set_run(1'b0, previous);
    if (previous != 1'b1)
      fail("MBIST_CTRL.RUN did not keep 1 across rst_n");
    mbist_set_run(1'b1, previous);
    if (previous != 1'b0)
      fail("MBIST_CTRL.RUN captured 1 before it was set");
    started_at = tap_update_time;
    limit = MBIST_DONE_CYCLES * clk_period;
    wait_mbist_start();
    reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0011, "memory test running:");

    // Poll with data scans only, and place the last capture just after the limit
    tap_ir(IR_MBIST_STATUS, captured);
    done = 1'b0;
    while (!done) begin
      if ($realtime + 24.0 * tck_period > started_at + limit)
        while ($realtime + 3.0 * tck_period < started_at + limit)
          tap_idle(1);
      tap_dr(16, 64'h0, data_out);
      status = data_out[15:0];
      done = status[0];
      if (!status[1])
        fail($sformatf("memory test not active with RUN set: status %h", status));
      if (done && tap_capture_time - started_at < MBIST_MARCH_CYCLES * clk_period)
        fail($sformatf("DONE captured %0.0f ns after Update-DR, before the march could end", tap_capture_time - started_at));
      if (!done && status[15:2] != 14'h0000)
        fail($sformatf("FAIL or reserved bits set while the memory test runs: status %h", status));
      if (!done && tap_capture_time - started_at >= limit) begin
        fail($sformatf("memory test not done %0.0f ns after Update-DR", tap_capture_time - started_at));
        done = 1'b1;
      end
      if (!done && tap_capture_time - started_at > limit / 2.0 && tap_capture_time - started_at < limit / 2.0 + 1500.0)
        reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0011, "memory test half way:");
    end
    note($sformatf("bist: done, status %h", status));
    if (status[13:2] != 12'h000)
      fail($sformatf("memory test FAIL bits %b", status[13:2]));
    if (status[15:14] != 2'b00)
      fail($sformatf("MBIST_STATUS[15:14] %b", status[15:14]));

    // The SRAMs stay held after DONE until RUN falls
    wait_cycles(100);
    mbist_status(status);
    if (status != 16'h0003)
      fail($sformatf("MBIST_STATUS 100 cycles after DONE %h, expected 0003", status));
    mbist_release(previous);
    if (previous != 1'b1)
      fail("MBIST_CTRL.RUN did not capture 1 while set");
    mbist_status(status);
    if (status != 16'h0000)
      fail($sformatf("MBIST_STATUS after RUN was cleared %h", status));
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011, "after the memory test:");

    note("bist: aborted by jtag_trst_n and by five TMS");
    mbist_abort(1'b1);
    mbist_abort(1'b0);

    note("bist: rst_n and traffic after the memory test");
    pulse_core_reset(CORE_RESET_CYCLES);
    memory_test_window = 1'b0;
    clear_counts();
    wait_cycles(4);
    run_segment(2, 4000, "group after the memory test");
    wait_cycles(20);
    check_counters("after the memory test");
  endtask

  // TAP timing run

  // Wait until a number of clk periods after a jtag_tck edge
  task automatic wait_since(realtime edge_time, int cycles);
    realtime due;
    due = edge_time + cycles * clk_period;
    if ($realtime < due)
      #(due - $realtime);
  endtask

  // Set or clear RUN, timing s_axis_tready from the falling edge in Update-DR
  task automatic tap_set_run_timed(logic run, string what);
    logic previous;
    realtime update_edge;
    fork
      mbist_set_run(run, previous);
      begin
        @(negedge jtag_tck iff tap_state == TAP_UPDATE_DR);
        update_edge = $realtime;
        if (run) begin
          if (!s_axis_tready)
            fail($sformatf("%s: s_axis_tready low before RUN was set", what));
          wait_since(update_edge, MBIST_START_CYCLES);
          tready_must_be_low = 1'b1;
        end else begin
          tready_must_be_low = 1'b0;
          wait_since(update_edge, MBIST_START_CYCLES);
          tready_must_be_high = 1'b1;
        end
      end
    join
    if (previous == run)
      fail($sformatf("%s: MBIST_CTRL.RUN captured %b before the update", what, previous));
    if (run) begin
      reg_expect(REG_STATUS, 32'h0000_0010, 32'h0000_0011, {what, ":"});
    end else begin
      reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011, {what, ":"});
      wait_cycles(40);
      tready_must_be_high = 1'b0;
    end
    note($sformatf("tap: %s checked, %0d errors so far", what, error_count));
  endtask

  // Move from Run-Test/Idle into a shift or pause state with MBIST_STATUS selected
  task automatic tap_enter(tap_state_t target);
    logic [3:0] captured;
    logic bit_out;
    bit instruction;
    bit pause;
    instruction = (target == TAP_SHIFT_IR || target == TAP_PAUSE_IR);
    pause = (target == TAP_PAUSE_DR || target == TAP_PAUSE_IR);
    tap_ir(IR_MBIST_STATUS, captured);
    tap_clock(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_clock(1'b1, 1'b0, bit_out);
    tap_clock(1'b0, 1'b0, bit_out);
    repeat (3)
      tap_clock(1'b0, 1'b1, bit_out);
    if (pause) begin
      tap_clock(1'b1, 1'b0, bit_out);
      tap_clock(1'b0, 1'b0, bit_out);
    end

    // Hold TCK low in Pause-DR for a while, as a controller may
    if (target == TAP_PAUSE_DR) begin
      tck_hold_low = 1'b1;
      wait_cycles(150);
      tck_hold_low = 1'b0;
    end
    tap_clock(1'b0, 1'b0, bit_out);
    #1;
    if (tap_state != target)
      fail($sformatf("bench: TAP in %s, expected %s", tap_state.name(), target.name()));
  endtask

  int tck_rises = 0;

  always @(posedge jtag_tck)
    tck_rises++;

  // Five TMS-high cycles from a shift or pause state, then TCK held low in
  // Test-Logic-Reset while the memory test must stop
  task automatic tap_reset_held_low(tap_state_t from);
    logic bit_out;
    logic previous;
    logic [15:0] status;
    realtime reset_edge;
    int rises;
    note($sformatf("tap: five TMS-high cycles from %s, then jtag_tck held low", from.name()));
    tap_set_run_timed(1'b1, $sformatf("RUN set before the reset from %s", from.name()));
    wait_cycles(100);
    tap_enter(from);
    repeat (4)
      tap_clock(1'b1, 1'b0, bit_out);

    // Stop TCK after the falling edge in Test-Logic-Reset
    tready_must_be_low = 1'b0;
    tap_clock(1'b1, 1'b0, bit_out);
    tck_hold_low = 1'b1;
    @(negedge jtag_tck);
    reset_edge = $realtime;
    rises = tck_rises;
    if (tap_state != TAP_RESET)
      fail($sformatf("bench: TAP in %s after five TMS-high cycles", tap_state.name()));
    wait_since(reset_edge, MBIST_START_CYCLES);
    tready_must_be_high = 1'b1;
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011,
               $sformatf("TMS reset from %s with jtag_tck held low:", from.name()));
    wait_cycles(40);
    tready_must_be_high = 1'b0;
    if (tck_rises != rises || jtag_tck)
      fail("bench: jtag_tck ran while it was held low");
    note($sformatf("tap: STATUS read up to %0.0f ns after the falling edge in Test-Logic-Reset, jtag_tck still low",
                   $realtime - reset_edge));
    tck_hold_low = 1'b0;

    // The TAP reads the status and RUN again once TCK runs
    tap_clock(1'b1, 1'b0, bit_out);
    tap_idle(1);
    mbist_status(status);
    if (status != 16'h0000)
      fail($sformatf("MBIST_STATUS after the reset from %s: %h", from.name(), status));
    mbist_set_run(1'b0, previous);
    if (previous != 1'b0)
      fail($sformatf("MBIST_CTRL.RUN still 1 after the reset from %s", from.name()));
    note($sformatf("tap: reset from %s checked, %0d errors so far", from.name(), error_count));
  endtask

  // jtag_trst_n with TCK held low, while the memory test must stop
  task automatic tap_trst_held_low();
    logic previous;
    realtime reset_edge;
    note("tap: jtag_trst_n with jtag_tck held low");
    tap_set_run_timed(1'b1, "RUN set before jtag_trst_n");
    wait_cycles(100);
    tready_must_be_low = 1'b0;
    tck_hold_low = 1'b1;
    wait (!jtag_tck);
    #($urandom_range(1, 20) * 1.0);
    jtag_trst_n = 1'b0;
    reset_edge = $realtime;
    wait_since(reset_edge, MBIST_START_CYCLES);
    tready_must_be_high = 1'b1;
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0011, "jtag_trst_n with jtag_tck held low:");
    wait_cycles(40);
    tready_must_be_high = 1'b0;
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b1;
    tck_hold_low = 1'b0;
    tap_idle(1);
    mbist_set_run(1'b0, previous);
    if (previous != 1'b0)
      fail("MBIST_CTRL.RUN still 1 after jtag_trst_n");
    note($sformatf("tap: jtag_trst_n checked, %0d errors so far", error_count));
  endtask

  // The memory test run goes straight on into these checks, with its own
  // case loaded, the TAP in Run-Test/Idle and its last group counted.
  task automatic test_tap(bit after_bist = 1'b0);
    real rates [2];
    tap_state_t states [4];
    if (after_bist) begin
      note("tap: continuing after the memory test");
    end else begin
      load_case("bist");
      power_on();
      run_segment(0, 4000, "group before the TAP checks");
      wait_cycles(20);
      check_counters("before the TAP checks");
    end
    tap_idle(1);
    memory_test_window = 1'b1;

    // jtag_tck at 1 MHz and at 20 MHz
    rates = '{1000.0, 50.0};
    foreach (rates[i]) begin
      tck_period = rates[i];
      tap_idle(2);
      note($sformatf("tap: RUN set and cleared with jtag_tck at %0.0f ns", tck_period));
      tap_set_run_timed(1'b1, $sformatf("RUN set at %0.0f ns", tck_period));
      wait_cycles(200);
      tap_set_run_timed(1'b0, $sformatf("RUN cleared at %0.0f ns", tck_period));
    end

    states = '{TAP_PAUSE_DR, TAP_SHIFT_DR, TAP_PAUSE_IR, TAP_SHIFT_IR};
    foreach (states[i])
      tap_reset_held_low(states[i]);
    tap_trst_held_low();

    note("tap: rst_n and a group after the memory tests");
    memory_test_window = 1'b0;
    pulse_core_reset(CORE_RESET_CYCLES);
    clear_counts();
    wait_cycles(4);
    run_segment(2, 4000, "group after the TAP checks");
    wait_cycles(20);
    check_counters("after the TAP checks");
  endtask

  // watchdog
  initial begin
    realtime limit;
    #1;
    case (test_name)
      "workload": limit = 30000;
      "cells": limit = 30000;
      "idle_host": limit = 10000;
      "bist": limit = 40000;
      default: limit = 120000;
    endcase
    #(limit * clk_period);
    fail($sformatf("watchdog: run %s still going after %0.0f cycles", test_name, limit));
    finish_run();
  end

  initial begin
    #1;
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, divider phase %0d, clk period %0.3f ns", test_name, seed, phase, clk_period));
    case (test_name)
      "workload": test_workload();
      "cells": test_cells();
      "random": test_random();
      "idle_host": test_idle_host();
      "stall": test_stall();
      "errors": test_errors();
      "axil": test_axil();
      "reset_cross": test_reset_cross();
      "bist": begin
        test_bist();
        test_tap(1'b1);
      end
      "tap": test_tap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

// Top data path unit test

`timescale 1ns / 1ps

module top_datapath_tb;

  import fpe_pkg::*;

  localparam int S = SLOTS;
  localparam int GT = GROUP_TARGETS;
  localparam int LISTS = 80;
  localparam int PART_LATENCY = 22;
  localparam int GROUP_WRITTEN = 4 * S + 6;

  // Queue no more target groups than the target buffer holds
  localparam int QUEUED = 256 / GT < 12 ? 256 / GT : 12;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axil_aresetn = 1'b1;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        jtag_trst_n = 1'b1;

  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  fpe_top dut (.*, .scan_en (1'b0), .scan_mode (1'b0));

  // Clocks: axil_clk is clk divided by two, rising edges in phase
  always #3.571 clk = !clk;

  always @(posedge clk)
    axil_clk <= !axil_clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("top_datapath_tb: ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Expected lists, in the order that they run
  logic [223:0] exp_entry [LISTS][256];
  logic [1:0]   exp_kind [LISTS][256];
  int           exp_count [LISTS];
  logic [95:0]  exp_target [LISTS][GT];
  logic [7:0]   exp_tag [LISTS];
  logic [31:0]  exp_eps2 [LISTS];
  logic [31:0]  eps2_value = 32'h3380_0000;
  logic         exp_dropped [LISTS];
  int           lists_expected = 0;

  // Targets of groups sent but not yet paired
  logic [95:0]  group_target [128][GT];
  logic [7:0]   group_tag [128];
  int           group_head = 0;
  int           group_tail = 0;

  // Input stream beats, {last, data}
  logic [64:0]  beats [$];
  int           gap_percent = 0;
  logic         in_handshake = 1'b0;

  always @(posedge clk)
    in_handshake = s_axis_tvalid && s_axis_tready;

  always @(negedge clk) begin
    if (s_axis_tvalid && in_handshake) begin
      void'(beats.pop_front());
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = beats[0];
    end
  end

  function automatic logic [63:0] header(input int kind, input int tag, input int cells, input int count);
    return {8'hA5, 4'd0, 4'(kind), 8'd0, 8'(tag), 7'd0, 9'(cells), 7'd0, 9'(count)};
  endfunction

  // Send a target packet and remember its group
  task automatic send_targets(input int tag);
    logic [95:0] t0;
    logic [95:0] t1;
    beats.push_back({1'b0, header(1, tag, 0, GT)});
    for (int k = 0; k < GT / 2; k++) begin
      t0 = {$urandom, $urandom, $urandom};
      t1 = {$urandom, $urandom, $urandom};
      group_target[group_tail][2 * k] = t0;
      group_target[group_tail][2 * k + 1] = t1;
      beats.push_back({1'b0, t0[63:0]});
      beats.push_back({1'b0, t1[31:0], t0[95:64]});
      beats.push_back({k == GT / 2 - 1, t1[95:32]});
    end
    group_tag[group_tail] = 8'(tag);
    group_tail++;
  endtask

  // Pair a list with the oldest group in the expectation
  task automatic expect_list(input int tag, input bit dropped);
    if (group_head == group_tail || group_tag[group_head] != 8'(tag))
      fail("test plan pairs a list with no group");
    for (int i = 0; i < GT; i++)
      exp_target[lists_expected][i] = group_target[group_head][i];
    group_head++;
    exp_tag[lists_expected] = 8'(tag);
    exp_eps2[lists_expected] = eps2_value;
    exp_dropped[lists_expected] = dropped;
    exp_count[lists_expected] = 1;
    exp_entry[lists_expected][0] = '0;
    exp_kind[lists_expected][0] = KIND_PARTICLE;
  endtask

  // Send a well-formed list packet
  task automatic send_list(input int tag, input int particles, input int cells);
    logic [223:0] e;
    int n = lists_expected;
    expect_list(tag, 1'b0);
    lists_expected++;
    beats.push_back({particles + cells == 0, header(2, tag, cells, particles)});
    exp_count[n] = particles + cells == 0 ? 1 : particles + cells;
    for (int i = 0; i < particles + cells; i++) begin
      e = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (i < particles)
        e[223:128] = '0;
      exp_entry[n][i] = e;
      exp_kind[n][i] = i < particles ? KIND_PARTICLE : KIND_CELL;
      beats.push_back({1'b0, e[63:0]});
      beats.push_back({i == particles + cells - 1 && i < particles, e[127:64]});
      if (i >= particles) begin
        beats.push_back({1'b0, e[191:128]});
        beats.push_back({i == particles + cells - 1, $urandom, e[223:192]});
      end
    end
  endtask

  // Send raw beats of a malformed packet
  task automatic send_raw(input logic [63:0] head, input int payload, input bit last_at_end);
    beats.push_back({payload == 0 && last_at_end, head});
    for (int i = 0; i < payload; i++)
      beats.push_back({i == payload - 1 && last_at_end, $urandom, $urandom});
  endtask

  // Errors reported to the registers
  logic [3:0] err_seen [$];

  always @(posedge clk) begin
    if (dut.err_valid)
      err_seen.push_back(dut.err_code);
  end

  task automatic expect_errors(input logic [3:0] codes [$]);
    if (err_seen != codes) begin
      fail($sformatf("error codes %p, expected %p", err_seen, codes));
    end
    err_seen.delete();
  endtask

  // Time the first list entry from its buffer read to its first accumulator
  // write. The SRAM samples the read at the edge that sees list_rd_en, and
  // the slot register takes the write at the edge that sees wr_valid.
  localparam int READ_TO_ACCUMULATOR = 24;

  int read_edge = -1;
  int write_edge = -1;

  always @(posedge clk) begin
    if (rst_n && read_edge < 0 && dut.u_bcast.list_rd_en)
      read_edge = cycle;
    if (rst_n && read_edge >= 0 && write_edge < 0 && dut.u_part0.wr_valid)
      write_edge = cycle;
  end

  // Partition model: checks the broadcast and returns one burst a list
  logic [95:0]  next_target [4][S];
  int           targets_seen [4];
  logic [31:0]  next_eps2 [4];
  bit           config_seen [4];
  int           list_index [4];
  int           entry_index [4];
  int           burst_start [4][$];
  int           burst_list [4][$];
  int           burst_cycle [4];
  int           burst_group [4];
  int           prev_entry_cycle = -1000;
  bit           prev_entry_cell = 1'b0;
  int           prev_last_cycle = -1000;
  bit           prev_last_cell = 1'b0;
  int           entries_total = 0;
  int           first_cycle_mark = -1;
  int           last_entry_mark = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        logic [1:0]   kind;
        logic         first;
        logic         last;
        logic [2:0]   slot;
        logic [223:0] data;
        int           n;
        int           i;
        kind = p % 2 == 0 ? dut.west_kind : dut.east_kind;
        first = p % 2 == 0 ? dut.west_first : dut.east_first;
        last = p % 2 == 0 ? dut.west_last : dut.east_last;
        slot = p % 2 == 0 ? dut.west_slot : dut.east_slot;
        data = p % 2 == 0 ? dut.west_data : dut.east_data;
        if (dut.bc_valid[p]) begin
          if (kind == KIND_TARGET) begin
            next_target[p][slot] = data[95:0];
            targets_seen[p]++;
          end else if (kind == KIND_CONFIG) begin
            next_eps2[p] = data[31:0];
            config_seen[p] = 1'b1;
          end else begin
            n = list_index[p];
            i = entry_index[p];
            if (n >= lists_expected) begin
              fail($sformatf("partition %0d got an entry of no list", p));
            end else begin
              if (first != (i == 0))
                fail($sformatf("partition %0d list %0d entry %0d first flag", p, n, i));
              if (first) begin
                if (targets_seen[p] != S || !config_seen[p])
                  fail($sformatf("partition %0d list %0d started with %0d targets", p, n, targets_seen[p]));
                for (int s = 0; s < S; s++) begin
                  if (next_target[p][s] != exp_target[n][p * S + s])
                    fail($sformatf("partition %0d list %0d slot %0d target", p, n, s));
                end
                if (next_eps2[p] != exp_eps2[n])
                  fail($sformatf("partition %0d list %0d softening %h", p, n, next_eps2[p]));
                targets_seen[p] = 0;
                config_seen[p] = 1'b0;
              end
              if (kind != exp_kind[n][i] || data != exp_entry[n][i])
                fail($sformatf("partition %0d list %0d entry %0d data", p, n, i));
              if (last != (i == exp_count[n] - 1))
                fail($sformatf("partition %0d list %0d entry %0d last flag", p, n, i));

              // Check the spacing contract once
              if (p == 0) begin
                if (cycle - prev_entry_cycle < (prev_entry_cell ? 3 * S : S))
                  fail("entry spacing");
                prev_entry_cycle = cycle;
                prev_entry_cell = kind == KIND_CELL;
                entries_total++;
                last_entry_mark = cycle;
                if (last) begin
                  if (cycle - prev_last_cycle < 4 * S + 4)
                    fail("list end spacing");
                  prev_last_cycle = cycle;
                  prev_last_cell = kind == KIND_CELL;
                end
              end

              // Drain this list's sums after a partition-like latency
              if (last) begin
                burst_start[p].push_back(cycle + PART_LATENCY + (kind == KIND_CELL ? 2 * S : 0));
                burst_list[p].push_back(n);
                list_index[p]++;
                entry_index[p] = 0;
              end else begin
                entry_index[p]++;
              end
            end
          end
        end
      end
    end
  end

  // Result return of the partition model, forced onto the drain inputs
  logic [3:0]       model_valid;
  logic [3:0][47:0] model_sum;
  logic [3:0][7:0]  model_exp;
  logic [3:0][2:0]  model_slot;
  logic [3:0][1:0]  model_axis;
  int               model_list [4];

  initial begin
    model_valid = '0;
    for (int p = 0; p < 4; p++)
      burst_cycle[p] = -1;
    force dut.u_drain.rs_valid = model_valid;
    force dut.u_drain.rs_sum = model_sum;
    force dut.u_drain.rs_exp = model_exp;
    force dut.u_drain.rs_slot = model_slot;
    force dut.u_drain.rs_axis = model_axis;
  end

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      model_valid[p] = 1'b0;
      if (burst_cycle[p] < 0 && burst_start[p].size() > 0 && burst_start[p][0] <= cycle) begin
        if (burst_start[p][0] < cycle)
          fail($sformatf("partition %0d drain bursts overlap", p));
        void'(burst_start[p].pop_front());
        burst_group[p] = burst_list[p].pop_front();
        burst_cycle[p] = 0;
      end
      if (burst_cycle[p] >= 0) begin
        model_valid[p] = 1'b1;
        model_slot[p] = 3'(burst_cycle[p] / 3);
        model_axis[p] = 2'(burst_cycle[p] % 3);
        model_sum[p] = {$urandom, $urandom};
        model_exp[p] = 8'($urandom_range(200));
        model_list[p] = burst_group[p];
        burst_cycle[p] = burst_cycle[p] == 3 * S - 1 ? -1 : burst_cycle[p] + 1;
      end
    end
  end

  // Reference conversion of the same components
  logic [3:0]        ref_valid;
  logic [3:0][31:0]  ref_data;
  int                ref_list [3][4];
  int                ref_slot [3][4];
  int                ref_axis [3][4];
  logic [31:0]       exp_result [LISTS][GT][3];

  for (genvar p = 0; p < 4; p++) begin : g_ref
    fpe_fp32 u_ref (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (model_valid[p]),
      .in_sum    (model_sum[p]),
      .in_exp    (model_exp[p]),
      .out_valid (ref_valid[p]),
      .out_data  (ref_data[p])
    );
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ref_valid[p])
        exp_result[ref_list[2][p]][p * S + ref_slot[2][p]][ref_axis[2][p]] = ref_data[p];
      ref_list[2][p] = ref_list[1][p];
      ref_slot[2][p] = ref_slot[1][p];
      ref_axis[2][p] = ref_axis[1][p];
      ref_list[1][p] = ref_list[0][p];
      ref_slot[1][p] = ref_slot[0][p];
      ref_axis[1][p] = ref_axis[0][p];
      ref_list[0][p] = model_list[p];
      ref_slot[0][p] = int'(model_slot[p]);
      ref_axis[0][p] = int'(model_axis[p]);
    end
  end

  // Check when each group is complete in the result buffer
  // Counted from the cycle in which partition 0 returns slot 0's x
  // component, the last result of the group is written in cycle 4S + 6.
  int group_due [$];
  int groups_timed = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (model_valid[0] && model_slot[0] == 3'd0 && model_axis[0] == 2'd0)
        group_due.push_back(cycle + GROUP_WRITTEN);
      if (dut.u_res_buf.group_done) begin
        if (group_due.size() == 0)
          fail("group completed with no result burst");
        else if (group_due[0] != cycle)
          fail($sformatf("group completed %0d cycles after its burst, expected %0d", cycle - group_due[0] + GROUP_WRITTEN, GROUP_WRITTEN));
        if (group_due.size() != 0)
          void'(group_due.pop_front());
        groups_timed++;
      end
    end
  end

  // Output stream checker
  int          stall_percent = 0;
  int          packets_seen = 0;
  logic [63:0] packet [$];
  logic [63:0] held_data;
  bit          held = 1'b0;

  always @(negedge clk)
    m_axis_tready = $urandom_range(99) >= stall_percent;

  task automatic check_packet();
    int n = packets_seen;
    logic [95:0] r0;
    logic [95:0] r1;
    if (packet.size() != 1 + 6 * S) begin
      fail($sformatf("packet %0d has %0d beats", n, packet.size()));
      return;
    end
    if (packet[0] != {8'hA5, 3'b000, exp_dropped[n], 4'd3, 8'd0, exp_tag[n], 23'd0, 9'(GT)})
      fail($sformatf("packet %0d header %h", n, packet[0]));
    for (int k = 0; k < GT / 2; k++) begin
      r0 = {packet[3 * k + 2][31:0], packet[3 * k + 1]};
      r1 = {packet[3 * k + 3], packet[3 * k + 2][63:32]};
      for (int a = 0; a < 3; a++) begin
        if (r0[32 * a +: 32] != exp_result[n][2 * k][a])
          fail($sformatf("packet %0d result %0d axis %0d", n, 2 * k, a));
        if (r1[32 * a +: 32] != exp_result[n][2 * k + 1][a])
          fail($sformatf("packet %0d result %0d axis %0d", n, 2 * k + 1, a));
      end
    end
    packets_seen++;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!m_axis_tvalid || m_axis_tdata != held_data))
        fail("output beat changed under back-pressure");
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      if (m_axis_tvalid && m_axis_tready) begin
        packet.push_back(m_axis_tdata);
        if (m_axis_tlast) begin
          if (packets_seen >= lists_expected)
            fail("packet with no list");
          else
            check_packet();
          packet.delete();
        end
      end
    end
  end

  // Write EPS2 through the register slave
  task automatic write_eps2(input logic [31:0] value);
    @(negedge axil_clk);
    s_axil_awaddr = 12'h010;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do
      @(posedge axil_clk);
    while (!(s_axil_awready && s_axil_wready));
    @(negedge axil_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do
      @(posedge axil_clk);
    while (!s_axil_bvalid);
    eps2_value = value;
  endtask

  // Wait until every expected packet has left
  task automatic drain_all(input string phase);
    int start = cycle;
    while ((packets_seen < lists_expected || beats.size() > 0) && cycle - start < 40000)
      @(posedge clk);
    if (packets_seen != lists_expected)
      fail($sformatf("%s: %0d of %0d packets", phase, packets_seen, lists_expected));
    repeat (20) @(posedge clk);
    $display("top_datapath_tb: %s done, %0d packets so far", phase, packets_seen);
  endtask

  initial begin
    logic [3:0] codes [$];
    int         first_entry;
    int         entries_before;
    int         terms_per_kcycle;

    // Assert every reset with an edge, so that asynchronous resets act
    #1;
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    axil_aresetn = 1'b1;
    jtag_trst_n = 1'b1;
    first_entry = cycle;
    while (!s_axis_tready)
      @(posedge clk);
    $display("top_datapath_tb: input ready %0d cycles after the reset release", cycle - first_entry);
    repeat (10) @(posedge clk);

    // One group with particles and cells
    $display("top_datapath_tb: basic group");
    send_targets(1);
    send_list(1, 5, 3);
    drain_all("basic group");
    $display("top_datapath_tb: buffer read to first accumulator write %0d cycles", write_edge - read_edge);
    if (read_edge < 0 || write_edge < 0 || write_edge - read_edge > READ_TO_ACCUMULATOR)
      fail($sformatf("buffer read to first accumulator write %0d cycles, limit %0d", write_edge - read_edge,
                     READ_TO_ACCUMULATOR));

    // Empty list
    send_targets(2);
    send_list(2, 0, 0);
    drain_all("empty list");

    // Targets ahead of their lists, with a new softening value
    write_eps2(32'h3C00_0000);
    send_targets(3);
    send_targets(4);
    send_targets(5);
    send_list(3, 0, 1);
    send_list(4, 1, 0);
    send_list(5, 7, 2);
    drain_all("targets ahead");
    expect_errors(codes);

    // Malformed packets
    $display("top_datapath_tb: malformed packets");
    send_raw(64'h5A00_0000_0000_0000, 2, 1'b1);
    codes.push_back(4'd1);
    send_raw(header(1, 7, 0, GT - 1), 3, 1'b1);
    codes.push_back(4'd2);
    send_targets(6);
    send_raw(header(2, 8, 0, 1), 2, 1'b1);
    codes.push_back(4'd6);
    send_raw(header(2, 6, 100, 200), 2, 1'b1);
    expect_list(6, 1'b1);
    lists_expected++;
    codes.push_back(4'd2);
    send_raw(header(2, 9, 0, 1), 2, 1'b1);
    codes.push_back(4'd5);
    send_targets(10);
    send_raw(header(2, 10, 0, 3), 3, 1'b1);
    expect_list(10, 1'b1);
    lists_expected++;
    codes.push_back(4'd3);
    send_targets(11);
    send_raw(header(2, 11, 0, 2), 6, 1'b1);
    expect_list(11, 1'b1);
    lists_expected++;
    codes.push_back(4'd4);
    send_raw(header(1, 12, 0, GT), 4, 1'b1);
    codes.push_back(4'd3);
    send_raw(header(1, 13, 0, GT), 6 * S + 2, 1'b1);
    codes.push_back(4'd4);
    send_targets(14);
    send_raw(header(2, 14, 0, 0), 1, 1'b1);
    expect_list(14, 1'b1);
    lists_expected++;
    codes.push_back(4'd4);
    send_targets(15);
    send_list(15, 2, 0);
    drain_all("malformed packets");
    expect_errors(codes);
    codes.delete();

    // Short lists with stalls on both streams
    $display("top_datapath_tb: short lists under back-pressure");
    gap_percent = 20;
    stall_percent = 50;
    for (int g = 0; g < 24; g++) begin
      send_targets(20 + g);
      send_list(20 + g, g % 2, (g + 1) % 2 + (g % 5 == 0 ? 1 : 0));
    end
    drain_all("short lists");

    // Short lists behind queued targets, so that list end spacing binds
    $display("top_datapath_tb: short lists behind queued targets");
    gap_percent = 0;
    stall_percent = 0;
    for (int g = 0; g < QUEUED; g++)
      send_targets(100 + g);
    for (int g = 0; g < QUEUED; g++)
      send_list(100 + g, g % 3 == 1 ? 0 : 1, g % 3 == 0 ? 0 : 1);
    drain_all("queued short lists");

    // Long stall on the output fills the result buffer
    stall_percent = 100;
    for (int g = 0; g < 20; g++) begin
      send_targets(50 + g);
      send_list(50 + g, 1, 0);
    end
    repeat (3000) @(posedge clk);
    stall_percent = 0;
    drain_all("output stall");

    // Sustained particle lists
    $display("top_datapath_tb: sustained particle lists");
    gap_percent = 0;
    for (int g = 0; g < 6; g++) begin
      send_targets(80 + g);
      send_list(80 + g, 256, 0);
    end
    entries_before = entries_total;
    while (entries_total == entries_before)
      @(posedge clk);
    first_entry = prev_entry_cycle;
    entries_before = entries_total - 1;
    drain_all("sustained lists");
    terms_per_kcycle = (entries_total - entries_before) * 4 * S * 1000 / (last_entry_mark - first_entry + S);
    $display("top_datapath_tb: %0d terms per 1000 cycles", terms_per_kcycle);
    if (S == 4 && terms_per_kcycle < 3800)
      fail("throughput below 3800 terms per 1000 cycles");
    expect_errors(codes);
    $display("top_datapath_tb: %0d groups completed %0d cycles after their bursts", groups_timed, GROUP_WRITTEN);

    if (errors == 0)
      $display("top_datapath_tb: PASS");
    else
      $display("top_datapath_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("top_datapath_tb: FAIL by watchdog");
    $finish;
  end

endmodule

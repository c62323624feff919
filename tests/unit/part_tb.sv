// Force partition control testbench

`timescale 1ns / 1ps

module part_tb;

  localparam int SLOTS = fpe_pkg::SLOTS;
  localparam int LAST_GAP = 4 * SLOTS + 4;

  typedef struct {
    logic [2:0]   slot;
    logic [1:0]   pass;
    logic         last;
    logic         is_cell;
    logic [223:0] entry;
    logic [95:0]  tgt;
    logic [31:0]  eps2;
  } term_t;

  typedef struct {
    logic [2:0]  slot;
    logic [47:0] sum [3];
    logic [7:0]  exp;
  } result_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bc_valid = 1'b0;
  logic [1:0]   bc_kind = 2'd0;
  logic         bc_first = 1'b0;
  logic         bc_last = 1'b0;
  logic [2:0]   bc_slot = 3'd0;
  logic [223:0] bc_data = '0;
  logic         rs_valid;
  logic [47:0]  rs_sum;
  logic [7:0]   rs_exp;
  logic [2:0]   rs_slot;
  logic [1:0]   rs_axis;
  logic [1:0]   scan_out;

  fpe_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_first  (bc_first),
    .bc_last   (bc_last),
    .bc_slot   (bc_slot),
    .bc_data   (bc_data),
    .rs_valid  (rs_valid),
    .rs_sum    (rs_sum),
    .rs_exp    (rs_exp),
    .rs_slot   (rs_slot),
    .rs_axis   (rs_axis),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  always #3.571 clk = !clk;

  // Reference state of the slot registers
  logic [95:0]  next_pos [SLOTS];
  logic [95:0]  active_pos [SLOTS];
  logic [31:0]  eps2_next;
  logic [31:0]  eps2_active;
  term_t        terms [$];
  result_t      results [$];
  logic         slot_cleared [SLOTS];
  logic [47:0]  slot_sum [SLOTS][3];
  logic [7:0]   slot_exp [SLOTS];

  int errors = 0;
  int cycle = 0;
  int lists = 0;
  int terms_seen = 0;
  int results_seen = 0;
  int results_timed = 0;
  int entry_cycle = -1;
  int latency = -1;
  int last_cycle = -1000;
  int expect_rs_cycle = -1;
  int last_writes [$];
  int seed = 1;

  task automatic fail(string text);
    errors++;
    $display("part_tb: ERROR at cycle %0d: %s", cycle, text);
    if (errors > 10)
      $fatal(1, "part_tb: too many errors");
  endtask

  // Drive one broadcast cycle
  task automatic drive(logic valid, logic [1:0] kind, logic first, logic last, logic [2:0] slot, logic [223:0] data);
    bc_valid <= valid;
    bc_kind <= kind;
    bc_first <= first;
    bc_last <= last;
    bc_slot <= slot;
    bc_data <= data;
    @(posedge clk);
    bc_valid <= 1'b0;
  endtask

  task automatic idle();
    drive(1'b0, 2'd0, 1'b0, 1'b0, 3'd0, {7{$urandom}});
  endtask

  task automatic target(int slot, logic [95:0] pos);
    next_pos[slot] = pos;
    drive(1'b1, fpe_pkg::KIND_TARGET, 1'b0, 1'b0, 3'(slot), {128'd0, pos});
  endtask

  task automatic config_eps2(logic [31:0] eps2);
    eps2_next = eps2;
    drive(1'b1, fpe_pkg::KIND_CONFIG, 1'b0, 1'b0, 3'd0, {192'd0, eps2});
  endtask

  // Send an entry and queue its terms in issue order
  task automatic entry(logic is_cell, logic first, logic last, logic [223:0] data);
    int passes;
    term_t term;
    passes = is_cell ? 3 : 1;
    if (first) begin
      for (int slot = 0; slot < SLOTS; slot++)
        active_pos[slot] = next_pos[slot];
      eps2_active = eps2_next;
    end
    for (int pass = 0; pass < passes; pass++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        term.slot = 3'(slot);
        term.pass = 2'(pass);
        term.last = last && pass == passes - 1;
        term.is_cell = is_cell;
        term.entry = data;
        term.tgt = active_pos[slot];
        term.eps2 = eps2_active;
        terms.push_back(term);
      end
    end
    if (last) begin
      if (cycle + 1 - last_cycle < LAST_GAP)
        fail("list ends closer than the contract allows");
      last_cycle = cycle + 1;
      lists++;
    end
    drive(1'b1, is_cell ? fpe_pkg::KIND_CELL : fpe_pkg::KIND_PARTICLE, first, last, 3'd0, data);
  endtask

  function automatic logic [223:0] random_entry(logic is_cell);
    logic [223:0] data;
    data = {7{$urandom}};
    if (!is_cell)
      data[223:128] = '0;
    return data;
  endfunction

  // Fill the cycles after an entry with targets, config and idle cycles
  task automatic gap(int cycles, int busy);
    for (int count = 0; count < cycles; count++) begin
      case ($urandom_range(0, 99) < busy ? $urandom_range(0, 3) : 4)
        0, 1, 2: target($urandom_range(0, SLOTS - 1), {$urandom, $urandom, $urandom});
        3: config_eps2($urandom);
        default: idle();
      endcase
    end
  endtask

  task automatic wait_list_gap();
    while (cycle + 1 - last_cycle < LAST_GAP)
      gap(1, 40);
  endtask

  // Send one list of random entries at the contract's tightest spacing or looser
  task automatic random_list(int particles, int cells, int slack, int busy);
    int count;
    logic is_cell;
    count = particles + cells;
    if (count == 0) begin
      wait_list_gap();
      entry(1'b0, 1'b1, 1'b1, '0);
      gap(SLOTS - 1 + $urandom_range(0, slack), busy);
      return;
    end
    for (int index = 0; index < count; index++) begin
      is_cell = index >= particles;
      if (index == count - 1)
        wait_list_gap();
      entry(is_cell, index == 0, index == count - 1, random_entry(is_cell));
      gap((is_cell ? 3 * SLOTS : SLOTS) - 1 + $urandom_range(0, slack), busy);
    end
  endtask

  task automatic load_group();
    for (int slot = 0; slot < SLOTS; slot++)
      target(slot, {$urandom, $urandom, $urandom});
    config_eps2($urandom);
  endtask

  task automatic restart();
    terms.delete();
    results.delete();
    for (int slot = 0; slot < SLOTS; slot++)
      slot_cleared[slot] = 1'b1;
    last_cycle = -1000;
    last_writes.delete();
    expect_rs_cycle = -1;
  endtask

  // Count clock edges
  always @(posedge clk)
    cycle <= cycle + 1;

  // Note when entries are sampled and when their last terms must land
  always @(posedge clk) begin
    if (rst_n && bc_valid && !bc_kind[1]) begin
      if (entry_cycle < 0)
        entry_cycle = cycle;
      if (bc_last)
        last_writes.push_back(cycle + dut.u_pipe.LATENCY + 3 + (bc_kind == fpe_pkg::KIND_CELL ? 2 * SLOTS : 0));
    end
  end

  // Check terms at the pipe input
  always @(posedge clk) begin
    if (rst_n && dut.issue_valid) begin
      terms_seen++;
      if (terms.size() == 0) begin
        fail("term issued with none expected");
      end else begin
        term_t want;
        want = terms.pop_front();
        if (dut.issue_slot != want.slot || dut.issue_pass != want.pass || dut.issue_last != want.last)
          fail($sformatf("term slot %0d pass %0d last %0d, expected %0d %0d %0d", dut.issue_slot, dut.issue_pass,
                         dut.issue_last, want.slot, want.pass, want.last));
        // The quadrupole word holds through particle entries
        if ({dut.issue_src_mass, dut.issue_src_pos} != want.entry[127:0])
          fail("term carries the wrong entry");
        if (want.is_cell && dut.issue_src_quad != want.entry[223:128])
          fail("cell term carries the wrong quadrupole");
        if (dut.issue_tgt_pos != want.tgt)
          fail($sformatf("slot %0d target %h, expected %h", want.slot, dut.issue_tgt_pos, want.tgt));
        if (dut.issue_eps2 != want.eps2)
          fail($sformatf("eps2 %h, expected %h", dut.issue_eps2, want.eps2));
      end
    end
  end

  // Check slot reads and writes around the accumulator
  logic       term_before = 1'b0;
  logic [2:0] slot_before = 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      term_before <= 1'b0;
    end else begin
      term_before <= dut.term_valid;
      slot_before <= dut.term_slot;
      if (dut.term_valid && term_before && dut.term_slot == slot_before)
        fail("two terms of one slot reach the accumulator in adjacent cycles");
      if (dut.term_valid) begin
        logic [47:0] want_x;
        logic [47:0] want_y;
        logic [47:0] want_z;
        logic [7:0]  want_exp;
        int          slot;
        slot = int'(dut.term_slot);
        want_x = slot_cleared[slot] ? '0 : slot_sum[slot][0];
        want_y = slot_cleared[slot] ? '0 : slot_sum[slot][1];
        want_z = slot_cleared[slot] ? '0 : slot_sum[slot][2];
        want_exp = slot_cleared[slot] ? dut.EXP_START : slot_exp[slot];
        if (dut.rd_slot != dut.term_slot || dut.rd_sum_x !== want_x || dut.rd_sum_y !== want_y ||
            dut.rd_sum_z !== want_z || dut.rd_exp !== want_exp)
          fail($sformatf("slot %0d reads %h %h %h %h", slot, dut.rd_sum_x, dut.rd_sum_y, dut.rd_sum_z, dut.rd_exp));
      end
      if (dut.wr_valid) begin
        int slot;
        slot = int'(dut.wr_slot);
        if (latency < 0 && entry_cycle >= 0)
          latency = cycle - entry_cycle + 1;
        slot_cleared[slot] = dut.wr_last;
        slot_sum[slot][0] = dut.wr_sum_x;
        slot_sum[slot][1] = dut.wr_sum_y;
        slot_sum[slot][2] = dut.wr_sum_z;
        slot_exp[slot] = dut.wr_exp;
        if (dut.wr_last && dut.wr_slot == 3'd0) begin
          if (last_writes.size() == 0)
            fail("last write with no list end");
          else if (last_writes.pop_front() != cycle)
            fail("last write of slot 0 out of time");
          if (results.size() == 0)
            expect_rs_cycle = cycle + 2;
        end
        if (dut.wr_last) begin
          result_t result;
          result.slot = dut.wr_slot;
          result.sum[0] = dut.wr_sum_x;
          result.sum[1] = dut.wr_sum_y;
          result.sum[2] = dut.wr_sum_z;
          result.exp = dut.wr_exp;
          results.push_back(result);
        end
      end
    end
  end

  // Check the result return
  int       axis_next = 0;
  int       slot_next = 0;
  logic     result_open = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axis_next = 0;
      slot_next = 0;
      result_open = 1'b0;
    end else if (rs_valid) begin
      if (results.size() == 0) begin
        fail("result with none expected");
      end else begin
        result_t want;
        want = results[0];
        if (int'(rs_slot) != slot_next || int'(want.slot) != slot_next || int'(rs_axis) != axis_next)
          fail($sformatf("result slot %0d axis %0d, expected slot %0d axis %0d", rs_slot, rs_axis, slot_next, axis_next));
        if (rs_sum !== want.sum[axis_next] || rs_exp !== want.exp)
          fail($sformatf("result slot %0d axis %0d is %h %h, expected %h %h", rs_slot, rs_axis, rs_sum, rs_exp,
                         want.sum[axis_next], want.exp));
        results_seen++;
        if (expect_rs_cycle >= 0 && rs_slot == 3'd0 && rs_axis == 2'd0) begin
          if (cycle != expect_rs_cycle)
            fail($sformatf("first result in cycle %0d, expected %0d", cycle, expect_rs_cycle));
          results_timed++;
          expect_rs_cycle = -1;
        end
        result_open = axis_next != 2;
        if (axis_next == 2) begin
          axis_next = 0;
          slot_next = (slot_next + 1) % SLOTS;
          void'(results.pop_front());
        end else begin
          axis_next++;
        end
      end
    end else if (result_open) begin
      fail("gap inside a slot's result");
      result_open = 1'b0;
    end
  end

  task automatic settle();
    repeat (60 + 9 * SLOTS) @(posedge clk);
    if (terms.size() != 0)
      fail($sformatf("%0d terms never issued", terms.size()));
    if (results.size() != 0)
      fail($sformatf("%0d results never returned", results.size()));
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("part_tb: SLOTS %0d, seed %0d", SLOTS, seed);
    restart();
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Run a first list and measure the latency
    $display("part_tb: first list and latency");
    load_group();
    random_list(1, 0, 0, 0);
    settle();
    $display("part_tb: bc input to first accumulator write %0d cycles", latency);
    if (latency != dut.u_pipe.LATENCY + 4 || latency > 21)
      fail($sformatf("latency %0d cycles", latency));

    // Swap targets at the first entry of a list
    $display("part_tb: target swap timing");
    load_group();
    random_list(2, 1, 0, 0);
    for (int slot = 0; slot < SLOTS; slot++)
      target(slot, {$urandom, $urandom, $urandom});
    config_eps2($urandom);
    target(0, {$urandom, $urandom, $urandom});
    wait_list_gap();
    entry(1'b0, 1'b1, 1'b0, random_entry(1'b0));
    target(1, {$urandom, $urandom, $urandom});
    config_eps2($urandom);
    gap(SLOTS - 3, 100);
    entry(1'b1, 1'b0, 1'b1, random_entry(1'b1));
    gap(3 * SLOTS - 1, 100);
    settle();

    // Run lists back to back at the tightest spacing
    $display("part_tb: lists at the contract's spacing");
    for (int count = 0; count < 4; count++)
      random_list(count % 2 == 0 ? 0 : 2, count % 2 == 0 ? 1 : 0, 0, 60);
    random_list(0, 0, 0, 60);
    random_list(3, 3, 0, 60);
    random_list(0, 2, 0, 60);
    random_list(1, 0, 0, 60);
    settle();

    // Run random lists
    $display("part_tb: random lists");
    for (int count = 0; count < 40; count++)
      random_list($urandom_range(0, 4), $urandom_range(0, 3), $urandom_range(0, 1) * $urandom_range(0, 5), 50);
    settle();

    // Reset in the middle of a list, then run one
    $display("part_tb: reset in mid-list");
    random_list(2, 2, 0, 30);
    entry(1'b1, 1'b1, 1'b0, random_entry(1'b1));
    repeat (SLOTS + 5) @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    restart();
    rst_n <= 1'b1;

    // Wait out the partition's own reset release
    repeat (3) @(posedge clk);
    load_group();
    random_list(2, 1, 0, 30);
    settle();

    $display("part_tb: %0d lists, %0d terms, %0d results, %0d groups timed from an idle drain", lists, terms_seen,
             results_seen, results_timed);
    if (results_timed == 0)
      fail("no result timing measured");
    if (errors == 0)
      $display("part_tb: PASS");
    else
      $display("part_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $fatal(1, "part_tb: watchdog");
  end

endmodule

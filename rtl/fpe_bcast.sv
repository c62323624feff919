// Broadcast sequencer and spine pipeline

module fpe_bcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // List buffer
  input  logic [1:0]        list_owned,
  input  logic [1:0]        list_complete,
  input  logic [1:0][8:0]   list_particles,
  input  logic [1:0][7:0]   list_last,
  input  logic [1:0]        list_empty,
  input  logic [1:0][7:0]   list_tag,
  input  logic [1:0][31:0]  list_eps2,
  input  logic [1:0]        list_dropped,
  output logic              list_release,
  output logic              list_release_bank,
  output logic              list_rd_en,
  output logic              list_rd_cell,
  output logic              list_rd_bank,
  output logic [7:0]        list_rd_addr,
  // Word 3 carries 32 reserved bits that only the memory test reads
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]      list_dout,
  // verilator lint_on UNUSEDSIGNAL

  // Target buffer
  output logic              tgt_rd_req,
  input  logic              tgt_rd_grant,
  input  logic [95:0]       tgt_dout,

  // Result buffer
  input  logic              res_room,
  output logic              res_window,
  output logic              res_reserve,
  output logic [7:0]        res_tag,
  output logic              res_dropped,

  // Term count
  output logic              terms_valid,
  output logic [15:0]       terms_add,

  // Partitions, west pair (0 and 2) and east pair (1 and 3)
  output logic [3:0]        bc_valid,
  output logic [1:0]        west_kind,
  output logic              west_first,
  output logic              west_last,
  output logic [2:0]        west_slot,
  output logic [223:0]      west_data,
  output logic [1:0]        east_kind,
  output logic              east_first,
  output logic              east_last,
  output logic [2:0]        east_slot,
  output logic [223:0]      east_data
);

  localparam int SLOTS = fpe_pkg::SLOTS;
  localparam int PARTICLE_GAP = SLOTS;
  localparam int CELL_GAP = 3 * SLOTS;
  localparam int LAST_GAP = 4 * SLOTS + 4;
  localparam int DRAIN_GAP = 2 * SLOTS;
  localparam int SINCE_MAX = LAST_GAP + DRAIN_GAP;
  localparam int WAIT_BITS = $clog2(CELL_GAP);
  localparam int SINCE_BITS = $clog2(SINCE_MAX + 1);

  // Sequencer state
  logic                  run;
  logic                  run_bank;
  logic [7:0]            entry;
  logic                  next_bank;
  logic [WAIT_BITS-1:0]  wait_count;
  logic [SINCE_BITS-1:0] since_last;
  logic                  last_cell;
  logic [1:0]            prep_part;
  logic [2:0]            prep_slot;
  logic                  targets_done;
  logic                  config_done;

  // Issue decision
  logic                  run_cell;
  logic                  run_last;
  logic                  start_cell;
  logic                  start_last;
  logic                  start_ready;
  logic                  run_gap_ok;
  logic                  start_gap_ok;
  logic                  entry_issue;
  logic                  start_issue;
  logic                  issue;
  logic                  issue_cell;
  logic                  issue_last;
  logic                  last_target;
  logic                  targets_next;
  logic                  want_config;
  logic                  want_target;

  // Read command
  logic                  cmd_entry;
  logic                  cmd_config;
  logic                  cmd_zero;
  logic                  cmd_cell;
  logic                  cmd_first;
  logic                  cmd_last;
  logic                  cmd_bank;
  logic [7:0]            cmd_addr;

  // Command beside the SRAM read and its capture
  logic                  p1_entry;
  logic                  p1_target;
  logic                  p1_config;
  logic                  p1_zero;
  logic                  p1_cell;
  logic                  p1_first;
  logic                  p1_last;
  logic                  p1_bank;
  logic [1:0]            p1_part;
  logic [2:0]            p1_slot;
  logic                  p2_entry;
  logic                  p2_target;
  logic                  p2_config;
  logic                  p2_zero;
  logic                  p2_cell;
  logic                  p2_first;
  logic                  p2_last;
  logic                  p2_bank;
  logic [1:0]            p2_part;
  logic [2:0]            p2_slot;

  // Stage A
  logic                  select_a;
  logic                  select_b;
  logic                  quad_a;
  logic                  quad_b;
  logic [31:0]           config_eps2;
  logic [223:0]          a_next;
  logic [3:0]            a_valid;
  logic [1:0]            a_kind;
  logic                  a_first;
  logic                  a_last;
  logic [2:0]            a_slot;

  // Data clock gates
  logic                  low_next;
  logic                  quad_next;
  logic                  a_low_live;
  logic                  a_quad_live;
  logic                  b_low_live;
  logic                  b_quad_live;
  logic                  a_low_clk;
  logic                  a_quad_clk;
  logic                  b_low_clk;
  logic                  b_quad_clk;
  logic [127:0]          a_low;
  logic [95:0]           a_quad;
  logic [127:0]          west_low;
  logic [95:0]           west_quad;
  logic [127:0]          east_low;
  logic [95:0]           east_quad;

  // Contract checks
  logic                  out_entry;
  logic                  out_cell;
  logic [SINCE_BITS-1:0] check_entry_gap;
  logic                  check_entry_cell;
  logic [SINCE_BITS-1:0] check_last_gap;
  logic                  check_last_cell;

  // Decode the running list and the next one
  assign run_cell = {1'b0, entry} >= list_particles[run_bank];
  assign run_last = entry == list_last[run_bank];
  assign start_cell = !list_empty[next_bank] && list_particles[next_bank] == 9'd0;
  assign start_last = list_empty[next_bank] || list_last[next_bank] == 8'd0;
  assign start_ready = list_owned[next_bank] && list_complete[next_bank] && targets_done && config_done && res_room;

  // Space the last entries of lists
  // A list that ends with a cell drains 2S cycles later than one that ends
  // with a particle. The extra gap keeps the drain bursts of two groups
  // 4S+4 cycles apart, which the drain staging is sized for.
  assign run_gap_ok = !run_last || since_last >= SINCE_BITS'(LAST_GAP + (last_cell && !run_cell ? DRAIN_GAP : 0));
  assign start_gap_ok = !start_last || since_last >= SINCE_BITS'(LAST_GAP + (last_cell && !start_cell ? DRAIN_GAP : 0));

  // Pick the entry, target or config for this cycle
  assign entry_issue = run && wait_count == '0 && run_gap_ok;
  assign start_issue = !run && wait_count == '0 && start_ready && start_gap_ok;
  assign issue = entry_issue || start_issue;
  assign issue_cell = run ? run_cell : start_cell;
  assign issue_last = run ? run_last : start_last;

  assign last_target = prep_part == 2'd3 && prep_slot == 3'(SLOTS - 1);
  assign targets_next = targets_done || (tgt_rd_req && tgt_rd_grant && last_target);
  assign want_config = list_owned[next_bank] && !config_done && !issue;
  assign want_target = list_owned[next_bank] && !targets_next && !issue && !want_config;

  // Reserve the result room of the group as its list starts
  // The window is the registered part of the start condition, early enough
  // for the result buffer's clock gates.
  assign res_window = !run && targets_done && config_done;
  assign res_reserve = start_issue;
  assign res_tag = list_tag[next_bank];
  assign res_dropped = list_dropped[next_bank];

  // Step the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_bank <= 1'b0;
      entry <= 8'd0;
      next_bank <= 1'b0;
      wait_count <= '0;
      since_last <= SINCE_BITS'(SINCE_MAX);
      last_cell <= 1'b0;
      prep_part <= 2'd0;
      prep_slot <= 3'd0;
      targets_done <= 1'b0;
      config_done <= 1'b0;
    end else begin
      if (issue)
        wait_count <= WAIT_BITS'(issue_cell ? CELL_GAP - 1 : PARTICLE_GAP - 1);
      else if (wait_count != '0)
        wait_count <= wait_count - 1'b1;

      if (issue && issue_last) begin
        since_last <= SINCE_BITS'(1);
        last_cell <= issue_cell;
      end else if (since_last != SINCE_BITS'(SINCE_MAX)) begin
        since_last <= since_last + 1'b1;
      end

      if (start_issue) begin
        run <= !start_last;
        run_bank <= next_bank;
        entry <= 8'd1;
        next_bank <= !next_bank;
      end else if (entry_issue) begin
        run <= !run_last;
        entry <= entry + 8'd1;
      end

      if (start_issue) begin
        prep_part <= 2'd0;
        prep_slot <= 3'd0;
        targets_done <= 1'b0;
        config_done <= 1'b0;
      end else begin
        if (want_config)
          config_done <= 1'b1;
        if (tgt_rd_req && tgt_rd_grant) begin
          targets_done <= last_target;
          if (prep_slot == 3'(SLOTS - 1)) begin
            prep_slot <= 3'd0;
            prep_part <= prep_part + 2'd1;
          end else begin
            prep_slot <= prep_slot + 3'd1;
          end
        end
      end
    end
  end

  // Register the read command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_entry <= 1'b0;
      cmd_config <= 1'b0;
      tgt_rd_req <= 1'b0;
    end else begin
      cmd_entry <= issue;
      cmd_config <= want_config;
      tgt_rd_req <= want_target;
    end
  end

  always_ff @(posedge clk) begin
    cmd_zero <= start_issue && list_empty[next_bank];
    cmd_cell <= issue_cell;
    cmd_first <= start_issue;
    cmd_last <= issue_last;
    cmd_bank <= issue && run ? run_bank : next_bank;
    cmd_addr <= run ? entry : 8'd0;
  end

  assign list_rd_en = cmd_entry && !cmd_zero;
  assign list_rd_cell = cmd_cell;
  assign list_rd_bank = cmd_bank;
  assign list_rd_addr = cmd_addr;
  assign list_release = cmd_entry && cmd_last;
  assign list_release_bank = cmd_bank;

  // Count the terms of every entry
  assign terms_valid = cmd_entry;
  assign terms_add = cmd_cell ? 16'(12 * SLOTS) : 16'(4 * SLOTS);

  // Follow the command through the SRAM read and capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_entry <= 1'b0;
      p1_target <= 1'b0;
      p1_config <= 1'b0;
      p2_entry <= 1'b0;
      p2_target <= 1'b0;
      p2_config <= 1'b0;
    end else begin
      p1_entry <= cmd_entry;
      p1_target <= tgt_rd_req && tgt_rd_grant;
      p1_config <= cmd_config;
      p2_entry <= p1_entry;
      p2_target <= p1_target;
      p2_config <= p1_config;
    end
  end

  always_ff @(posedge clk) begin
    p1_zero <= cmd_zero;
    p1_cell <= cmd_cell;
    p1_first <= cmd_first;
    p1_last <= cmd_last;
    p1_bank <= cmd_bank;
    p1_part <= prep_part;
    p1_slot <= prep_slot;
    p2_zero <= p1_zero;
    p2_cell <= p1_cell;
    p2_first <= p1_first;
    p2_last <= p1_last;
    p2_bank <= p1_bank;
    p2_part <= p1_part;
    p2_slot <= p1_slot;
  end

  // Select the bank, target or softening for stage A
  // Particles and empty lists select no quadrupole word, so those bits are
  // zero without a separate clear.
  assign select_a = p2_entry && !p2_zero && !p2_bank;
  assign select_b = p2_entry && !p2_zero && p2_bank;
  assign quad_a = select_a && p2_cell;
  assign quad_b = select_b && p2_cell;
  assign config_eps2 = list_eps2[p2_bank];

  always_comb begin
    a_next[31:0] = ({32{select_a}} & list_dout[31:0])
                 | ({32{select_b}} & list_dout[287:256])
                 | ({32{p2_target}} & tgt_dout[31:0])
                 | ({32{p2_config}} & config_eps2);
    a_next[63:32] = ({32{select_a}} & list_dout[63:32])
                  | ({32{select_b}} & list_dout[319:288])
                  | ({32{p2_target}} & tgt_dout[63:32]);
    a_next[95:64] = ({32{select_a}} & list_dout[95:64])
                  | ({32{select_b}} & list_dout[351:320])
                  | ({32{p2_target}} & tgt_dout[95:64]);
    a_next[127:96] = ({32{select_a}} & list_dout[127:96])
                   | ({32{select_b}} & list_dout[383:352]);
    a_next[191:128] = ({64{quad_a}} & list_dout[191:128])
                    | ({64{quad_b}} & list_dout[447:384]);
    a_next[223:192] = ({32{quad_a}} & list_dout[223:192])
                    | ({32{quad_b}} & list_dout[479:448]);
  end

  // Stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 4'd0;
      a_kind <= fpe_pkg::KIND_PARTICLE;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_slot <= 3'd0;
    end else begin
      for (int p = 0; p < 4; p++)
        a_valid[p] <= p2_entry || p2_config || (p2_target && p2_part == 2'(p));
      if (p2_target)
        a_kind <= fpe_pkg::KIND_TARGET;
      else if (p2_config)
        a_kind <= fpe_pkg::KIND_CONFIG;
      else if (p2_cell)
        a_kind <= fpe_pkg::KIND_CELL;
      else
        a_kind <= fpe_pkg::KIND_PARTICLE;
      a_first <= p2_entry && p2_first;
      a_last <= p2_entry && p2_last;
      a_slot <= p2_slot;
    end
  end

  // Track which data groups can hold anything but zero
  // The low words carry entries, targets and the softening, the quadrupole
  // words only cells. A group whose next value and present value are both
  // zero skips the load, which leaves the stage as it would have been, so
  // a particle-only list never clocks the quadrupole words. The flags reset
  // to 1, so that the first loads after a reset clear both stages.
  assign low_next = select_a || select_b || p2_target || p2_config;
  assign quad_next = quad_a || quad_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_low_live <= 1'b1;
      a_quad_live <= 1'b1;
      b_low_live <= 1'b1;
      b_quad_live <= 1'b1;
    end else begin
      a_low_live <= low_next;
      a_quad_live <= quad_next;
      b_low_live <= a_low_live;
      b_quad_live <= a_quad_live;
    end
  end

  fpe_clkgate u_a_low_gate (
    .clk     (clk),
    .en      (low_next || a_low_live),
    .test_en (scan_en),
    .gclk    (a_low_clk)
  );

  fpe_clkgate u_a_quad_gate (
    .clk     (clk),
    .en      (quad_next || a_quad_live),
    .test_en (scan_en),
    .gclk    (a_quad_clk)
  );

  fpe_clkgate u_b_low_gate (
    .clk     (clk),
    .en      (a_low_live || b_low_live),
    .test_en (scan_en),
    .gclk    (b_low_clk)
  );

  fpe_clkgate u_b_quad_gate (
    .clk     (clk),
    .en      (a_quad_live || b_quad_live),
    .test_en (scan_en),
    .gclk    (b_quad_clk)
  );

  always_ff @(posedge a_low_clk)
    a_low <= a_next[127:0];

  always_ff @(posedge a_quad_clk)
    a_quad <= a_next[223:128];


  // Stage B, one register cluster for each partition pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 4'd0;
      west_kind <= fpe_pkg::KIND_PARTICLE;
      west_first <= 1'b0;
      west_last <= 1'b0;
      west_slot <= 3'd0;
      east_kind <= fpe_pkg::KIND_PARTICLE;
      east_first <= 1'b0;
      east_last <= 1'b0;
      east_slot <= 3'd0;
    end else begin
      bc_valid <= a_valid;
      west_kind <= a_kind;
      west_first <= a_first;
      west_last <= a_last;
      west_slot <= a_slot;
      east_kind <= a_kind;
      east_first <= a_first;
      east_last <= a_last;
      east_slot <= a_slot;
    end
  end

  always_ff @(posedge b_low_clk) begin
    west_low <= a_low;
    east_low <= a_low;
  end

  always_ff @(posedge b_quad_clk) begin
    west_quad <= a_quad;
    east_quad <= a_quad;
  end

  assign west_data = {west_quad, west_low};
  assign east_data = {east_quad, east_low};

  // Broadcast contract at the read command
  // verilator lint_off SYNCASYNCNET
  start_prepared: assert property (@(posedge clk) disable iff (!rst_n) start_issue |-> targets_done && config_done);
  start_room: assert property (@(posedge clk) disable iff (!rst_n) start_issue |-> res_room);
  one_command: assert property (@(posedge clk) disable iff (!rst_n) $onehot0({cmd_entry, cmd_config, tgt_rd_req}));

  // Spacing contract at the partition ports
  assign out_entry = bc_valid[0] && (west_kind == fpe_pkg::KIND_PARTICLE || west_kind == fpe_pkg::KIND_CELL);
  assign out_cell = west_kind == fpe_pkg::KIND_CELL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_entry_gap <= SINCE_BITS'(SINCE_MAX);
      check_entry_cell <= 1'b0;
      check_last_gap <= SINCE_BITS'(SINCE_MAX);
      check_last_cell <= 1'b0;
    end else begin
      if (out_entry) begin
        check_entry_gap <= SINCE_BITS'(1);
        check_entry_cell <= out_cell;
      end else if (check_entry_gap != SINCE_BITS'(SINCE_MAX)) begin
        check_entry_gap <= check_entry_gap + 1'b1;
      end
      if (out_entry && west_last) begin
        check_last_gap <= SINCE_BITS'(1);
        check_last_cell <= out_cell;
      end else if (check_last_gap != SINCE_BITS'(SINCE_MAX)) begin
        check_last_gap <= check_last_gap + 1'b1;
      end
    end
  end

  entry_gap: assert property (@(posedge clk) disable iff (!rst_n)
    out_entry |-> check_entry_gap >= SINCE_BITS'(check_entry_cell ? CELL_GAP : PARTICLE_GAP));
  last_gap: assert property (@(posedge clk) disable iff (!rst_n)
    out_entry && west_last |-> check_last_gap >= SINCE_BITS'(LAST_GAP + (check_last_cell && !out_cell ? DRAIN_GAP : 0)));
  // verilator lint_on SYNCASYNCNET

endmodule

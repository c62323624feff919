// Input stream, packet decode and gearboxes

module fpe_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        ctrl_enable,
  input  logic [31:0] eps2,
  input  logic        bist_active,
  output logic        core_ready,
  output logic        err_valid,
  output logic [3:0]  err_code,

  // Header cycle, for the buffers' clock gates
  output logic        header,

  // List buffer
  output logic        list_alloc,
  output logic [7:0]  list_tag,
  output logic [31:0] list_eps2,
  output logic [8:0]  list_particles,
  output logic [7:0]  list_last,
  output logic        list_empty,
  output logic        list_dropped,
  output logic        list_close,
  output logic        list_abort,
  input  logic        list_fill_free,
  output logic        list_wr_en,
  output logic [1:0]  list_wr_word,
  output logic [7:0]  list_wr_addr,
  output logic [63:0] list_wr_data,

  // Target buffer
  output logic        tgt_wr_en,
  output logic [95:0] tgt_wr_data,
  output logic        tgt_commit,
  output logic        tgt_rollback,
  input  logic        tgt_room,
  output logic        tgt_tag_write,
  output logic [7:0]  tgt_tag,
  output logic        tgt_pair,
  input  logic [7:0]  tgt_head_tag,
  input  logic        tgt_waiting
);

  localparam int GROUP_TARGETS = fpe_pkg::GROUP_TARGETS;
  localparam int PAIRS = GROUP_TARGETS / 2;
  localparam int PAIR_BITS = $clog2(PAIRS + 1);

  localparam logic [3:0] ERR_HEADER = 4'd1;
  localparam logic [3:0] ERR_COUNT = 4'd2;
  localparam logic [3:0] ERR_SHORT = 4'd3;
  localparam logic [3:0] ERR_LONG = 4'd4;
  localparam logic [3:0] ERR_NO_GROUP = 4'd5;
  localparam logic [3:0] ERR_TAG = 4'd6;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LIST,
    TARGETS,
    DISCARD
  } state_t;

  state_t                state;
  state_t                header_next;
  logic                  ready_q;
  logic                  accept;
  logic                  beat_clk;
  logic                  softening_en;
  logic                  softening_clk;

  logic [63:0]           in_data;
  logic [63:0]           hold;
  logic                  in_last;
  logic [31:0]           eps2_hold;

  logic                  magic_ok;
  logic [3:0]            head_kind;
  logic [7:0]            head_tag;
  logic [8:0]            head_cells;
  logic [8:0]            head_count;
  logic [9:0]            head_total;
  logic                  head_matched;
  logic                  header_error;
  logic [3:0]            header_code;
  logic                  header_alloc;
  logic                  header_normal;
  logic                  header_targets;

  logic [8:0]            particles_left;
  logic [8:0]            cells_left;
  logic [7:0]            entry;
  logic [1:0]            word;
  logic                  entry_particle;
  logic                  entry_done;
  logic                  list_final;

  logic [1:0]            phase;
  logic [PAIR_BITS-1:0]  pairs_left;
  logic                  group_final;

  logic                  list_write_q;
  logic [7:0]            write_entry_q;
  logic [1:0]            write_word_q;
  logic                  tgt_write_q;
  logic                  tgt_second_q;
  logic                  close_q;
  logic                  abort_q;
  logic                  commit_q;
  logic                  rollback_q;
  logic                  err_valid_q;
  logic [3:0]            err_code_q;

  // Raise ready from the cycle after the core reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  assign core_ready = ready_q && !bist_active;

  // Hold off headers while disabled and while a header is decoded
  always_comb begin
    s_axis_tready = 1'b0;
    if (core_ready) begin
      case (state)
        IDLE:    s_axis_tready = ctrl_enable;
        HEADER:  s_axis_tready = 1'b0;
        default: s_axis_tready = 1'b1;
      endcase
    end
  end

  assign accept = s_axis_tvalid && s_axis_tready;

  // Gate the beat registers to accepted beats
  fpe_clkgate u_beat_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  // Register the accepted beat and the one before it
  always_ff @(posedge beat_clk) begin
    if (accept) begin
      in_data <= s_axis_tdata;
      hold <= in_data;
    end
  end

  // Take the softening as a packet starts
  assign softening_en = accept && state == IDLE;

  fpe_clkgate u_softening_gate (
    .clk     (clk),
    .en      (softening_en),
    .test_en (scan_en),
    .gclk    (softening_clk)
  );

  always_ff @(posedge softening_clk) begin
    if (softening_en)
      eps2_hold <= eps2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_last <= 1'b0;
    else if (accept)
      in_last <= s_axis_tlast;
  end

  // Decode the header
  assign magic_ok = in_data[63:56] == 8'hA5;
  assign head_kind = in_data[51:48];
  assign head_tag = in_data[39:32];
  assign head_cells = in_data[24:16];
  assign head_count = in_data[8:0];
  assign head_total = {1'b0, head_count} + {1'b0, head_cells};
  assign head_matched = tgt_waiting && head_tag == tgt_head_tag;

  // Check the header in code order
  // A list waits for a free bank before any list check, so that a group
  // whose list is replaced by an empty one always finds a bank.
  always_comb begin
    header_next = HEADER;
    header_error = 1'b0;
    header_code = ERR_HEADER;
    header_alloc = 1'b0;
    header_normal = 1'b0;
    header_targets = 1'b0;
    if (state == HEADER) begin
      if (!magic_ok || (head_kind != 4'd1 && head_kind != 4'd2)) begin
        header_error = 1'b1;
        header_code = ERR_HEADER;
        header_next = in_last ? IDLE : DISCARD;
      end else if (head_kind == 4'd1) begin
        if (head_count != 9'(GROUP_TARGETS)) begin
          header_error = 1'b1;
          header_code = ERR_COUNT;
          header_next = in_last ? IDLE : DISCARD;
        end else if (in_last) begin
          header_error = 1'b1;
          header_code = ERR_SHORT;
          header_next = IDLE;
        end else if (tgt_room) begin
          header_targets = 1'b1;
          header_next = TARGETS;
        end
      end else if (list_fill_free) begin
        if (head_total > 10'd256) begin
          header_error = 1'b1;
          header_code = ERR_COUNT;
          header_alloc = head_matched;
          header_next = in_last ? IDLE : DISCARD;
        end else if (!tgt_waiting) begin
          header_error = 1'b1;
          header_code = ERR_NO_GROUP;
          header_next = in_last ? IDLE : DISCARD;
        end else if (!head_matched) begin
          header_error = 1'b1;
          header_code = ERR_TAG;
          header_next = in_last ? IDLE : DISCARD;
        end else if (head_total == 10'd0) begin
          header_error = !in_last;
          header_code = ERR_LONG;
          header_alloc = 1'b1;
          header_next = in_last ? IDLE : DISCARD;
        end else if (in_last) begin
          header_error = 1'b1;
          header_code = ERR_SHORT;
          header_alloc = 1'b1;
          header_next = IDLE;
        end else begin
          header_alloc = 1'b1;
          header_normal = 1'b1;
          header_next = LIST;
        end
      end
    end
  end

  // Pair the list with the oldest waiting group and take a bank
  assign tgt_pair = header_alloc;
  assign list_alloc = header_alloc;
  assign list_tag = head_tag;
  assign list_eps2 = eps2_hold;
  assign list_particles = head_count;
  assign list_last = 8'(head_total - 10'd1);
  assign list_empty = !header_normal;
  assign list_dropped = header_error;

  // Open the target group at the tail of the tag queue
  assign header = state == HEADER;
  assign tgt_tag_write = header_targets;
  assign tgt_tag = head_tag;

  // Locate the beat inside the list
  assign entry_particle = particles_left != 9'd0;
  assign entry_done = entry_particle ? word == 2'd1 : word == 2'd3;
  assign list_final = entry_done && (entry_particle ? particles_left == 9'd1 && cells_left == 9'd0 : cells_left == 9'd1);

  // Locate the beat inside the target group
  assign group_final = phase == 2'd2 && pairs_left == PAIR_BITS'(1);

  // Step the packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      particles_left <= 9'd0;
      cells_left <= 9'd0;
      entry <= 8'd0;
      word <= 2'd0;
      phase <= 2'd0;
      pairs_left <= '0;
      list_write_q <= 1'b0;
      tgt_write_q <= 1'b0;
      tgt_second_q <= 1'b0;
      close_q <= 1'b0;
      abort_q <= 1'b0;
      commit_q <= 1'b0;
      rollback_q <= 1'b0;
      err_valid_q <= 1'b0;
      err_code_q <= 4'd0;
    end else begin
      list_write_q <= 1'b0;
      tgt_write_q <= 1'b0;
      close_q <= 1'b0;
      abort_q <= 1'b0;
      commit_q <= 1'b0;
      rollback_q <= 1'b0;
      err_valid_q <= header_error;
      if (header_error)
        err_code_q <= header_code;

      case (state)
        IDLE: begin
          if (accept)
            state <= HEADER;
        end

        HEADER: begin
          state <= header_next;
          particles_left <= head_count;
          cells_left <= head_cells;
          entry <= 8'd0;
          word <= 2'd0;
          phase <= 2'd0;
          pairs_left <= PAIR_BITS'(PAIRS);
        end

        LIST: begin
          if (accept) begin
            list_write_q <= 1'b1;
            if (s_axis_tlast && !list_final) begin
              err_valid_q <= 1'b1;
              err_code_q <= ERR_SHORT;
              abort_q <= 1'b1;
              state <= IDLE;
            end else if (list_final && !s_axis_tlast) begin
              err_valid_q <= 1'b1;
              err_code_q <= ERR_LONG;
              abort_q <= 1'b1;
              state <= DISCARD;
            end else if (list_final) begin
              close_q <= 1'b1;
              state <= IDLE;
            end
            if (entry_done) begin
              word <= 2'd0;
              entry <= entry + 8'd1;
              if (entry_particle)
                particles_left <= particles_left - 9'd1;
              else
                cells_left <= cells_left - 9'd1;
            end else begin
              word <= word + 2'd1;
            end
          end
        end

        TARGETS: begin
          if (accept) begin
            tgt_write_q <= phase != 2'd0;
            tgt_second_q <= phase == 2'd2;
            if (s_axis_tlast && !group_final) begin
              err_valid_q <= 1'b1;
              err_code_q <= ERR_SHORT;
              rollback_q <= 1'b1;
              state <= IDLE;
            end else if (group_final && !s_axis_tlast) begin
              err_valid_q <= 1'b1;
              err_code_q <= ERR_LONG;
              rollback_q <= 1'b1;
              state <= DISCARD;
            end else if (group_final) begin
              commit_q <= 1'b1;
              state <= IDLE;
            end
            if (phase == 2'd2) begin
              phase <= 2'd0;
              pairs_left <= pairs_left - 1'b1;
            end else begin
              phase <= phase + 2'd1;
            end
          end
        end

        default: begin
          if (accept && s_axis_tlast)
            state <= IDLE;
        end
      endcase
    end
  end

  // Note the list word of the beat
  always_ff @(posedge beat_clk) begin
    if (accept) begin
      write_entry_q <= entry;
      write_word_q <= word;
    end
  end

  // Write the list entry word by word
  // Beat k of an entry is word k of the buffer entry, so the 64-to-224
  // gearbox needs no register of its own.
  assign list_wr_en = list_write_q;
  assign list_wr_word = write_word_q;
  assign list_wr_addr = write_entry_q;
  assign list_wr_data = in_data;
  assign list_close = (header_alloc && !header_normal) || close_q;
  assign list_abort = abort_q;

  // Assemble targets 2k and 2k+1 from three beats
  assign tgt_wr_en = tgt_write_q;
  assign tgt_wr_data = tgt_second_q ? {in_data, hold[63:32]} : {in_data[31:0], hold};
  assign tgt_commit = commit_q;
  assign tgt_rollback = rollback_q;

  assign err_valid = err_valid_q;
  assign err_code = err_code_q;

endmodule

// JTAG test access port

module fpe_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic        mbist_active,
  input  logic [11:0] mbist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1F9E_0001;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        run_q;
  logic        tdo_q;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic [13:0] status_sync;

  // State transitions
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
    end
  end

  // IEEE 1149.1 updates on the falling edge in Update-IR and resets the
  // test logic on the falling edge in Test-Logic-Reset. The state register
  // changes on the rising edge, so it is stable at the falling one.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Every other code selects BYPASS
  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_ctrl = (ir_q == IR_MBIST_CTRL);
  assign select_status = (ir_q == IR_MBIST_STATUS);

  // Bring the memory test status into tck
  fpe_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({mbist_fail, mbist_active, mbist_done}),
    .q     (status_sync)
  );

  // Data registers share one shift register
  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_ctrl) begin
      dr_capture = {31'd0, run_q};
    end else if (select_status) begin
      dr_capture = {18'd0, status_sync};
    end else begin
      dr_capture = 32'd0;
    end
  end

  // Shift TDI in at the length of the selected register
  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = jtag_tdi;
    end else if (select_status) begin
      dr_shifted[15] = jtag_tdi;
    end else begin
      dr_shifted[0] = jtag_tdi;
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // MBIST_CTRL, updated on the falling edge in Update-DR and cleared on the
  // falling edge in Test-Logic-Reset
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && select_ctrl) begin
      run_q <= dr_shift_q[0];
    end
  end

  assign mbist_run = run_q;

  // Drive TDO on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule

// TAP unit test

`timescale 1ns / 1ps

module ctrl_tap_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // half periods at 20 MHz and 1 MHz
  localparam real FAST_HALF = 25.0;
  localparam real SLOW_HALF = 500.0;

  real tck_half = FAST_HALF;

  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b1;
  logic        jtag_tdo;
  logic        mbist_run;
  logic        mbist_done = 1'b0;
  logic        mbist_active = 1'b0;
  logic [11:0] mbist_fail = 12'd0;

  int errors = 0;
  logic tdo_free = 1'b0;

  fpe_tap dut (
    .jtag_tck     (jtag_tck),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_trst_n  (jtag_trst_n),
    .jtag_tdo     (jtag_tdo),
    .mbist_run    (mbist_run),
    .mbist_done   (mbist_done),
    .mbist_active (mbist_active),
    .mbist_fail   (mbist_fail)
  );

  // Check one value
  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ctrl_tap_tb: FAIL %s: got %h, expected %h", what, seen, expected);
      errors++;
    end else begin
      $display("ctrl_tap_tb: %s = %h", what, seen);
    end
  endtask

  // Clock one TCK cycle: inputs change while TCK is low, TDO is read at the rising edge
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(tck_half);
    tdo = jtag_tdo;
    jtag_tck = 1'b1;
    #(tck_half);
    jtag_tck = 1'b0;
  endtask

  task automatic idle(input int cycles);
    logic tdo;
    for (int i = 0; i < cycles; i++) begin
      clock(1'b0, 1'b0, tdo);
      if (tdo !== 1'b0) begin
        $display("ctrl_tap_tb: FAIL TDO not 0 in Run-Test/Idle");
        errors++;
      end
    end
  endtask

  // Shift a register from Run-Test/Idle and return to it, LSB first
  task automatic scan(input logic ir, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    clock(1'b1, 1'b0, tdo);
    if (ir) begin
      clock(1'b1, 1'b0, tdo);
    end
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, 64'(code), captured);
    check($sformatf("IR capture before loading %b", code), captured, 64'h5);
  endtask

  // Instruction and RUN as {ir_q, mbist_run}
  function automatic logic [4:0] updated();
    return {dut.ir_q, mbist_run};
  endfunction

  // Clock into a state whose falling edge updates, and check the values
  // with TCK high in the state and just after the falling edge
  task automatic clock_update(input string what, input logic tms, input logic [4:0] old_value, input logic [4:0] new_value);
    jtag_tms = tms;
    jtag_tdi = 1'b0;
    #(tck_half);
    jtag_tck = 1'b1;
    #(tck_half - 1.0);
    check({what, ", TCK high"}, 64'(updated()), 64'(old_value));
    #1.0;
    jtag_tck = 1'b0;
    #1.0;
    check({what, ", after the falling edge"}, 64'(updated()), 64'(new_value));
  endtask

  // Scan from Run-Test/Idle as far as Exit1, LSB first
  task automatic scan_to_exit(input logic ir, input int length, input logic [63:0] data_in);
    logic tdo;
    clock(1'b1, 1'b0, tdo);
    if (ir) begin
      clock(1'b1, 1'b0, tdo);
    end
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, data_in[i], tdo);
    end
  endtask

  // Leave Update-IR or Update-DR by a rising edge that must change nothing
  task automatic leave_update(input string what, input logic [4:0] expected);
    logic tdo;
    clock(1'b0, 1'b0, tdo);
    check({what, ", after the rising edge that leaves it"}, 64'(updated()), 64'(expected));
  endtask

  // The instruction and RUN change only while TCK is low, or in TRST
  always @(dut.ir_q or mbist_run) begin
    if (jtag_tck !== 1'b0 && jtag_trst_n !== 1'b0) begin
      $display("ctrl_tap_tb: FAIL instruction or RUN changed to %b while TCK was high", updated());
      errors++;
    end
  end

  // TDO may change only while TCK falls
  always @(jtag_tdo) begin
    if (jtag_tck !== 1'b0 && !tdo_free) begin
      $display("ctrl_tap_tb: FAIL TDO changed while TCK was high");
      errors++;
    end
  end

  initial begin
    #400000;
    $display("ctrl_tap_tb: FAIL watchdog");
    $finish;
  end

  initial begin
    logic [63:0] value;
    logic tdo;

    // Give TRST a falling edge, since TCK does not run yet
    $display("ctrl_tap_tb: reset by TRST");
    #1;
    jtag_trst_n = 1'b0;
    #100;
    jtag_trst_n = 1'b1;
    idle(2);

    $display("ctrl_tap_tb: IDCODE selected after reset");
    scan(1'b0, 32, 64'h0, value);
    check("IDCODE", value, 64'h1F9E_0001);

    $display("ctrl_tap_tb: BYPASS delays by one bit and captures 0");
    load_ir(4'b1111);
    scan(1'b0, 9, 64'h0B5, value);
    check("BYPASS out", value, 64'h16A);

    $display("ctrl_tap_tb: unlisted code selects BYPASS");
    load_ir(4'b0110);
    scan(1'b0, 5, 64'h1F, value);
    check("unlisted out", value, 64'h1E);

    $display("ctrl_tap_tb: MBIST_CTRL sets RUN");
    load_ir(4'b1000);
    scan(1'b0, 1, 64'h1, value);
    check("RUN before", value, 64'h0);
    check("mbist_run", 64'(mbist_run), 64'h1);
    scan(1'b0, 1, 64'h1, value);
    check("RUN captured", value, 64'h1);

    $display("ctrl_tap_tb: MBIST_STATUS captures DONE, ACTIVE and FAIL");
    mbist_active = 1'b1;
    mbist_fail = 12'hA5C;
    mbist_done = 1'b1;
    idle(3);
    load_ir(4'b1001);
    scan(1'b0, 16, 64'h0, value);
    check("MBIST_STATUS", value, {48'd0, 2'b00, 12'hA5C, 1'b1, 1'b1});

    $display("ctrl_tap_tb: five TMS-high cycles reset the TAP");
    for (int i = 0; i < 5; i++) begin
      clock(1'b1, 1'b0, tdo);
    end
    check("mbist_run after TMS reset", 64'(mbist_run), 64'h0);
    clock(1'b0, 1'b0, tdo);
    scan(1'b0, 32, 64'h0, value);
    check("IDCODE after TMS reset", value, 64'h1F9E_0001);

    $display("ctrl_tap_tb: TRST clears RUN in the middle of a scan");
    load_ir(4'b1000);
    scan(1'b0, 1, 64'h1, value);
    check("mbist_run set", 64'(mbist_run), 64'h1);
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    tdo_free = 1'b1;
    #10;
    jtag_trst_n = 1'b0;
    #10;
    check("mbist_run in TRST", 64'(mbist_run), 64'h0);
    check("TDO in TRST", 64'(jtag_tdo), 64'h0);
    #30;
    jtag_trst_n = 1'b1;
    tdo_free = 1'b0;
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    scan(1'b0, 32, 64'h0, value);
    check("IDCODE after TRST", value, 64'h1F9E_0001);

    $display("ctrl_tap_tb: Pause-DR keeps the shift position");
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    value = '0;
    for (int i = 0; i < 16; i++) begin
      clock(i == 15, 1'b0, tdo);
      value[i] = tdo;
    end
    clock(1'b0, 1'b0, tdo);
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    for (int i = 16; i < 32; i++) begin
      clock(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    clock(1'b1, 1'b0, tdo);
    clock(1'b0, 1'b0, tdo);
    check("IDCODE across Pause-DR", value, 64'h1F9E_0001);

    $display("ctrl_tap_tb: Update-IR and Update-DR act on the falling edge, at 1 MHz and 20 MHz");
    for (int rate = 0; rate < 2; rate++) begin
      tck_half = (rate == 0) ? SLOW_HALF : FAST_HALF;
      $display("ctrl_tap_tb: TCK half period %0.0f ns", tck_half);
      load_ir(IR_IDCODE);
      scan_to_exit(1'b1, 4, 64'(IR_MBIST_CTRL));
      clock_update("Update-IR of MBIST_CTRL", 1'b1, {IR_IDCODE, 1'b0}, {IR_MBIST_CTRL, 1'b0});
      leave_update("Update-IR of MBIST_CTRL", {IR_MBIST_CTRL, 1'b0});
      scan_to_exit(1'b0, 1, 64'h1);
      clock_update("Update-DR setting RUN", 1'b1, {IR_MBIST_CTRL, 1'b0}, {IR_MBIST_CTRL, 1'b1});
      leave_update("Update-DR setting RUN", {IR_MBIST_CTRL, 1'b1});
      scan_to_exit(1'b0, 1, 64'h0);
      clock_update("Update-DR clearing RUN", 1'b1, {IR_MBIST_CTRL, 1'b1}, {IR_MBIST_CTRL, 1'b0});
      leave_update("Update-DR clearing RUN", {IR_MBIST_CTRL, 1'b0});
    end
    tck_half = FAST_HALF;

    // Set RUN, select MBIST_STATUS, stop in a shift or pause state, and
    // take five TMS-high cycles with TCK held low after the last one
    for (int from = 0; from < 4; from++) begin
      string state_name;
      logic [3:0] ir_before;
      case (from)
        0: state_name = "Pause-DR";
        1: state_name = "Shift-DR";
        2: state_name = "Pause-IR";
        default: state_name = "Shift-IR";
      endcase
      $display("ctrl_tap_tb: five TMS-high cycles from %s, then TCK held low in Test-Logic-Reset", state_name);
      load_ir(IR_MBIST_CTRL);
      scan(1'b0, 1, 64'h1, value);
      load_ir(IR_MBIST_STATUS);
      check("mbist_run before the TMS reset", 64'(mbist_run), 64'h1);
      clock(1'b1, 1'b0, tdo);
      if (from >= 2) begin
        clock(1'b1, 1'b0, tdo);
      end
      clock(1'b0, 1'b0, tdo);
      clock(1'b0, 1'b1, tdo);
      clock(1'b0, 1'b1, tdo);
      if (from == 0 || from == 2) begin
        clock(1'b1, 1'b1, tdo);
        clock(1'b0, 1'b0, tdo);
        clock(1'b0, 1'b0, tdo);
      end

      // Update-IR on the way loads the partly shifted instruction
      ir_before = IR_MBIST_STATUS;
      if (from == 2) begin
        ir_before = 4'b1101;
      end else if (from == 3) begin
        ir_before = 4'b0101;
      end
      for (int i = 0; i < 4; i++) begin
        clock(1'b1, 1'b0, tdo);
      end
      check("instruction after Update on the way", 64'(dut.ir_q), 64'(ir_before));
      clock_update($sformatf("Test-Logic-Reset from %s", state_name), 1'b1, {ir_before, 1'b1}, {IR_IDCODE, 1'b0});
      #1000;
      check("instruction and RUN with TCK held low", 64'(updated()), 64'({IR_IDCODE, 1'b0}));
      jtag_tms = 1'b1;
      clock(1'b1, 1'b0, tdo);
      check("instruction and RUN after TCK restarts", 64'(updated()), 64'({IR_IDCODE, 1'b0}));
      clock(1'b0, 1'b0, tdo);
      scan(1'b0, 32, 64'h0, value);
      check($sformatf("IDCODE after the reset from %s", state_name), value, 64'h1F9E_0001);
    end

    if (errors == 0) begin
      $display("ctrl_tap_tb: PASS");
    end else begin
      $display("ctrl_tap_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule

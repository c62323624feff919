// Stream ready with every reset brought into its clock

module rdc_case (
  input  logic clk,
  input  logic axil_clk,
  input  logic jtag_tck,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic jtag_trst_n,
  input  logic s_axil_wvalid,
  input  logic jtag_tdi,
  output logic s_axis_tready,
  output logic jtag_tdo
);

  logic [1:0] core_release_q;
  logic [1:0] axil_release_q;
  logic       enable_q;
  logic       ready_q;
  logic       shift_q;

  // Clock each reset in through two stages
  always_ff @(posedge clk) begin
    core_release_q <= {core_release_q[0], rst_n};
  end

  always_ff @(posedge axil_clk) begin
    axil_release_q <= {axil_release_q[0], axil_aresetn};
  end

  // Enable and ready
  always_ff @(posedge axil_clk or negedge axil_release_q[1]) begin
    if (!axil_release_q[1]) begin
      enable_q <= 1'b0;
    end else if (s_axil_wvalid) begin
      enable_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_release_q[1]) begin
    if (!core_release_q[1]) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable_q;
    end
  end

  assign s_axis_tready = ready_q & enable_q;

  // Test port, cleared by its own reset at once
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      shift_q <= 1'b0;
    end else begin
      shift_q <= jtag_tdi;
    end
  end

  assign jtag_tdo = shift_q;

endmodule

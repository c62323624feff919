// Stream ready taken straight from a register of the other reset

module rdc_case (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_aresetn,
  input  logic jtag_trst_n,
  input  logic s_axil_wvalid,
  output logic s_axis_tready
);

  logic enable_q;
  logic ready_q;

  always_ff @(posedge axil_clk or negedge axil_aresetn) begin
    if (!axil_aresetn) begin
      enable_q <= 1'b0;
    end else if (s_axil_wvalid) begin
      enable_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= enable_q;
    end
  end

  assign s_axis_tready = ready_q & enable_q;

endmodule

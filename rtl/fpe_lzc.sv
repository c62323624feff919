// Leading zero count

module fpe_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  // Scan upward so that the highest set bit wins
  always_comb begin
    count = COUNT_BITS'(WIDTH);
    for (int i = 0; i < WIDTH; i++) begin
      if (value[i])
        count = COUNT_BITS'(WIDTH - 1 - i);
    end
  end

endmodule

// Leading zero count

module fpe_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = WIDTH > 1 ? $clog2(WIDTH) : 1;
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0]   padded;
  logic [SPAN-1:0]   found [LEVELS+1];
  logic [LEVELS-1:0] zeros [LEVELS+1][SPAN];

  // Pad below the value with ones, so that a zero value counts WIDTH
  always_comb begin
    padded = '1;
    padded[SPAN-1 -: WIDTH] = value;
  end

  // Merge halves in a tree; the upper half wins when it holds a one
  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      found[0][i] = padded[i];
      zeros[0][i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < SPAN; node++) begin
        found[level][node] = 1'b0;
        zeros[level][node] = '0;
        if (node < (SPAN >> level)) begin
          found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
          if (found[level-1][2*node+1])
            zeros[level][node] = zeros[level-1][2*node+1];
          else
            zeros[level][node] = zeros[level-1][2*node] | LEVELS'(1 << (level - 1));
        end
      end
    end
  end

  assign count = found[LEVELS][0] ? COUNT_BITS'(zeros[LEVELS][0]) : COUNT_BITS'(SPAN);

endmodule

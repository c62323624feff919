// Two-operand adder with a Kogge-Stone parallel prefix carry
//
// Synthesis maps a plain '+' to a ripple carry once area recovery has run
// over it: the partition's worst paths after the clock tree were 20 to 40
// NAND stages of such carries. Every level of generate and propagate terms
// here is kept, so that mapping cannot fold the tree back into a ripple.
//
// carry[i] is the carry out of bit i (the group generate of bits i..0) and
// span[i] the group propagate of bits i..0, so that the sum plus one is
// formed from the same tree: sum_plus_one = half ^ {carry | span, 1} << 1.

module fpe_prefix_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] half,
  output logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] span
);

  localparam int LEVELS = $clog2(WIDTH);

  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;

  always_comb begin
    group_generate[0] = a & b;
    group_propagate[0] = a ^ b;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          group_generate[level][i] = group_generate[level-1][i]
                                   | (group_propagate[level-1][i] & group_generate[level-1][i-(1<<(level-1))]);
          group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-(1<<(level-1))];
        end else begin
          group_generate[level][i] = group_generate[level-1][i];
          group_propagate[level][i] = group_propagate[level-1][i];
        end
      end
    end
  end

  assign half = group_propagate[0];
  assign carry = group_generate[LEVELS];
  assign span = group_propagate[LEVELS];
  assign sum = half ^ {carry[WIDTH-2:0], 1'b0};

endmodule

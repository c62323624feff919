// Lochan-FPE shared parameters

package fpe_pkg;

  // target slots in each partition, 2 to 8
  parameter int SLOTS = 2;

  // slot numbers on the partition ports are always this wide
  localparam int SLOT_BITS = 3;

  // targets in one group
  localparam int GROUP_TARGETS = 4 * SLOTS;

  // broadcast entry kinds
  localparam logic [1:0] KIND_PARTICLE = 2'd0;
  localparam logic [1:0] KIND_CELL = 2'd1;
  localparam logic [1:0] KIND_TARGET = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

endpackage

Partition run 14: prefix adders on the worst paths
==================================================

A full partition build from synthesis on the RTL of commit ``87697c0``,
which adds a prefix adder with kept levels (``rtl/fpe_prefix_add.sv``) to
the three carries that run 13's worst paths went through, and registers
only the non-constant bits of the quadrupole unit's carry-save H (see
runs 13 and the README's freeze notes). The flow is that of run 13 with
Metal4 kept back less in global route (``df27463``); it ran
in a checkout of its own at ``/work/r14`` with the build folder
``build/fpe_part14``, at the thread counts the flow pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold (ns)
     - Notes
   * - Placement (ideal clocks)
     - -0.075 / -0.144
     - +0.094
     - run 13: -0.484 / -7.2; worst path the accumulator's first stage
       (``out_slot`` through the slot read, exponent compare and alignment
       shift into ``augend_q``), 0.4 ns of it in fan-out buffers
   * - Clock tree, after repair
     - -0.015 / 0.0
     - +0.051
     - run 13: -0.424 / -5.8; insertion 1.633 to 1.787 ns slow (spread
       0.154), 0.775 to 0.875 ns fast
   * - Global route, first try
     - not read
     - not read
     - two gcells by the south pins one vertical track short; a Metal2
       region adjustment made it ten horizontal ones, since a region
       adjustment only takes tracks; Metal4 kept back at 0.10 instead of
       0.15 routed without overflow
   * - Global route, after repair
     - -0.590 / -9.6
     - +0.050
     - -1.035 / -364.0 before repair (run 13: -1.286 / -499.9 and -1.066
       / -73.2 after)
   * - Detailed route
     - not read
     - not read
     - 4,937 router violations after the first pass, 87 after pass 28,
       then 62 from pass 30 on (pass 36 at the time of this record); all
       of them in one spot by the south pins, x 800 to 850 um and y 25 to
       75 um

The router's spot is the one where the first global route was short of
tracks. The cells there, x 790 to 870 um and y 0 to 90 um of the routed
database, stand at 0.79 of the area (the placement's target is 0.65):
377 of the 550 are the force unit's scalar stage (``u_force/u_scalar``),
packed against the pin edge beside the broadcast's input registers.
Keeping Metal4 back less let global route through, but the detailed
router cannot clear the spot. The next placement needs that stage kept
off the pin strip (padding or a partial blockage along the pin edge)
rather than more tracks; run 13's placement of the same flow, with its
ripple-carry netlist, reached 48 router violations by its fifth pass.

Partition run 15 (flow of ``3c31763``, same RTL) holds a 90 um strip along
the pin edge to 0.55 cell density during global placement and lifts that
partial blockage before legalization, since the legalizer counted the
cells under it as outside the rows (DPL-0004 on 2,903 cells in its first
attempt). It placed at -0.044 ns (TNS and hold as reported by its place
stage), with the cells of the same spot at 0.31 of the area; some bins on
the pin edge further west, x 640 to 760 um, read 0.68 to 0.85 after the
placement's repair buffers. Its clock tree and routes had not run at the
time of this record.

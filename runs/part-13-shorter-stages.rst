Partition run 13: shorter arithmetic stages and the balanced tree, to global route
==================================================================================

The partition rebuilt from synthesis with the RTL of commit ``b9773de``
(the clock gates of run 12; multipliers that register their Booth digits
and round from one compound adder; the accumulator's sum inverted ahead of
its alignment shift; d.u in carry-save form) and the flow of commit
``aa258e0``, whose tree stage removes the builder's overshooting delay
stages and delays early gated branches. It ran twice from the floorplan:
first with the denser spine band that the top's hot spot asked for, then,
after that one overflowed global route, with the even band again (flow of
commit ``daeda4c``). Both on the frozen outline, at the pinned thread
counts, in a folder of their own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Dense band (0.85 of its share, density 0.72)
     - Even band (density 0.65)
   * - Placement (ideal clocks), WNS / TNS (ns)
     - -0.623 / -8.9
     - -0.484 / -7.2
   * - Clock tree after repair, WNS / TNS / hold (ns)
     - -0.096 / -0.7 / +0.056
     - -0.424 / -5.8 / +0.046
   * - Clock insertion after the tree, slow / fast (ns)
     - 1.606 to 1.760 (0.154) / 0.756 to 0.870 (0.114)
     - 1.676 to 1.827 (0.151) / 0.790 to 0.903 (0.114)
   * - Global route
     - overflow on Metal3 at the south pins (port registers and the
       broadcast bus, x 619 to 669 um, y 0 to 122 um); stage stopped
     - no overflow; -1.286 / -499.9 before repair, -1.066 / -73.2 after
       it (run 12: -1.143 / -546.1), hold +0.016
   * - Detailed route
     - not run
     - stopped in its fifth pass at 48 router violations, once run 14
       had passed it after the tree; no GDS

The tree stage's balancing held the spread at 0.15 ns at the slow corner
(run 12: 0.397 ns) with the clock gates. The logic cells grew from 46,437
to about 47,900 with the new adders, and 46 flops more (5,729).

Between the two placements of the same netlist the worst slack after the
tree moved by 0.33 ns. In the even-band build the worst paths are in the
quadrupole unit again (``dot_sum_d`` to ``dot5_zeros_e``, ``quad_shift_a``
to ``diagonal_b`` at placement), so each of its stages needs its own
margin. A rework of those stages on a branch of its own gained 0.1 to
0.6 ns a stage at placement but not the +0.1 ns the partition needs after
the tree, and has not been merged.

The ``rtl`` check on the even-band database after the tree (signoff
1.6d, ``--only rtl``) failed on 7 of 5,810 registers: ``dot_sum_d[25]``
and ``[26]`` of the quadrupole unit have no partner, and every difference
came through them. A SAT proof on the unit's logic shows why: the
compressed rows of H end in constants (the sum word's top two bits are
always 1, the carry word's top bit and its three low bits always 0), and
synthesis removed the registers that held them.

The worst paths after the tree, read from the database, were three carry
chains that mapping had made ripple carries: the quadrupole unit's u add
into ``u_top_c`` (-0.424 ns, about 20 NAND stages after the compressors),
the multiplier's rounding add into ``third_b`` (-0.165 ns), and the
accumulator's add and overflow carry into the slot sums (30 NAND stages,
about -0.02 ns). Partition run 14 takes them to a prefix adder with kept
levels and registers only the non-constant bits of H.

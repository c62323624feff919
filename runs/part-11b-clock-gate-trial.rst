Clock-gate trial on the flow of partition run 11, stopped after the clock tree
=============================================================================

The partition rebuilt from synthesis with 19 clock gates (``sg13g2_slgcp_1``
behind ``fpe_clkgate``) in place of the enable multiplexers of the slot
registers, the scheduler's held entry and softening, the ``fpe_quad`` stages
and the result data. The flow is that of partition run 11, with the scan
stitch tracing a gated flop's clock back through its gate. The run stopped
after the clock tree, to be compared with run 11 at the same stages.

Synthesis kept all 19 gates. The logic cells fell from 49,201 to 46,437 and
the cell area at the floorplan from 798,251 to 772,127 um2, so the core is
1164.5 um a side against 1183.2. The floorplan swapped all 5,683 flops for
scan flops, and the stitch put them on the two ``clk`` chains (2,841 and
2,842), gated flops included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Partition run 11, same stage
   * - Placement
     - -0.739
     - -59.6
     - +0.094
     - -0.465 / -26.7 / +0.094
   * - Clock tree, before / after repair
     - -0.934 / -0.394
     - -192.0 / -13.1
     - -0.002 / +0.054
     - -0.574 / -0.410, TNS -106.4 / -1.5, hold -0.016 / +0.056

The worst paths at both stages run from ``u_pipe/out_slot`` through the
accumulator's first stage into ``u_accum/term_q``, as in run 11. At
placement the worst of them passes an ``sg13g2_o21ai_1`` that repair left
driving 73 fF at a 1.1 ns slew, so the difference to run 11 is the placer's
and repair's on another netlist. No gated group is on a violating path.

Clock tree
----------

The tree builder puts the 19 gates on a tree of their own from the root and
builds a tree below each gate. After repair the insertion at the slow corner
is 1.479 to 1.783 ns (spread 0.304 ns) against 1.420 to 1.599 ns (0.180 ns)
in run 11, and at the fast corner 0.716 to 0.887 ns (0.171 ns) against
0.689 to 0.791 ns (0.101 ns).

.. list-table:: Insertion at the slow corner after repair
   :header-rows: 1

   * - Sinks
     - Registers
     - Insertion (ns)
     - Mean (ns)
   * - Free
     - 3,299
     - 1.533 to 1.739
     - 1.664
   * - Gated
     - 2,384
     - 1.479 to 1.783
     - 1.661
   * - Earliest group, ``fpe_quad`` stage 5
     - 228
     - 1.479 to 1.644
     - 1.609
   * - Latest group, active target of slot 1
     - 96
     - 1.755 to 1.783
     - 1.772

Gated and free sinks are balanced on average. The spread grows by 0.12 ns,
because each gate's group lands on its own mean within about 0.11 ns of the
free sinks' and the two largest ``fpe_quad`` groups spread 0.17 ns inside.
A trial with ``-balance_levels`` built the same tree, with the same
insertion and slack before repair. The result registers, which feed the
``rs_`` ports, sit 0.093 ns after the mean.

Every enable meets its clock-gating check: the worst setup slack at the slow
corner is +1.195 ns (the target gate of slot 0, whose decode ends in an
``sg13g2_nor4_1`` of 2.58 ns), and the worst hold slack at the fast corner
+0.568 ns.

Power
-----

OpenSTA's ``report_power`` at the typical corner on the placed databases,
with every input toggling 0.1 a cycle at duty 0.5, ``scan_en`` and
``scan_mode`` low and the rest propagated. In the peak workload, a
particle-only list with both slots busy, the sum gates and the held-entry
gate are enabled every other cycle and the others stay shut.

.. list-table::
   :header-rows: 1

   * - Database
     - Sequential (mW)
     - Combinational (mW)
     - Total (mW)
   * - Run 11 placement
     - 135.6
     - 304.3
     - 439.9
   * - Run 12 placement, every gate open
     - 131.6
     - 289.9
     - 423.0
   * - Run 12 placement, peak workload
     - 91.3
     - 206.4
     - 298.0

The estimate has no clock tree, and its input activity is well above the
workload's (sign-off measured 96.2 mW for run 10 on the bench's workload),
so only the ratio carries over: the gates take about a third off the
partition's peak power. Most of the combinational share is the
``fpe_quad`` logic, which stands still through particle entries once its
stage registers do.

Checks
------

On the netlist written from the tree's database, the scan shift simulation
passed both chains (5,683 flops) and the four-state simulation found
``rs_valid`` known in all 40 cycles. Sign-off's ``rtl`` check, pointed at
the same database, proved all 5,746 registers' next states, 5,680 clocks
and edges and 5,680 resets equal to the RTL, the gated clocks as enables.

Not checked
-----------

No global route, route, GDS or sign-off timing of this build. The power
figures are estimates without a clock tree or a simulated workload.

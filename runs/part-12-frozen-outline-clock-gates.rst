Partition run 12: frozen outline and clock gates, through detailed route
========================================================================

The partition rebuilt from synthesis with the RTL of commit ``d9cacf1``
(19 clock gates over 2,384 of its 5,683 flops, the arithmetic of run 11)
and the flow of commit ``927c7fc``: the core set to the frozen 1187.04 x
1186.92 um instead of sized from the netlist, and the stock clock tree.
``make gds-part`` at the pinned thread counts. The run was in its ECO
stage when this record was written; the ECO's repair, the final stage, the
GDS and sign-off had not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Clock insertion, slow (ns)
   * - Placement (ideal clocks)
     - -0.579
     - -24.8
     - +0.095
     -
   * - Clock tree, before / after repair
     - -0.744 / -0.246
     - -146.9 / -21.1
     - -0.015 / +0.046
     - 1.581 to 1.978 (spread 0.397); fast 0.778 to 0.943
   * - Global route, before / after repair
     - -1.235 / -1.143
     - -598.9 / -546.1
     - -0.019 / +0.050
     - 1.576 to 2.036 (spread 0.461)
   * - Detailed route
     - not timed
     - not timed
     - not timed
     - 0 router violations after 110 min; antenna repair round 1 (38
       nets, 30 min), round 2 (1 net)
   * - ECO, before repair (routed, extracted)
     - -0.909
     - -148.6
     - +0.063
     - 1.447 to 1.843 (spread 0.397); fast 0.631 to 0.775

Synthesis kept all 19 gates; the floorplan held 54.8% of the core. After
the tree the worst paths ran from ``u_accum`` ``term_q`` through the
second accumulator stage's add, the overflow test and the halving select
(144 loads) into the slot sums, -0.246 ns, with 0.216 ns of clock skew
against them: the slot sums sit behind gates and were clocked 0.2 ns
before the accumulator's free registers. The builder balanced gated and
free branches only coarsely (spread 0.397 ns against 0.180 in run 11),
which the flow's tree stage now corrects (see partition run 13).

Global route read 0.9 ns worse than the tree stage, as in earlier runs,
and its repair recovered little. Routed and extracted, before the ECO's
repair, the partition misses by 0.909 ns (TNS -148.6 ns), far more than
run 10 at the same point: the unbalanced tree (0.4 ns of spread between
gated and free branches) costs the paths between them directly, which is
why run 13 balances the tree first.

.. image:: part-12-frozen-outline-clock-gates.png
   :width: 60%

Top run 22: antenna guards at the macro edges
=============================================

Top run 21's GDS, read with the partitions' and SRAMs' own wires and gates,
breaks the antenna rule on three nets at the partitions' inputs:
``u_part1/bc_data[19]`` at 2421 on Metal3, ``u_part2/bc_data[71]`` at 272
and ``u_part2/bc_data[169]`` at 268 on Metal4, against 200. Sign-off's
antenna check reads the macros as their abstracts, which show neither, and
the kit's antenna deck as shipped counts a diode for the whole net even
where only a higher metal joins it.

Cause
-----

The partition's abstract has no antenna values, so the top's
``check_antennas`` read every partition input as no gate and never judged
the top metal joined to it. Global route put a diode beside each partition
pin, but repair can split such a net and leave the diode on the driver's
side, and the router can join a diode to its net only above the layer at
fault. The SRAMs' abstracts give their gates, but not the wire inside the
macro, which takes up to 41% of the limit.

Fix
---

* The top's flow gives each partition input the smallest input gate area
  of the cell library (0.0975 um2), so that the top's antenna check and
  repair judge the top metal joined to each pin (flow/top/diodes.tcl).
* Each guard diode is paired with its pin before repair and moved to the
  pin's net after it; a pin still without a diode within 20 um gets a new
  one.
* Each SRAM input gets a diode at the final stage, after every placement
  change.
* ``make check-antenna`` reads the top's GDS with a run-time copy of the
  kit's deck that counts a diode only on the metal that joins it, and
  fails on any gate over the limit.

A first trial placed the SRAMs' diodes at global route as well, 283 along
each SRAM's pin edge. Repair's legalization then pushed the mouth buffers
and hold delays up to 300 um away, and after repair the SRAM inputs read up
to 12.6 ns of slew (``sram_hold23384``, a ``sg13g2_dlygate4sd1_1``, on
0.905 pF into ``u_list_buf.u_bank_a_word2.u_sram/A_DIN[18]``) and setup
-16.69 ns. That trial was stopped before detailed routing, and the SRAMs'
diodes moved to the final stage.

The partition's own GDS
-----------------------

``scripts/check_antenna.sh`` on partition run 15's GDS alone (18 minutes
at four threads) fails on one gate::

   antenna_report: gate polygon: (569.35,508.86;569.35,509.7;569.48,509.7;569.48,508.86): Ant.b_Metal3 at a ratio of 200.2
   antenna_report: FAIL, 10 antenna violations over 31 rules

Both gate polygons that it lists lie in ``u_sched/u_entry_gate/u_cell``
(``sg13g2_slgcp_1``), on its ``GATE`` or its ``SCE`` input (0.1807 um2
each; which one was not read), and neither net carries a diode. The
partition's sign-off passes its antenna check. The fault sits in each of
the top's four partitions, so the top's GDS fails ``make check-antenna``
until a partition run mends it.

Stages
------

The partition is partition run 15 again, rebuilt from the same files on
this machine. ``signoff run`` passes it with every recorded figure equal
(setup +0.205 ns, hold +0.048 ns, 75.276 mW).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 22
   * - global route
     - 238 partition inputs given a gate area; 1,213 guard diodes;
       no overflow; before repair -3.47 ns, TNS -106.8 ns; after repair
       806 diodes paired, 1 moved to its pin's net, 408 placed where none
       lay within 20 um; -1.88 ns, TNS -83.0 ns, hold -0.08 ns (top run
       20: -1.71 ns, TNS -116.3 ns, hold -0.10 ns)
   * - detailed route
     - 0 violations; antenna rounds of 405, 54 and 13 violations (top run
       19: 372, 26 and 3), 13 left to the ECO stages
   * - first ECO, on the route's extraction
     - before -2.493 ns, TNS -26.17 ns, hold -0.131 ns fast; after
       repair (estimate) +0.022 ns, hold +0.100 ns fast
   * - second and third ECO
     - -2.210 ns on the first's reroute, +0.070 ns after sizing; +0.038 ns
       on the second's reroute, +0.072 ns after sizing (estimates); 0
       router violations
   * - reset ECO
     - clear arcs -0.464 ns before, setup +0.073 ns, hold +0.100 ns fast
       after (estimates); 0 router violations
   * - final stage
     - 2 clock drivers sized, 1 net split; 3,529 guard diodes placed (every
       SRAM input and the pins that the ECOs moved onto new nets, up to
       88.1 um from their place); their nets' wires destroyed and routed
       again: 66,670, 28,544, 12,607, 9,134 and 8,298 router violations
       after five passes (6,933 of them Metal5 shorts, 940 Metal4 shorts)
   * - GDS
     - not written
   * - ``make check-antenna``, sign-off
     - not run yet

What stays open
---------------

The final stage does not converge as it stands. Placing a diode beside
each SRAM input there destroys and routes again the whole of every SRAM
input net, about 3,500 nets. Five router passes left 8,298 violations,
most of them Metal5 shorts, against 0 after four to nine passes for the
route stage's whole design. Where the shorts lie was not read, because the
router's report for the fifth pass had not been written when the run was
left. The SRAM guards need another place in the flow. Two candidates are
the clock-tree stage with room kept in the mouth rows, or the final stage
routing only each diode's new branch and keeping the net's wires. Neither
has been tried.

Top run 22 has not reached its GDS, so neither ``make check-antenna`` nor
sign-off has read it, and the fix is not shown to clear the three nets.

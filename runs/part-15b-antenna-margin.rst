Partition run 15b: antenna margin
=================================

Partition run 15's GDS, read alone with ``scripts/check_antenna.sh``, had
one gate over the antenna limit: the ``SCE`` input of the clock gate
``u_sched/u_entry_gate/u_cell`` (``sg13g2_slgcp_1``) at 200.2 on Metal3,
against 200 (runs/top-22-macro-antennas.rst). The partition's sign-off
passes it.

Cause
-----

The router's own check (``check_antennas -verbose``) reads that gate at
199.29, just under the limit. The route and ECO stages run a round of
``repair_antennas`` only while ``check_antennas`` finds a gate over the
limit, so a gate just under it is never repaired, whatever the repair's
``-ratio_margin``. ``repair_antennas -ratio_margin 10`` run on the routed
database by itself found no violation either (two rounds in a first try of
this stage, which inserted nothing). Seven gates read between 90% and 100%
of the limit:

.. list-table::
   :header-rows: 1

   * - Pin
     - Ratio (layer)
   * - ``u_sched/u_entry_gate/u_cell/SCE``
     - 199.29 (Metal3)
   * - ``u_pipe/u_quad/cross_inverse_b[8]$_DFF_P_/D``
     - 198.63 (Metal3)
   * - ``fanout8493/A``
     - 195.42 (Metal3)
   * - ``u_sched/u_entry_gate/u_cell/GATE``
     - 185.76 (Metal3)
   * - ``fanout9280/A``
     - 181.42 (Metal3)
   * - ``u_pipe/valid_q[8]$_DFF_PN0_/RESET_B``
     - 181.40 (Metal3)
   * - ``u_pipe/diff_q[39]$_DFF_P_/D``
     - 180.59 (Metal3)

Fix
---

A new stage after the ECO, ``flow/part/antenna.tcl`` (procedures in
``flow/common/antenna.tcl``), reads every gate's cumulative ratio from the
verbose report, places a diode against the east side of each gate at 90%
of the limit or more, legalizes only the new diodes, routes only their
nets again, and reads the ratios again, up to three rounds. It fails if a
gate still reads 95% or more.

Result
------

Partition run 15's database to the ECO, unchanged, then the new stage
(log ``5_4_antenna.log``): one round, seven diodes, 0 router violations,
27 minutes at five threads; afterwards no gate at 90% of the limit or more
(of 135,608 gate pins read).

The final timing views changed with the seven diodes' wires: 1,077 of
7,420 lines in each, by up to 5.4 ps at the fast corner, 11.2 ps at the
typical and 21.9 ps at the slow one. The top's ECO stages, which read the
final views, therefore run again on them.

``signoff run --record`` on this layout: SIGNOFF PASS, 28 checks passed
(record not compared, since it was written): setup +0.205 ns (slow),
hold +0.047 ns (fast), 75.277 mW at the workload, cell area 967,336 um2
(partition run 15: +0.205 ns, +0.048 ns, 75.276 mW, 967,298 um2).

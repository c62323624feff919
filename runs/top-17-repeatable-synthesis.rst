Top runs 17 to 17d: a repeatable top synthesis, and the ECO on its route
========================================================================

Top run 17 is the first top built after the pass-through buffer order was
fixed (design review R21). It was built from synthesis to detailed route at
``765d521`` on partition run 15's clock-tree views (``build/top17``). Three
copies of that routed database then ran the first ECO, the second ECO, the
final stage and the GDS again with partition run 15's final views:

* top run 17b: at ``f70dac1``, every sink balanced (the flow's default from
  that commit); the first ECO stopped with six router shorts;
* top run 17c: at ``7991b90``, every sink balanced, partition nets kept out
  of the first ECO's ``repair_design``; signed off (full run);
* top run 17d: at ``7991b90`` with ``TOP_CLOCK_BALANCE=0`` (only the
  partitions' arms balanced, as top run 14d was built); ``signoff run
  --only timing``.

Release run 1.1 built the same top from a clean checkout up to detailed
route; its first ECO, on the same inputs as top run 17c's, routed
differently (below). Its record is runs/release-1.1.rst.

Repeatable synthesis
--------------------

``flow/top/order_insbuf.py`` runs at the end of the top's synthesis stage
and gives the 19 pass-through buffers made after the last tie cell back to
their instance names in the order of the nets they drive. Checked:

* top run 14d's netlist and release run 1.0's, each put through the
  script, are the same file;
* top run 17's synthesis gave that same file again;
* release run 1.1's synthesis, in a clean clone with an empty build
  folder, gave that file too, and its clock-tree, global-route and routed
  databases (``4_cts.odb``, ``5_1_groute.odb``, ``5_2_route.odb``) are
  byte for byte those of top run 17.

The first ECO is not repeatable. Release run 1.1's first ECO read the
same extraction, made the same balance and the same repairs as top run
17c's (every line of the stage's log up to its detailed route is the
same, and the inputs are the same files), but the detailed route of its
changed nets differed from its track assignment on (21,031 against
21,053 vertical wires, 9,774 against 9,741 violations after the first
iteration), and the second ECO then read -0.285 ns where top run 17c's had
read +0.011 ns. Both runs used eight threads. The route stage, which
routes every net, gave equal databases.

The twelve buffers on the result buffer's kept ``done_up`` and ``done_down``
nets are driven from the tie-low cell and drive nothing: synthesis forms the
count's next value by its own logic, so the RTL's ``keep`` does not do what
its comment says. The RTL is left as frozen; design review R21 lists it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 17 (and its copies)
     - Top run 14d (for comparison)
   * - Global route, setup before / after repair (estimate)
     - -5.21 / -4.19 ns
     - -2.46 / -1.61 ns
   * - Detailed route
     - 0 violations
     - 0 violations
   * - First ECO, setup on the extraction before repair
     - -2.397 ns, TNS -51.9 ns; hold -0.205 ns fast
     - -1.491 ns

Global route's worst path after repair runs from ``u_mbist.bist_men``
through its fan-out across the SRAM column to list bank B word 0's
``read_q``: an ``a21oi_2`` drives 0.28 pF with 2.0 ns of slew. The same
path is the worst at sign-off (below).

Top run 17b: the first ECO's route fails
----------------------------------------

``repair_design`` in the first ECO split ``bc_data[47]`` (2,000 um from
``u_bcast`` to all four partitions) with a long-wire buffer
(``wire24864``). The partition-edge antenna diodes of the west pair's pins
went to the east half of the net, and the reroute could not reach
``u_part2``'s ``bc_data[47]`` pin: six shorts with the partition's
obstruction on Metal4 and Metal5 stayed through every router iteration and
both antenna rounds, so the stage would have stopped on its violation
check. It was stopped by hand. Fix (``7991b90``): the partitions' 617
signal nets are kept out of the first ECO's ``repair_design``; setup and
hold repair may still size their drivers or add cells on them.

Top run 17c: balance and ECO
----------------------------

.. code-block:: text

   balance: before window about 2.053 ns at the slow corner
   balance: before window about 0.916 ns at the fast corner
   balance: round 1, target 4.740 ns slow, 2.116 ns fast, removes 2 late pads
   balance: target 4.693 ns slow, 2.099 ns fast
   eco: 42 pads on the partitions' arms
   balance: 181 pads on the early branches
   balance: planned top sinks 4.628 to 4.758 ns, window about 0.653 ns at the slow corner
   balance: planned top sinks 2.016 to 2.141 ns, window about 0.335 ns at the fast corner
   eco: 617 partition nets kept out of repair_design
   eco: repaired slow setup wns -0.663 tns -0.700, hold wns 0.236 tns 0.000
   eco: 0 router violations
   balance: rerouted window about 1.478 ns at the slow corner
   balance: rerouted window about 0.788 ns at the fast corner
   eco2: before slow setup wns -1.344 tns -19.644, hold wns 0.039 tns 0.000
   eco2: round 1, 22 drivers of slew or capacitance violators, 19 sized up
   eco2: repaired slow setup wns 0.011 tns 0.000, hold wns 0.075 tns 0.000
   eco2: repaired slow violators: 4 slew, 0 capacitance

The balance planned 0.653 ns slow, and the reroute read 1.478 ns. Two sinks
make most of the difference: ``u_drain.g_conv[1].axis_q[0]`` and
``slot_q[0]`` arrive at 5.48 ns against 4.70 ns planned. Pads went in at two
other flops of their leaf net (``clknet_3_5_0`` of ``g_conv[1]``'s gate),
so the net's pins changed and it was routed again; it came back at 0.595 pF,
and the long-wire buffer that the tree stage had put on it
(``wire20990``) then takes 0.90 ns. The other 36 sinks past 4.85 ns (list
bank B word 1's read registers, ``u_res_buf.g_headers[3]``) lie about
0.14 ns past their plan. The balance reads its plan from the extraction
before the reroute, and no stage after the reroute corrects a net that the
router lengthened.

Sign-off of top run 17c
-----------------------

``signoff run signoff/fpe_top.toml`` (with ``--record``; the written
figures were not committed, since the run is not signed off):

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst antenna_604/A 3.024 ns (at most 2.507), antenna_1210/A 3.015 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _18319_/Y 304.5 fF (at most 300), place17588/X 603.2 fF (at most 600)
   FAIL  slack        55 of 60 items passed
           fail setup/func/slow_1p08V_125C: -0.43876 ns (at least 0), u_mbist.bist_men$_DFF_PN0_/Q to u_list_buf.u_bank_b_word0.read_q$_DFF_P_/D; 8 of 11400 endpoints miss, by 0.9052 ns in all
           fail hold/func/fast_1p32V_m40C: -0.015629 ns (at least 0), u_drain.round_axis[2]$_DFF_P_/Q to u_drain.g_conv[1].axis_q[0]$_DFF_P_/D; 1 of 11376 endpoints miss, by 0.01563 ns in all
   PASS  clocks       33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL fpe_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, faults, record

Figures: clock latency 4.693 ns, clock skew 0.977 ns, port skew 0.153 ns
(top run 14d 0.503 ns, release run 1.0's top 0.806 ns), 357.41 mW and
0.67% IR at the workload, cell area 638,545 um2.

The failures, each read on the final database:

* Setup -0.439 ns: on the ``bist_men`` path above, the ``a21oi_2`` before
  ``read_q`` drives 0.213 pF with 1.44 ns of slew (1.84 ns of delay). The
  second ECO's estimate read +0.011 ns; its reroute lengthened the nets
  that it had resized, and sizing alone cannot speed a cell at its largest
  size on a long net.
* Hold -0.016 ns at the fast corner into ``u_drain.g_conv[1].axis_q[0]``,
  the late sink above.
* Slew at four antenna diodes and two gates: the diodes are on
  ``scan_mode``'s net to all four partitions, one of the nets now kept out
  of ``repair_design``; its far end reads 3.02 ns against 2.507 ns. So the
  fix of top run 17b trades a router failure for slew on the partitions'
  long nets.
* Capacitance: ``_18319_/Y`` (``nand2_1``) at 304.5 fF and ``place17588/X``
  (``buf_2``) at 603.2 fF, each a few femtofarads over after the final
  reroute.

Top run 17d: arms only
----------------------

The same route with ``TOP_CLOCK_BALANCE=0``:

.. code-block:: text

   balance: rerouted window about 1.841 ns at the slow corner
   balance: rerouted window about 0.860 ns at the fast corner
   eco2: before slow setup wns -1.752 tns -86.341, hold wns 0.174 tns 0.000
   eco2: repaired slow setup wns -0.251 tns -0.251, hold wns 0.174 tns 0.000

Its final stage read setup -0.45 ns (TNS -8.76 ns). The balance of every
sink therefore stays the default: on the same route it reads the narrower
window and the smaller setup loss.

Top run 17e: the second ECO with a 90% load bar and larger buffers
-------------------------------------------------------------------

A copy of top run 17c's first ECO, with the second ECO of ``f1856c6``:
drivers over 90% (not 95%) of their load limit count as violators, and a
driver with no larger size gets a ``buf_16`` (not a ``buf_4``) when its
net spans over 1,000 um. ``signoff run --only timing``:

.. code-block:: text

   eco2: round 1, 37 drivers of slew or capacitance violators, 31 sized up
   eco2: 6 buffers after drivers with no larger size
   eco2: repaired slow setup wns 0.011 tns 0.000, hold wns 0.075 tns 0.000
   fail slew/func/slow_1p08V_125C: 6 pins over; worst antenna_604/A 3.175 ns (at most 2.507), antenna_1210/A 3.168 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _18319_/Y 304.6 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.51305 ns (at least 0), u_mbist.bist_men$_DFF_PN0_/Q to u_list_buf.u_bank_b_word0.read_q$_DFF_P_/D; 11 of 11400 endpoints miss, by 1.116 ns in all
   fail hold/func/fast_1p32V_m40C: -0.024125 ns (at least 0), u_drain.round_axis[2]$_DFF_P_/Q to u_drain.g_conv[1].axis_q[0]$_DFF_P_/D; 1 of 11376 endpoints miss, by 0.02413 ns in all
   PASS  clocks       33 of 33 items passed

The 90% bar took ``place17588`` off the list of pins over their load
limit; ``_18319_`` (``nand2_1``, on a net 1,146 um wide) still read 304.6
fF. The ``buf_16`` on ``scan_mode``'s net made its far diodes slower
(3.175 ns against 3.024 ns): their slew comes from 2,800 um of wire, not
from the driver. That part is taken out again; the 90% bar stays.

What is open
------------

* The top at this commit is not signed off; top run 14d stays the
  signed-off top.
* The ECO's reroute moves nets that the ECO planned on the extraction
  before it: the balance's padded leaf nets and the resized cells' nets.
  A third extraction with a repair that may add buffers (not only size)
  on the nets that came back long is the next step, with the slew of the
  partitions' long nets repaired by buffers that keep each net's diodes
  with its partition pins.
* ``u_mbist.bist_men`` drives every SRAM's read path from one register
  across the die, as ``bist_en`` did before it was copied for each SRAM.

.. image:: top-17c-final.png
   :alt: Top run 17c, final database: SRAM column in the west, four partitions, spine and keep-out

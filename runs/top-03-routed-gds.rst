Top run 03: regional register trees, first top route to GDS, full sign-off
==========================================================================

This run built the top from synthesis (top RTL of commit ``15a97db``) to
GDS with the flow of commit ``0527919`` and the top GDS stage of commit
``165db0b``, on the partition views of partition run 08, and merged
partition run 09's GDS into the stream. ``signoff run
signoff/fpe_top.toml --record`` then ran in full at commit ``70be897``,
with partition run 09's views, GDS and sign-off run. Thread count four.

What changed since top run 02
-----------------------------

* The outline keeps two rows in hand and follows the 1202.04 um partition:
  die 3908.8 x 2792 um, keep-out centred at (2801, 1397) um.
* The register tree west of the keep-out is split at the west partitions'
  edge into the west strip and SRAM column (3,175 registers) and the spine
  with the channel (571), besides the 92 and 135 registers on either side
  of the monitor channel; branches over 300 um get repeaters. The longest
  clock branch now spans 326 um (1,369 um in run 02).
* Global route repairs electrical limits, setup and hold on the route's
  parasitics, after reading the constraints on the built tree.
* Each ``scan_out`` is gated by ``scan_en``.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement
     - -0.08
     - -0.08
     - not judged
   * - Clock tree, after repair
     - -0.11
     - -0.11
     - +0.05
   * - Global route, before / after repair
     - -1.89 / -0.98
     - -115.4 / -1.92
     - -0.39 / +0.02
   * - Final, flow's extraction
     - -1.19
     - -2.32
     - -0.20

The clock tree balances the top's registers to the partitions' mean
arrival: 3.814 ns for the west strip, 3.799 ns for the spine, 3.797 and
3.777 ns beside the monitor channel, 3.793 ns at the partitions (trunk plus
the view's 1.254 ns). Global route ended without overflow; the corridors
past the keep-out carry 92 and 113 wires on the south side and 115 and 131
on the north side, of 178 tracks a layer. Detailed route ended with 0
router violations; antenna repair added 1,013 diodes in its first round and
ended after three rounds with 0 antenna violations and 0 router violations,
with no stall at the SRAM column.

.. image:: top-03-routed-gds.png
   :width: 700

Sign-off
--------

Verdict SIGNOFF FAIL: 25 checks passed; macros, ir, slack, electrical and
levels failed, all now in ``signoff/pending``. The run took 21 minutes
with 12 cores.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, antenna, crossings,
       parasitics, grid, equiv, bench, corners, coverage, constrained,
       clocks, exceptions, sdc, gatesim, power, routing, mutants, rtl, lvs,
       drc, goals
     - PASS. gatesim passed all 24 runs, the memory test's among them, on
       the synthesized and final netlists with the partitions' final
       netlists inside. DRC ran the kit's main rules (the extra rules are
       left out above 10,000 cells, as at a release); the partitions and
       SRAMs are black boxes that passed their own decks.
   * - slack
     - FAIL: setup -1.862 ns on 115 endpoints (21.97 ns in all) in func and
       bist at the slow corner; output setup at ``scan_out[7]``
       -0.737 ns; hold -0.130 ns (slow) to -0.191 ns (fast) at SRAM data
       inputs.
   * - electrical
     - FAIL: at the slow corner 168 pins over slew (worst 3.733 ns), 80
       over capacitance (worst 746.6 fF against 600 fF) and two clock
       buffers of the south tree with 16 sinks.
   * - ir
     - FAIL: 1.471% on VDD and 1.514% on VSS against the top's 1.0% share,
       worst in the spine between the west partitions.
   * - macros
     - FAIL: the abstract that the top was routed on (partition run 08's)
       differs from partition run 09's in its obstructions.
   * - levels
     - FAIL: partition run 09 fails.

Figures: 16,841 logic cells (18,287 at synthesis with buffers and ties),
30,810 placed cells, die 3908.8 x 2792 um, core 3828.48 x 2710.26 um,
70.9% utilization with the macros, 474.1 mW at the workload (401.9 mW in
the partitions and SRAMs, 38.3 mW in the clock), clock latency 4.04 ns and
skew 1.19 ns (sign-off's measure, top registers only), 4.012 m of wire.

Project checks on this run and partition run 09: clock trunk PASS (4,814
um, 68.9 um of pin tapers, 5.3% of the DC limit); supply EM and IR at 1.25
times the workload PASS per level (worst 50.3% of the DC limit, drops added
1.94% and 1.99%); TopMetal2 spacing PASS; flat timing FAIL (spread 1.839
ns); hot spot FAIL (644 um).

A first full run at commit ``2f3742b`` was stopped after its first checks,
which found the top's configuration missing the scan that the flow inserts
(equivalence failed on every register), the crossing schemes and the two
constant response bits. The configuration was completed and the run
repeated in full.

Worst paths
-----------

* Setup, func and bist, slow: ``u_list_buf.u_bank_a_word3.dout[18]`` to
  ``u_mbist.fail[3]``, -1.862 ns; 115 endpoints, the memory test's compare
  of every SRAM's output register against its expected bit in one cycle,
  with the SRAM column at the west edge and the compare logic spread.
* At global route the worst was ``u_drain.g_part[3].u_fp32`` from its
  guard register in the spine to ``out_data[20]`` near the result buffer in
  the west, -0.98 ns, with a 0.59 pF wire.
* Output setup, func and bist: ``u_part1/scan_out[1]`` to ``scan_out[7]``,
  -0.737 ns, through the partition view's clock-to-``scan_out`` arc.
* Hold, every mode and corner: ``u_axis_in.hold[43]`` to
  ``u_tgt_buf.u_low.u_sram/A_DIN[43]``, -0.13 ns (slow) to -0.19 ns (fast),
  5 to 12 endpoints.

Clock spread
------------

Flat over both levels (``make check-flat``) the ``clk`` arrivals run from
2.895 to 4.734 ns at the slow corner, a spread of 1.839 ns against the
0.7 ns target. Sign-off's own skew figure for the top's registers alone is
1.19 ns, and the partitions' registers arrive between 3.75 and 3.94 ns
(trunk plus the view's 1.25 to 1.44 ns), so most of the spread lies inside
the top's register trees: the balancing step matches each tree's mean
arrival to the partitions' and leaves the spread within a tree to the tree
builder. Insertion stays within 5.1 ns.

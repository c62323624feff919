Top runs 12 and 13: clocks on Metal4 and Metal5, partition channels kept free
=============================================================================

Two builds of the top from synthesis on partition run 15's clock-tree
views (``build/fpe_part15/views_cts``), four threads to global route and
eight after it. Their ECO and final stage time the partitions on run 15's
final views (``build/fpe_part15/views``).

What changed against top runs 10 and 11
---------------------------------------

* Clock nets route on Metal4 and Metal5 (``flow/top/groute.tcl``, and the
  detailed route and the ECO alike), and the tree stage estimates clock
  wires at the mean of those two layers (``flow/top/cts.tcl``). On trial
  11's tree, rerouted with Metal2 to Metal5 as before, the global route
  read each clock pin from 0.15 ns earlier to 1.09 ns later than the tree
  stage had balanced it (median +0.37 ns, 4,488 pins), with the worst
  setup path's launch leaf the latest; Metal2's resistance per micron on
  this kit's estimate is four times that of Metal4 or Metal5. On Metal4
  and Metal5 the same tree read 0.41 ns lower on average at global route.
* Setup repair is no longer run at global route; the ECO on the extracted
  layout repairs setup. In runs 10 and 11 it ran 90 min without finishing
  a pass.
* The input-port pad step's test for a block lacked a bracket, which
  stopped run 12's tree stage the first time an input register needed
  pads.

Top run 12 (flow of ``c30e358``), stopped at global route
---------------------------------------------------------

Placed at +0.03 ns (ideal clocks); after the tree -0.13 ns setup, TNS
-0.33 ns, hold +0.05 ns, with 1,142 pad buffers (arms 4, roots 134, gates
547, leaves 457). Global route left an overflow of 75 after 30 rounds: 16
of its 18 reported spots were in the 30 um channel between ``u_part2``
and ``u_part3`` below the spine, where the placer had put 39 cells of the
south-east FP32 converter and no horizontal track leaves the channel. Their
nets read up to 15.6 ns of slew (setup -11.28 ns before repair), and the
incremental route after electrical repair stopped the stage (GRT-0116).

Top run 13 (flow of ``0f3bd9c``)
--------------------------------

The channels between the west and the east partitions, north and south of
the spine, now take no rows (``flow/top/floorplan.tcl``);
``check-floorplan-top`` passes on the placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Placement (ideal clocks)
     - -0.19, TNS -0.20
     -
     -
   * - Clock tree
     - +0.06, TNS 0.0
     - +0.05
     - pads: arms 4, roots 138, gates 595, leaves 389; partition flops
       centred at 3.975 ns slow, 1.942 ns fast; every group within 0.04 ns
       of them at the last round; 40 input delay cells, 822 SRAM input
       delay cells in three passes, 201 general hold cells
   * - Global route, before / after repair
     - -3.15 / -2.48, TNS -172.0 / -501.9
     - -0.29 / -0.04
     - no overflow on any layer; corridors past the keep-out: north 88
       wires on Metal3 and 134 on Metal5, south 58 and 73, of 178 tracks a
       layer; 135 buffers from electrical repair, 7 input and 347 SRAM
       input delay cells

The worst path at global route after repair leaves ``u_mbist.active``
through four ``sg13g2_buf_2`` repair buffers into a ``sg13g2_nor2_1`` and
an ``sg13g2_inv_1`` that drive 0.17 and 0.24 pF (2.7 and 2.2 ns) to list
bank A word 1's read flag; the clock skew on it is 0.2 ns. These are
within the slew and capacitance limits, so electrical repair leaves them,
and sizing in the ECO on the extracted layout is to take them.

Detailed route (eight threads, 46 min): router violations by pass 14,816,
1,844, 1,541, 15, 0; antenna repair in three rounds on 429, 36 and 7 nets,
each routed again to 0 violations.

ECO, first attempt
------------------

Extracted before repair (``5_3_eco_routed_*.spef``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
     - Pins over slew, capacitance, fanout
   * - slow
     - -3.566 / -268.4
     - -0.157 / -0.289
     - 72, 71, 52
   * - fast
     - +2.278 / 0.0
     - -0.103 / -2.234
     - 7, 1, 52

The worst setup endpoints are list bank A's read flags
(``u_list_buf.u_bank_a_word*.read_q``, -3.566 to -2.498 ns), a memory-test
compare register (-1.724 ns) and a target-buffer tag (-1.226 ns); the
worst path leaves ``u_mbist.active`` through placement buffers into an
``sg13g2_nor2_1`` and an ``sg13g2_inv_1`` that drive 0.17 and 0.24 pF.

The trunk step read the partitions' flops 0.544 to 0.705 ns (slow) and
0.209 to 0.270 ns (fast) ahead of the top's 4,176 clock pins (mean 3.927
and 1.711 ns) and put 3, 4, 3 and 4 pads on the arms of ``u_part0`` to
``u_part3``, which leaves them 0.156 to 0.162 ns (slow) and 0.032 to 0.046
ns (fast) ahead. Repair on that extraction (new nets estimated) then read
setup +0.007 ns, hold +0.100 ns at the fast corner and no pin over a
limit, with 133 hold buffers, 8 load groups and 14 drivers buffered.

The incremental route of the 1,588 changed nets ended with congestion
(GRT-0115), the first detailed route after it reached 0 violations, and
antenna repair round 1 (73 nets, 161 diodes) stopped on guides marked
congested (DRT-0352). A separate session that only put in the trunk pads
and rerouted the trunk found no overflow, so the congestion comes from the
repair's own changes.

ECO, second attempt
-------------------

With less kept back in its incremental route (Metal2 0.5, Metal3 0.1,
Metal4 0.1, flow of ``8b99d85``) the ECO repeated the same repair and
trunk pads, its incremental route again ended with congestion (GRT-0115),
the detailed route of the changed nets reached 0 violations, and antenna
repair round 1 stopped again on congested guides (DRT-0352). The stage
wrote no congestion report for the incremental route, so where it
overflows is not yet known; the run ends here, with no ECO database, no
final stage, no GDS and no top sign-off. Next: report the incremental
route's overflow by gcell and the changed nets through it (the ECO's 133
hold buffers and its buffers at SRAM pins are the first suspects, since
the SRAM pin channels' horizontal tracks are the only way in), and fix it
at that cause.

ECO, third and fourth attempts
------------------------------

The third attempt (flow of ``304a262``) took a refused antenna round's
diodes out again to keep the route; it was refused again (184 diodes), and
with the diodes out the design had unrouted nets, so the stage stopped.
The fourth (flow of ``9199991``) keeps the routed database from before
antenna repair as the stage's result when a round is refused, reports the
nets left over their antenna ratio as a failure, and leaves them to
sign-off's antenna check.

The fourth ECO's reroute reached 0 router violations; its antenna round
was refused again (DRT-0352), so the route from before antenna repair is
its result, and the final stage and the GDS followed. The final stage
reads setup -1.880 ns (TNS -82.66 ns) and hold +0.04 ns on its
extraction: the worst path again leaves ``u_mbist.active`` through four
``sg13g2_buf_2`` placement buffers, two of them on 0.32 and 0.52 pF, into
list bank A's read flags (``read_q``); the ECO repairs without buffering,
so these nets need the fan-out of ``u_mbist.active`` split per SRAM, as its
write bit is, or a buffer tree placed along the column.

Sign-off
--------

``signoff run signoff/fpe_top.toml -D top_build=build/top13 -D
part_views=build/fpe_part15/views -D part_build=build/fpe_part15 --record``
at ``0a91f22`` (out ``build/signoff/fpe_top``):

SIGNOFF FAIL: 24 checks passed; failed gatesim, antenna, drc, sdc; open
slack and electrical (their rows from top run 05 in ``signoff/pending``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -1.880 ns in func (231 of 11,356 endpoints, 82.64 ns in all),
       -1.028 ns in bist (``u_drain.g_part[2].u_fp32.kept_q[21]`` to its
       ``out_data[30]``); hold +0.037 ns
   * - electrical
     - slow corner: 5 pins over slew (worst 3.627 ns against 2.507 ns) and
       9 over capacitance (worst ``u_drain.g_part[2].u_fp32.kept_q[21]``,
       558.8 fF against 300 fF); typical corner: 4 SRAM BIST read enables
       at 0.492 ns against 0.476 ns, 2 pins over capacitance
   * - gatesim
     - 0 of 24: from seeds 2 and 3 every test sends wrong data from beat 4
       of the first result packet on (``dc51186bdc51186b`` where a result
       was due); from zeros and ones they pass (design review R20)
   * - antenna
     - 70 nets over ratio, worst 356.5 against 200 on Metal3 (the ECO's
       antenna repair refused, above)
   * - drc
     - 4 markers of 5.1.NW.b1 (PWell width between NWell regions of
       different nets); the kit's extra rules not run above 10,000 cells
   * - sdc
     - in bist, 78 input and 66 output ports untimed: the port budgets'
       reference pin lies behind a clock gate that the mode's case analysis
       holds shut; ``constraints/fpe_top_bist.sdc`` now sets the case
       analysis ahead of the functional constraints (not yet signed off)
   * - power, ir
     - 357.41 mW at the workload with each partition at 75.52 mW (top run
       05 before the clock gates: 477.5 mW); static drop 0.64% on VDD and
       0.68% on VSS
   * - lvs, levels, rtl, equiv, routing, mutants, coverage, bench
     - pass (partitions and SRAMs black boxes in LVS and DRC)

Project checks on the sign-off
------------------------------

``make -k check-flat check-power check-trunk check-tm2`` with
``TOP_BUILD=build/top13`` and ``ECO_PART_VIEWS=build/fpe_part15/views``:

* check-flat, func mode: slow corner spread 1.485 ns (insertion 3.224 to
  4.709 ns), setup -1.880 ns; fast corner spread 0.743 ns (1.407 to
  2.149 ns), hold +0.016 ns; FAIL. The shift and bist modes were still
  running when this record was written.
* check-power: PASS; over both levels at 1.25 times the workload 0.90%
  (VDD) and 0.94% (VSS); worst EM 38.3% at the top (Metal1), 22.4% in the
  partition.
* check-trunk: PASS; 6,411 um of trunk, 73.8 um of pin tapers, 6.6% of the
  DC limit on wires and 7.0% on vias.
* check-tm2: PASS; 146 wide TopMetal2 shapes, no close pair.

Not run on this sign-off: check-mergedem, check-scan, check-xprop,
check-bist, check-floorplan-part, hotspot-top on the final layout.

Layout
------

.. image:: top-13-routed.png

Top run 13's ``5_2_route.odb`` (detailed route, before the ECO) with the
power grid hidden: the SRAM column in the west, the four partitions, the
spine with the keep-out, and the channels between the partitions free of
cells.

Top run 19: setup and hold met; top run 19b ends SIGNOFF PASS
============================================================

Top run 19 is built from synthesis on the top RTL of ``de159b1`` (the FP32
converter's first stage on a prefix carry) and partition run 15's
clock-tree views, with partition run 15's final views for the ECO and
final stages (``build/top19``). The stages up to detailed route ran at
``e164387``'s flow; the ECO stages carry three changes made during the run,
each from what its own reports showed:

* First ECO (``52d5978``): before the clock balance, the buffers on the
  latest top sink's clock path are sized up where their output slew is
  over 0.1 ns at the slow corner. On this route three ``sg13g2_buf_8``
  that the tree stage had put on free-clock nets of 0.21 to 0.24 pF (slews
  0.17 to 0.19 ns) held u_bcast's control registers and list bank B's
  SRAMs at 4.883 ns, 0.38 ns after top run 18b's latest top sink, and the
  balance would have padded every other sink and the partitions' arms up
  to them. Sized to ``sg13g2_buf_16``, the latest top sink reads 4.689 ns
  on the same extraction, and the balance target came down from 4.818 ns
  to 4.602 ns (slow corner, midway arrivals).
* Second and third ECO (``49ad6c3``): sizing only, no pin swaps. In top
  run 18b the third pass swapped the inputs of six cells on the worst
  path, reported +0.109 ns with no cell on it resized, and sign-off read
  -0.236 ns, each swapped cell slower than before (review R23).
* Second and third ECO (``9d8aa2e``): a driver with no larger size on a
  path under the 0.1 ns setup margin, whose output slew is over 0.5 ns,
  gets a ``sg13g2_buf_4`` beside it that takes its loads. The first
  attempt of the third pass, without it, read -0.132 ns from
  ``u_axis_in.list_wr_data[56]`` (``sg13g2_sdfrbpq_2`` on 0.434 pF, slew
  1.376 ns) through a ``sg13g2_nor4_2`` at 1.628 ns of slew, with nothing
  left to size; that pass was stopped and the second ECO ran again with
  the change.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 19
   * - global route, before and after repair (estimate)
     - -1.50 ns, TNS -101.2 ns; after repair -2.78 ns (a ``sg13g2_nor2_1``
       on 0.353 pF into ``u_drain.g_part[3].u_fp32.out_data[8]``), TNS
       -96.8 ns, hold -0.11 ns; corridors 65 to 125 wires in 178 tracks
   * - detailed route
     - 0 violations; antenna rounds of 372, 26 and 3 violations; 0
       violations. The route is byte for byte that of release run 1.2's
       top (same RTL and flow up to this stage)
   * - first ECO, on the route's extraction
     - -3.653 ns, TNS -55.5 ns; hold -0.136 ns slow, -0.255 ns fast; 57
       slew and 48 capacitance violators
   * - first ECO, balance
     - 3 buffers sized on the latest branch (4.883 to 4.689 ns); target
       4.602 ns slow, 2.076 ns fast; 38 pads on the arms, 198 on early
       branches; planned top sinks 4.537 to 4.667 ns, window about
       0.651 ns slow and 0.335 ns fast
   * - first ECO, after repair (estimate)
     - -0.350 ns; hold +0.227 ns slow, +0.100 ns fast; 2 slew violators;
       1,900 diodes paired, 94 moved; 79 delay cells at SRAM pins; 1,772
       nets routed again, 3 antenna rounds
   * - second ECO, on the extraction of the first's reroute
     - -1.686 ns (``u_drain.g_part[3].u_fp32.kept_q[2]`` to
       ``out_data[8]`` through a ``sg13g2_nor2_2`` on 0.449 pF), TNS
       -11.98 ns; hold -0.014 ns fast; 15 slew and 6 capacitance
       violators; clock window about 0.803 ns slow, 0.404 ns fast
   * - second ECO, after sizing and buffering (estimate)
     - +0.116 ns; hold +0.100 ns fast; 12 drivers sized for slew and load,
       5 drivers with no larger size buffered (9 buffers in all); 206
       cells resized or new, 539 nets routed again
   * - third ECO, on the extraction of the second's reroute
     - +0.124 ns; hold +0.049 ns fast; no violator; clock window about
       0.789 ns slow, 0.403 ns fast
   * - third ECO, after sizing (estimate)
     - +0.124 ns; hold +0.100 ns fast; 5 cells new, 74 nets routed again;
       one antenna violation left after three diode rounds (below)

Sign-off
--------

``signoff run signoff/fpe_top.toml --record`` at ``9d8aa2e`` on
``build/top19`` with partition run 15's views and the partition's sign-off
at ``de159b1`` (``build/signoff19``). SIGNOFF FAIL on one item: 29 checks
pass and antenna fails. ``runs/signoff.csv`` was put back to top run 14d's
figures after the run.

* Passed: lock, design, size, structure, placement, crossings, equiv,
  grid, parasitics, electrical (28 of 28), bench (17 of 17), slack (60 of
  60), corners, macros, clocks, exceptions, constrained, sdc, gatesim (24
  of 24), coverage, power, routing, ir, mutants, rtl, lvs (12 of 12), drc
  (0 violations), levels, goals.
* Figures: setup +0.125 ns (func and bist, slow corner), hold +0.070 ns
  (func, fast corner), port skew 0.126 ns, clock latency 4.603 ns, clock
  skew 0.326 ns, clock slew 112 ps; 357.79 mW and 0.63% IR drop at the
  workload; 37,325 placed cells, 0 router violations, 35,739 timed
  endpoints.
* antenna: FAIL, one net. ``net21122``, from ``place13977`` at (350, 510)
  um to ``output21151``, the output buffer of ``m_axis_tdata[8]`` at (40,
  1346) um, runs 884 um on Metal2 down the channel west of the SRAM column
  and 308 um on Metal3; at the buffer's input the Metal2 ratio is 547
  against 200. The third ECO's three diode rounds had put twelve diodes on
  the net, 23 to 35 um from the buffer, and the flow's own antenna check
  still counted the violation after each: the diodes join the net only
  through Metal3, so they do not guard the gate while Metal2 stands alone.
  The ECO stage did not stop on it; the final stage now does (below).

``make check-flat`` on these outputs (six runs, the partition's sign-off
through the same link; ``build/checks/flat19``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup, hold (ns)
     - clk insertion (ns), spread; without derates
     - Verdict
   * - func, slow
     - +0.125, +0.214
     - 4.193 to 4.977, 0.784; 4.414 to 4.740, 0.326
     - FAIL (spread)
   * - func, fast
     - +2.114, +0.046
     - 1.826 to 2.259, 0.433; 1.922 to 2.152, 0.229
     - PASS
   * - shift, slow
     - +4.117, +0.214
     - as func
     - FAIL (spread)
   * - shift, fast
     - +4.515, +0.046
     - as func
     - PASS
   * - bist, slow
     - +0.125, +0.214
     - as func
     - FAIL (spread)
   * - bist, fast
     - +2.114, +0.049
     - as func
     - PASS

Flat setup and hold pass in every mode and corner; the insertion, 4.977 ns
at most, is inside 5.1 ns. The spread at the slow corner, 0.784 ns, is the
check's figure: the latest late arrival against the earliest early one,
with the constraints' 5% derates on the whole of both clock paths and no
common path removed. Without derates the arrivals spread 0.326 ns at the
slow corner and 0.229 ns at the fast one; the derates' share at the slow
corner is 0.458 ns, 5% of the two insertions added. Top run 18b read
0.733 ns (0.290 ns without derates) with a balance target 0.17 ns lower.
The project's other checks (scan, four-state reset, memory test, power,
merged grid, trunk, TopMetal2 spacing, floorplan, hot spot) were not run
on these outputs.

.. image:: top-19-final.png

Final stage: the antenna net
----------------------------

The final stage now reads the antenna check before fill (``f8eec78`` to
``1f874fa``): an output buffer whose input pin breaks a rule goes beside
its net's driver, so that the long wire hangs on the buffer's output,
which no gate reads, and takes ``sg13g2_buf_8`` for that wire; the old
wire's diodes move with it; the trunk is routed again from its guides, as
in the ECO stages; up to three diode rounds follow; and the stage fails if
any violation is left. A jumper repair (``repair_antennas -jumper_only``)
on the same database was tried first, outside the flow: it left the net as
it was and broke the Metal5 ratio on a trunk arm net.

It was run on a copy of top run 19's databases (``build/top19b``), from the
final stage on:

.. list-table::
   :header-rows: 1

   * - Version
     - Result on ``build/top19b``
   * - ``f8eec78``: move, diodes destroyed
     - the route after the move was clean; the check then read three
       other nets over the Metal2 ratio (a clock balance pad's input on a
       trunk arm net, two fanout buffers'); the stage stopped, as written
   * - ``3481fee``: diode rounds added
     - crashed in the first diode round (``dbInst::getBBox`` in
       ``RepairAntennas::setDiodeLoc``), on the diodes that the move had
       destroyed
   * - ``05341c2``: diodes move with the buffer
     - after the move's route one violation was left, the Metal5 ratio at
       ``clk_balance_pad24614`` on a trunk arm net that the stage had not
       touched (486.9 against 200). The ECO stages route the trunk again
       from its guides, because the router rewrites a saved trunk's
       double-width wires with points missing in a new session (top run
       05), and this stage had not; the run was stopped in its first diode
       round
   * - ``1f874fa``: trunk routed again from its guides
     - ``output21151`` moved beside ``place13977`` with its 12 diodes; no
       antenna violation left, no diode round needed; the stage's own
       timing reads setup +0.12 ns and hold +0.08 ns

Top run 19b's sign-off
----------------------

``signoff run signoff/fpe_top.toml --record`` at ``1f874fa`` on
``build/top19b`` with partition run 15's views and the partition's
sign-off at ``de159b1`` beside it (``build/signoff19b``). SIGNOFF PASS:
30 checks pass, none fails (frozen, rebuilt, faults and record not
applicable). ``runs/signoff.csv`` holds its figures.

* Figures: setup +0.125 ns (func and bist, slow corner), hold +0.070 ns
  (func and shift, fast corner), port skew 0.126 ns, clock latency
  4.603 ns, clock skew 0.326 ns, clock slew 112 ps; 357.79 mW and 0.63%
  IR drop (7.59 mV) at the workload; 37,325 placed cells, 654,465 um2 of
  cell area, 0 router violations, 0 DRC violations, 35,739 timed
  endpoints; coverage 99.78% of lines and 98.79% of branches, mutants
  93.3% (80.0% in control).
* Every check that top run 19 passed passes again, and antenna passes.
  The timing figures equal top run 19's: the move changed the two nets
  of one output port's buffer, off every worst path.

The partition's sign-off ran again with ``--record`` at ``1f874fa``, on
partition run 15's layout (``build/signoff_p21``): SIGNOFF PASS, 28
checks passed, every recorded figure unchanged. Both levels therefore end
SIGNOFF PASS at ``1f874fa``: the partition on partition run 15, the top
on top run 19b.

``make check-flat SIGNOFF_OUT=build/signoff19b`` (``build/checks/flat19b``)
reads the same figures as top run 19: flat setup +0.125 ns and hold
+0.046 ns (fast corner), insertion 4.193 to 4.977 ns at the slow corner,
and the spread 0.784 ns slow (FAIL) and 0.433 ns fast (PASS) in every
mode; without derates 0.326 and 0.229 ns.

The project's other checks on top run 19b's and the partition's sign-off
outputs (``make check-scan check-xprop check-bist check-power
check-mergedem check-tm2 check-trunk SIGNOFF_OUT=build/signoff19b
TOP_BUILD=build/top19b``):

* scan shift: PASS at both levels; the partition's 2 chains of 2,864 and
  2,865 flops (401 bits), the top flattened with its partitions 12 chains
  over 27,225 flops (9,555 bits checked, 0 errors).
* four-state reset: PASS at both levels.
* memory test through the TAP on the final netlists: PASS, ``DONE`` 2,591
  cycles after Update-DR with no ``FAIL`` bit; with one cell of list bank
  B word 1 stuck at 0, ``FAIL`` bit 5 alone.
* supply EM and IR at 1.25 times the workload, per level: PASS; worst top
  wire 34.5% of the DC limit (a TopMetal2 VSS tap), partition 22.9%; drop
  over both levels 0.90% (VDD) and 0.87% (VSS).
* merged grid of the top and four partitions: PASS; worst TopMetal2
  segment 43.8% (VSS), worst Metal1 25.2%, every via 4.2% or less; drop
  0.93% (VDD) and 1.02% (VSS).
* TopMetal2 spacing: PASS, 146 wide shapes.
* clock trunk: PASS, 6,792 um, 145.8 um of pin tapers, 6.7% of the DC
  limit on wires and vias.

The floorplan checks and the hot spot were not run on top run 19b.

.. image:: top-19b-final.png

Next steps
----------

* Release run 1.2 (clean checkout of ``f295ba3``, ``make signoff
  SIGNOFF_FLAGS=--release``; its checkout was moved to each of the ECO and
  final stage commits above before those stages started, as its times
  file records) was running when this record was written: its partition
  passes ``signoff run --release``, and its top repeats this route and
  hit the same antenna net in its final stage, which moved the same
  buffer.
* The clock spread at the slow corner: 0.784 ns against 0.7 ns, of which
  0.458 ns is the derates' share.
* The hand-off views are still those of top run 14d.

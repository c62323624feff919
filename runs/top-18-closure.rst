Top run 18: per-SRAM test flags, a buffer at each partition input, a third ECO
==============================================================================

Top run 18 is built from synthesis at ``8d8c5c5`` (top RTL and top flow;
the ECO stages as at ``fe13e18``) on partition run 15's clock-tree views,
with partition run 15's final views for the ECO and final stages
(``build/top18``). It carries every fix that top run 17c's and release run
1.1's sign-off pointed to:

* RTL (README's freeze notes, review R23): the memory test's march and
  write flags have a registered copy beside each SRAM, so no single
  register drives the twelve read flags across the die; the FP32
  converter's rounding takes a prefix carry and selects a precomputed
  exponent. Both modules were proved equal to the previous RTL with Yosys
  (``equiv_make``, ``equiv_simple``, ``equiv_induct``); sign-off's bench,
  coverage and mutants pass at both levels on the new RTL (``signoff run
  --only``, the same survivors as before).
* Global route (review R22): a ``sg13g2_buf_2`` beside each of the 948
  partition inputs other than the clock, placed before the diodes, so
  that no partition net is long and every net that feeds them can be
  repaired. This did not route (below) and was taken out at ``980b1d0``.
* ECO (review R23): the second ECO's sizing runs again on the extraction
  of its own reroute (``eco3-top``); both passes repair hold to 0.1 ns.

Trial top run 17f
-----------------

Before top run 18 reached its ECO, the new ECO stages ran on a copy of top
run 17c's route (old RTL, ``build/top17f``), with sign-off's timing only:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - second ECO, after its sizing (estimate)
     - -0.255
     - +0.052
   * - third ECO, on the extraction of the second's reroute
     - -0.914
     - +0.052
   * - third ECO, after its sizing (estimate)
     - +0.087
     - +0.052
   * - sign-off (``--only timing``)
     - -0.487 (``u_mbist.bist_men`` to list bank B word 0's read flag)
     - -0.010 (``u_drain.g_conv[1].slot_q[0]``)

The third pass takes back part of the reroute's loss, not all of it; the
worst path is the one that top run 18's RTL removes. The sign-off hold
miss sits behind the leaf clock net that the first ECO rerouted 3,013 um
long (200 um in the route stage), so both ECO passes now repair hold to
0.1 ns. In this trial the first ECO also routed the changed clock nets
without a rule on the signal layers (Metal2 to Metal5); the leaf net came
back as long, with its guides running 1.2 mm west along the spine, so that
change was taken out (``d480b03``).

Trial top run 17g
-----------------

Top run 17c's route again (old RTL), through the ECO of ``980b1d0``: the
first ECO's ``repair_design`` takes every net, the partitions' too, and
then moves each antenna diode to the net of the pin it was placed beside
(``build/top17g``; ``signoff run --only timing``).

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - first ECO, after its repair (estimate); 2,112 diodes paired, 140
       moved
     - -0.162
     - +0.100
   * - second ECO, on the extraction of the first's reroute
     - -2.070 (``bist_wen`` to list bank B's read flag; old RTL)
     - +0.019
   * - second ECO, after its sizing (estimate)
     - -0.025
     - +0.100
   * - third ECO, after its sizing (estimate)
     - +0.069
     - +0.100
   * - sign-off (``--only timing``)
     - -0.209 (``u_drain.g_part[2].u_fp32`` guard to output; old RTL),
       20 endpoints
     - +0.084

The first ECO's reroute converged in 34 router iterations (the earlier
ECOs took 5), and every check of the timing group passed but slack and
electrical. No pin is over its load limit now, and the fanout check
(diodes aside) passes. The four diodes on ``scan_mode``'s net still read
4.08 ns of slew: ``repair_design`` left that net as it was (it plans on
Steiner trees, and the net's route is far longer), and the second and
third ECO, finding no larger size for its ``sg13g2_buf_16`` driver, put a
``sg13g2_buf_4`` after it that takes every load, which makes it slower.

Top run 18: the route stage stopped
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 18
     - Top run 17 (for comparison)
   * - global route, before repair
     - -4.86 ns, TNS -381.6 ns
     - not recorded here
   * - global route, after repair
     - -1.727 ns (``scan_in[2]`` to the first flop of its chain, a
       0.765 pF net), then -1.543 ns from ``u_axis_in.list_wr_data[18]``
       (a flop driving 0.284 pF), TNS -210.0 ns; hold -0.19 ns
     - -4.19 ns (``u_mbist.bist_men`` to list bank B's read flag), TNS
       -59.4 ns
   * - detailed route, first pass
     - 0 violations after 7 iterations
     - 0 after 6
   * - antenna round 1 (1,014 diodes)
     - 0 violations after 13 iterations
     - 0 after 8 (1,111 diodes)
   * - antenna round 2 (171 diodes)
     - 14,645, 2,337, 1,966, 1,527, 1,167, 1,033, 966 violations after
       iterations 0 to 6; stopped after 95 min in the stage
     - 0 after 6 (66 diodes)

The global-route figures are the stage's estimates, which read about
0.6 ns worse than extraction on this kit; setup is left to the ECO.

The router's report after the fifth iteration of round 2 (1,033
violations: 813 shorts, 220 spacing) puts 633 of them at x 1,900 to
2,000 um and 251 at x 1,800 to 1,900 um, all at y 1,505 to 1,545 um, in
the strip below ``u_part0``'s pins, and 147 in the same strip below
``u_part1``'s (x 3,300 to 3,400 um). Each partition has 189 of its 302
signal pins within 100 um of its spine edge, a pin every 0.53 um. The
route stage's database before antenna repair holds 278 ``sg13g2_buf_2`` and
127 diodes within 40 um below ``u_part0``'s edge between x 1,700 and
2,100 um. The nets named are partition stubs (``partpin_net_*``), the
broadcast (``east_data``) and a drain capture gate's clock. The south
partitions' pin strips, with the same pin pattern and as many buffers,
routed with 2 violations. The run was stopped; the layout picture below
is its route before antenna repair.

.. image:: top-18-route.png

Top run 18b
-----------

Top run 18's databases up to the clock tree (the new RTL; ``build/top18b``),
then global route without the pin buffers and the rest of the flow at
``980b1d0`` (first ECO: every net repaired, diodes moved back beside their
pins) and ``e164387`` (second and third ECO: no weaker buffer after a
buffer at its largest size).

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 18b
   * - global route, after repair (estimate)
     - -1.31 ns (``u_mbist.bist_addr[3]`` through the next write flag to
       its copies ``bist_wen[*]`` beside the SRAMs), TNS -115.95 ns,
       hold -0.03 ns; corridors 64 to 133 wires in 178 tracks
   * - detailed route
     - 0 violations; antenna rounds of 883, 29 and 3 diodes; 0 violations
   * - first ECO, on the route's extraction
     - -2.189 ns, TNS -67.9 ns; hold -0.030 ns slow, -0.135 ns fast;
       75 slew and 61 capacitance violators
   * - first ECO, balance planned
     - top sinks 4.369 to 4.499 ns slow; window about 0.622 ns slow and
       0.333 ns fast; 34 pads on the arms, 194 on early branches
   * - first ECO, after repair (estimate)
     - +0.023 ns; hold +0.275 ns slow, +0.100 ns fast; no slew or
       capacitance violator; 1,728 diodes paired, 84 moved; 170 delay cells
       at SRAM pins
   * - second ECO, on the extraction of the first's reroute
     - -1.191 ns (``bist_addr[7]`` to ``bist_wen[1]``: the next write flag
       reaches its twelve copies through a ``sg13g2_buf_2`` on 0.647 pF),
       TNS -43.9 ns; hold +0.028 ns fast; 8 slew, 1 capacitance
       violator; clock window about 0.734 ns slow and 0.343 ns fast
   * - second ECO, after its sizing (estimate)
     - -0.073 ns (one endpoint); hold +0.100 ns fast; no violator; 95
       cells resized or new, 293 nets routed again
   * - third ECO, on the extraction of the second's reroute
     - -0.179 ns, TNS -0.611 ns; hold +0.078 ns fast; no violator; clock
       window about 0.733 ns slow and 0.343 ns fast
   * - third ECO, after its sizing (estimate)
     - +0.109 ns; hold +0.100 ns fast

Top run 18b's sign-off
----------------------

``signoff run signoff/fpe_top.toml --record`` at ``e164387`` on
``build/top18b`` with partition run 15's views and the partition's
sign-off at ``d480b03`` (``build/signoff18b``). SIGNOFF FAIL: 27 checks
pass; slack fails on setup, and lvs and levels fail for the run's set-up
(below). Figures: setup -0.236 ns, hold +0.078 ns, port skew 0.130 ns,
clock latency 4.443 ns, 355.68 mW and 0.67% IR (VSS; 0.66% VDD) at the
workload, 35,721 timed endpoints; DRC (590 rules), antenna, routing and
the gate-level runs pass. ``runs/signoff.csv`` was put back to top run
14d's figures after the run.

* slack: FAIL. Setup -0.236 ns at the slow corner in func and bist mode,
  5 of 11,435 endpoints, -0.682 ns in all, from ``u_drain.cap_sum[1]``
  to ``u_drain.g_part[0].u_fp32.zeros_q[1]``: the converter's first stage
  (two's-complement magnitude and leading-zero count, 6.1 ns of logic in
  21 gates). The launch register's clock reads 4.595 ns and the capture
  register's 4.144 ns: with the 5% derates on 4.4 ns of insertion the two
  clock paths part by 0.45 ns, of which reconvergence gives back 0.34 ns.
  The third ECO had read this path at -0.179 ns on its own extraction (the
  same cells, 0.06 ns apart), and its report after sizing read +0.109 ns
  worst setup with this path's cells unchanged, so that report is not a
  measure of the repaired layout (review R23). Hold passes (+0.078 ns, the
  least over every mode and corner).
* lvs: ERROR on one item, ``inside/fpe_part`` ("nothing shows that this
  macro is clean"); the other 12 items pass. This comes from the run's
  set-up, not the layout: while the top was being signed off, a new
  partition sign-off started into ``build/signoff/fpe_part`` (the folder
  that the top's sign-off reads through its ``fpe_part`` link) and emptied
  it; it was stopped, and the folder was filled again with release run
  1.1's partition sign-off (SIGNOFF PASS of the same partition layout, but
  built in the release's own folder), whose files the top's LVS does not
  match with ``build/fpe_part15``'s GDS. Top run 17c's sign-off, with the
  partition's own folder, passed this item.
* levels: FAIL, "build/signoff/fpe_part/report.json says PASS, but changed
  since: rtl/fpe_fp32.sv". The report in that folder was release run 1.1's
  (``7991b90``), and the converter's first stage was committed
  (``de159b1``) while the top's sign-off ran. The partition passes its own
  sign-off at ``de159b1`` (below).

Both items were run again on the same layout with the partition's own
sign-off at ``de159b1`` beside the top's (``signoff run --only lvs`` and
``--only levels``, each with its own ``--out``, at ``796e5ce``): LVS
passes (the partition and the SRAMs as black boxes, the partition passed
in its own sign-off) and levels passes. Only setup keeps top run 18b from
SIGNOFF PASS.
* Passed: lock, design, size, placement, structure, antenna, crossings,
  parasitics, grid, equiv, electrical (no pin over slew, load or fanout:
  ``scan_mode``'s net is repaired), bench (17 of 17), corners, macros,
  clocks, exceptions, constrained, sdc, gatesim (24 of 24), coverage,
  power, routing, mutants, ir, rtl, drc, goals.

``make check-flat SIGNOFF_OUT=build/signoff18b`` on these outputs (the
partition's through the same link):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup, hold (ns)
     - clk insertion (ns), spread
     - Verdict
   * - func, slow
     - -0.236, +0.214
     - 4.068 to 4.801, 0.733
     - FAIL (setup, spread)
   * - func, fast
     - +2.304, +0.049
     - 1.766 to 2.133, 0.368
     - PASS
   * - shift, slow
     - +4.254, +0.214
     - 4.068 to 4.801, 0.733
     - FAIL (spread)
   * - shift, fast
     - +4.562, +0.049
     - 1.766 to 2.133, 0.368
     - PASS
   * - bist, slow
     - -0.236, +0.214
     - 4.068 to 4.787, 0.719
     - FAIL (setup, spread)
   * - bist, fast
     - +2.340, +0.049
     - 1.766 to 2.133, 0.368
     - PASS

The spread at the slow corner is 0.033 ns over the 0.7 ns limit, and the
insertion, 4.801 ns at most, is inside the 5.1 ns limit; release run 1.1
read 1.478 ns and 5.761 ns. The ECO's balance had planned about 0.622 ns
and read about 0.733 ns on the extraction of its reroute: no leaf clock
net came back long in this run.

.. image:: top-18b-final.png

The partition's sign-off at ``de159b1`` (the FP32 converter's first-stage
change is in its bench) ends SIGNOFF PASS with every recorded figure
unchanged (``build/signoff_p20``).

Next steps
----------

* A top of the current RTL (the converter's first stage on a prefix
  carry), through the same flow, for the 0.236 ns on its first stage.
* The ECO's report after sizing should be read on extracted parasitics;
  until then only the next stage's extraction and sign-off are measures.
  In the third ECO, ``repair_timing`` (size-up and pin-swap moves) read
  the worst path at -0.179 ns, resized 6 cells and swapped the inputs of
  6, and reported +0.109 ns; sign-off reads that path at -0.236 ns with
  the same cell types on it. Swapped inputs move the nets' pins, so those
  nets are estimated on Steiner trees and routed again; the next trial is
  the size-up move alone. A stand-alone probe of the same repair on the
  same extraction, outside the stage's incremental global route, crashed
  in the pin-swap move (``SwapPinsMove``, segmentation fault), so the
  report could not be read again there.
* The clock spread at the slow corner, 0.033 ns over its limit: the
  balance plans 0.622 ns, and the reroute adds about 0.11 ns.

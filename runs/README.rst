Runs
====

Each row is one run that decided something. Slack is at the slow corner with
scan flops, 5% OCV and the 210 ps setup uncertainty, and hold at the fast
corner, with ideal clocks before the clock tree and the built tree after it.
Cells are logic cells at synthesis (buffers and ties aside). Where a run
went through sign-off, its slack is sign-off's, from its own extraction.
``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures of the last recorded run of each level, which sign-off's record
check compares with later runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells, area
   * - Partition, first placement (four slots)
     - placement
     - -6.158
     - -17,965
     - +0.094
     - not run
     - not run
     - 56,628, core 1236 um square
   * - :doc:`part-01-two-slots`
     - placement
     - -4.595
     - -3,965
     - +0.093
     - not run
     - not run
     - 52,469, core 1198 um square
   * - :doc:`part-02-fence-and-chains`
     - placement
     - -2.744
     - -2,923
     - +0.093
     - not run
     - not run
     - 52,469, core 1198 um square
   * - :doc:`part-03-arithmetic-mapping`
     - placement
     - -2.960
     - see record
     - see record
     - not run
     - not run
     - 53,923, core 1262 um square
   * - :doc:`part-04-repipelined`
     - placement
     - -2.159
     - -1,235
     - +0.092
     - not run
     - not run
     - 53,983, core 1206 um square
   * - :doc:`top-01-first-floorplan`
     - global route
     - -2.18
     - -192.28
     - -0.43
     - 780
     - not run
     - die 4041.8 x 2887.0 um
   * - :doc:`part-05-no-weak-buffers`
     - placement
     - -1.880
     - -924
     - +0.094
     - not run
     - not run
     - 53,983, core 1206 um square
   * - :doc:`part-06-reworked-stages`
     - placement
     - -0.300
     - -2.63
     - +0.094
     - not run
     - not run
     - 49,561, core 1187 um square
   * - :doc:`part-07-clock-tree-global-route`
     - global route
     - -0.340
     - -12.9
     - +0.069
     - 0
     - not run
     - 49,561, core 1187 um square
   * - :doc:`top-02-channel-and-tree`
     - detailed route, before antenna repair
     - -0.19 placed, -3.55 global route
     - -0.39 placed, -342 global route
     - -3.14 global route
     - 0
     - 0 before antenna repair
     - die 3956.4 x 2826 um
   * - :doc:`part-08-first-route`
     - GDS, full sign-off run
     - -0.304 (sign-off); +0.026 (flow's extraction)
     - -2.05 (sign-off)
     - +0.084 (sign-off, fast)
     - 0
     - 0 router violations; DRC 0 (sign-off, extra rules)
     - 49,560, core 1187 um square
   * - :doc:`part-09-gated-scan-via-rc`
     - GDS, full sign-off run
     - -0.286 (sign-off); -0.044 (flow's extraction)
     - -2.37 (sign-off)
     - +0.074 (sign-off, fast)
     - 0
     - 0 router violations; DRC 0 (sign-off, extra rules)
     - 49,560, core 1187 um square
   * - :doc:`top-03-routed-gds`
     - GDS, full sign-off run
     - -1.862 (sign-off); -1.19 (flow's extraction)
     - -21.97 (sign-off)
     - -0.191 (sign-off, fast)
     - 0
     - 0 router violations; DRC 0 (sign-off, main rules)
     - 18,287 at synthesis; die 3908.8 x 2792 um
   * - :doc:`part-10-eco-corner-cap`
     - GDS, full sign-off run
     - -0.308 (sign-off and flow's extraction)
     - -6.95 (sign-off)
     - +0.084 (sign-off, fast)
     - 0
     - 0 router violations; DRC 0 (sign-off, extra rules)
     - 49,560, core 1187 um square
   * - :doc:`top-04-global-route`
     - detailed route, stopped after antenna repair
     - -0.15 after the tree, -1.56 global route
     - -1.50 after the tree, -81.3 global route
     - -0.09 global route
     - 0
     - 305 router violations when stopped
     - die 3908.8 x 2792 um
   * - :doc:`top-05-routed-eco-signoff`
     - GDS, full sign-off run
     - -0.213 (sign-off and flow's extraction)
     - -2.47 (sign-off)
     - +0.081 (sign-off)
     - 0
     - 0 router violations; DRC 0 (sign-off, main rules)
     - 18,252 at synthesis; die 3908.8 x 2792 um
   * - :doc:`top-06-gated-tree-trial`
     - clock tree (trial)
     - +0.004 placement, +0.055 after the tree
     - 0 after the tree
     - +0.050 after the tree
     - not run
     - not run
     - 132 clock gates after splitting; flat spread 0.606 / 0.387 ns (estimate)
   * - :doc:`top-07-hot-spot-floorplans`
     - trials 07 and 08 in global route (stopped), 09 placed
     - -0.04 (07) and +0.07 (08) after the tree
     - not read
     - +0.05 after the tree
     - two rounds at placement: 19,898 with the drain held, 6,121 placed
       freely (top run 05: 7,346)
     - not run
     - hot spot 174 to 560 um at placement (area estimate)
   * - :doc:`top-10-routable-floorplan`
     - global route; its repair stopped after 90 min
     - -0.18 after the tree
     - not read
     - +0.05 after the tree
     - 0 after global route (-1.405 setup, -0.627 hold before repair)
     - not run
     - flat spread 0.560 / 0.460 ns at the tree stage (estimate)
   * - :doc:`part-14-prefix-adders`
     - detailed route (run in progress)
     - -0.075 placement, -0.015 after the tree, -0.590 global route
     - -0.144 placement, 0.0 after the tree, -9.6 global route
     - +0.051 after the tree
     - 0 (Metal4 at 0.10)
     - not run
     - 5,729 flops; 58.6% at floorplan
   * - :doc:`part-15-pin-strip`
     - sign-off: SIGNOFF PASS
     - +0.205 (sign-off); -0.044 placement, -0.011 after the tree, -0.447
       global route
     - 0.0
     - +0.048
     - 0
     - clean (sign-off, with the extra rules)
     - 56,664 at synthesis; 75.52 mW
   * - :doc:`part-15b-antenna-margin`
     - partition run 15 with the new antenna stage after its ECO: a diode
       beside each of seven gates between 90% and 100% of the limit, none
       left at 90%; final views moved by up to 21.9 ps (slow); sign-off:
       SIGNOFF PASS
     - +0.205 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - as run 15
     - 0 router violations after the antenna stage
     - as run 15
   * - :doc:`top-12-clock-layers`
     - run 12 stopped at global route; run 13 signed off, SIGNOFF FAIL
       (gatesim, antenna, drc, sdc; slack and electrical open)
     - run 13: +0.06 after the tree, -2.48 global route, -3.566 routed
       before the ECO, -1.880 sign-off
     - run 13: -501.9 global route, -268.4 routed before the ECO
     - run 13: +0.05 after the tree, -0.157 routed before the ECO, +0.037
       sign-off
     - run 12: 75 in a partition channel; run 13: 0
     - run 13: 4 NW.b1 markers; 70 antenna nets
     - flat spread at global route 1.502 / 0.723 ns (estimate)
   * - :doc:`top-14-enable-copies`
     - run 14 signed off, SIGNOFF FAIL (gatesim, antenna, slack;
       electrical open); run 14b SIGNOFF OPEN (electrical: two hold cells
       over 300 fF); run 14d SIGNOFF PASS (30 checks)
     - +0.05 after the tree, -1.61 global route, -1.491 routed before the
       ECO; sign-off: run 14 -1.816, run 14b +0.015, run 14d +0.015
     - -188.0 global route, -117.8 routed before the ECO
     - +0.05 after the tree, -0.172 routed before the ECO; sign-off +0.008
       (runs 14b and 14d)
     - 0
     - run 14: 93 antenna nets; runs 14b and 14d: clean (main rules)
     - flat spread 1.590 / 0.788 ns (run 14b, ``make check-flat``)
   * - :doc:`release-1.0`
     - both levels from a clean checkout of ``c9acf5b``; partition SIGNOFF
       PASS with ``--release`` (equal to partition run 15), top SIGNOFF FAIL
       (slack, clocks, electrical, record); flat window 1.889 / 0.951 ns
     - partition +0.205; top -0.083 (sign-off)
     - top -2.636 routed before the ECO (flow's extraction)
     - partition +0.048; top +0.011 (sign-off)
     - 0
     - 0 (DRC and LVS pass at both levels)
     - partition as run 15; top 36,088 placed cells, 645,640 um2 of cells
   * - :doc:`release-1.1`
     - both levels from a clean checkout of ``7991b90``; partition SIGNOFF
       PASS with ``--release`` (partition run 15 file for file); top
       SIGNOFF FAIL (slack, electrical, record); project checks: flat
       timing and the hot spot fail, the rest pass
     - partition +0.205; top -1.009
     - top -1.361 (8 endpoints)
     - partition +0.048; top -0.021
     - 0 at global route
     - DRC and LVS pass at both levels
     - top cell area 638,582 um2
   * - :doc:`top-16-clock-balance`
     - trials of the ECO's clock balance on top run 14d's route, to GDS;
       sign-off's timing only: setup missed, flat clk window 0.969 / 0.444 ns
       (run 16) and 0.821 / 0.420 ns (run 16b), slow / fast
     - second ECO +0.009 (16) and +0.001 (16b); sign-off -0.121 and -0.174
     - sign-off -1.003 (16) and -1.508 (16b)
     - sign-off +0.017 (16) and +0.037 (16b, flat)
     - not run
     - 0 router violations after the second ECO (16b); DRC not run
     - top run 14d's cells, 104 pads out and 155 (16b) or 221 (16) in
   * - :doc:`top-17-repeatable-synthesis`
     - top run 17 from synthesis to route, the same databases as release
       run 1.1's; 17b stopped in the first ECO (six shorts); 17c to GDS and
       sign-off (SIGNOFF FAIL: slack, electrical); 17d to GDS, arms only;
       17e a second-ECO variant on 17c's first ECO, sign-off's timing only
     - -4.19 groute after repair; -2.397 before the first ECO; 17c second
       ECO +0.011, sign-off -0.439; 17d final -0.45
     - 17c sign-off -0.905
     - 17c sign-off -0.016
     - 0 at global route (first route)
     - 17c: 0 router violations, DRC and LVS pass
     - 17c cell area 638,545 um2
   * - :doc:`top-18-closure`
     - 17f and 17g: top run 17c's route through the new ECO stages, sign-off
       timing only; 18 from synthesis (new RTL, pin buffers), route stage
       stopped in antenna round 2; 18b from 18's tree to GDS and sign-off
     - 18 groute -1.727; 18b groute -1.31, first ECO +0.023 (estimate),
       second ECO -1.191 before and -0.073 after sizing; 18b sign-off
       -0.236; 17f sign-off -0.487, 17g -0.209 (old RTL)
     - 18b second ECO -43.9 before sizing
     - 17f -0.010, 17g +0.084, 18b +0.078 (sign-off)
     - 0 at global route
     - 18: 966 router violations when stopped; 18b 0 after route and ECOs;
       18b sign-off FAIL on setup only (LVS and levels pass when run again
       with the partition's own sign-off), DRC passes
     - 18 and 18b: 948 pin buffers in 18 only
   * - :doc:`top-19-closure`
     - 19 from synthesis (RTL of ``de159b1``), ECO changes made during the
       run (latest clock branch sized, sizing without pin swaps, buffers
       after drivers with no larger size); sign-off; 19b: the final stage's
       antenna repair on a copy
     - groute -2.78 after repair; first ECO -3.653 before, -0.350 after
       (estimate); second ECO -1.686 before, +0.116 after; third +0.124;
       sign-off +0.125 (19 and 19b)
     - second ECO -11.98 before sizing
     - +0.070 (sign-off)
     - 0 at global route
     - 0 after route and ECOs; 19 sign-off FAIL on one antenna net only
       (29 checks pass, DRC and LVS among them); 19b (final stage's antenna
       repair) SIGNOFF PASS at ``1f874fa``
     - 37,325 placed at sign-off
   * - :doc:`part-10b-eco-without-rebuffering`
     - ECO trial on run 10's route, final stage
     - -0.347 (flow's extraction)
     - -4.6 (flow's extraction)
     - +0.085 (flow's extraction)
     - 0
     - 0 router violations
     - 49,560, core 1187 um square
   * - :doc:`part-11-packed-arrays`
     - clock tree, stopped in global route
     - -0.465 placement, -0.410 after the tree
     - -26.7 placement, -1.5 after the tree
     - +0.056 after the tree
     - not run
     - not run
     - core 1187 um square
   * - :doc:`part-11b-clock-gate-trial`
     - clock tree
     - -0.739 placement, -0.394 after the tree
     - -59.6 placement, -13.1 after the tree
     - +0.054 after the tree
     - not run
     - not run
     - 46,437, core 1164 um square
   * - :doc:`part-12-frozen-outline-clock-gates`
     - routed; ECO running (no sign-off yet)
     - -0.579 placement, -0.246 after the tree, -0.909 routed before the ECO
     - -24.8 placement, -21.1 after the tree
     - +0.046 after the tree
     - 0
     - 0 router violations before antenna repair
     - 55,856 placed; frozen core, 54.8% at floorplan
   * - :doc:`part-13-shorter-stages`
     - detailed route (even band), stopped at 48 router violations; the
       dense band overflowed global route
     - -0.484 placement, -0.424 after the tree (dense band: -0.096)
     - -7.2 placement, -5.8 after the tree
     - +0.046 after the tree
     - dense band: overflow at the south pins; even band: 0
     - not run
     - 57,647 placed; 5,729 flops
   * - :doc:`top-20-reset-edges`
     - 20 from synthesis (RTL of ``4734c0c``), sign-off FAIL on two slew
       limits, crossing entries, levels and record; 20b: the final stage's
       electrical repair, SIGNOFF PASS at ``1e54751``
     - 20: +0.099 (sign-off); 20b: +0.064 (sign-off)
     - 0
     - 20: +0.064; 20b: +0.063 (sign-off)
     - 0 at global route
     - 0 after route, ECOs and final stage; DRC and LVS pass
     - 22,808 synthesized cells
   * - :doc:`top-21-clear-arcs`
     - top run 20b's third ECO through the new reset ECO stage and the
       final stage; SIGNOFF PASS at ``87da456``; paths through the reset
       clears from -0.726 to +0.005 ns (flat, func, slow)
     - +0.110 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0 at global route
     - 0 after the reset ECO's route and the final stage; DRC and LVS pass
     - 22,808 synthesized cells
   * - :doc:`top-22-macro-antennas`
     - final stage, whose reroute of the SRAM input nets with their
       guard diodes stood at 8,298 violations after five passes (no GDS);
       guard diodes at the partition edges and the partitions' inputs
       given a gate area; ECO estimates +0.073 ns setup, +0.100 ns hold
     - -1.88 global route after repair
     - -83.0 global route after repair
     - -0.08 global route after repair
     - 0 at global route
     - 0 after route and each ECO; 13 antenna violations left by the
       route stage
     - 22,808 synthesized cells
   * - :doc:`top-22b-antenna-margins`
     - final stage of the new antenna guards on top run 22's databases and
       partition run 15's views (a trial, not signed off); GDS written;
       the stricter antenna check fails on one gate inside ``u_part0``
       (201.6 on Metal4), the three nets of top run 21 pass
     - +0.05 (final stage's estimate)
     - 0.00
     - +0.06 (estimate)
     - 0 at global route
     - 0 after the final stage's reroute and two margin rounds
     - 22,808 synthesized cells
   * - :doc:`top-22c-antenna-closure`
     - top run 22's route with its four ECO stages run again on partition
       run 15b's views, then the final stage with the partition-share rule
       (three margin rounds, none left at 95%); ``make check-antenna``
       passes on its GDS; sign-off: SIGNOFF PASS
     - +0.080 (sign-off)
     - 0.0
     - +0.081 (sign-off)
     - 0 at global route
     - 0 after the final stage; DRC and LVS pass
     - 22,808 synthesized cells; 357.31 mW
   * - :doc:`top-22d-empty-folder`
     - both levels from an empty folder: at ``e02e544`` the partition is
       run 15b again and the top equals top run 22c up to the final
       stage, which stopped on ``u_part3/bc_data[135]`` (2.8 times the
       antenna limit after the second margin round's reroute); at
       ``c71ac1c`` the partition is run 15b again (SIGNOFF PASS, figures
       equal) and the top, with top run 22c's figures up to the final
       stage, ends SIGNOFF PASS
     - +0.081 (sign-off)
     - 0.0
     - +0.065 (sign-off)
     - 0 at global route
     - 0 after the final stage; DRC and LVS pass
     - 22,808 synthesized cells; 357.32 mW
   * - :doc:`top-22e-clock-window`
     - top run 22d's flow again from an empty folder, read for the flat
       clock window up to the second ECO (0.695 ns slow after the first
       ECO's reroute, planned 0.633 ns); trials of the new clock trim stage
     - -2.210 (extracted, before the second ECO's repair)
     - -28.6
     - -0.002
     - 0 at global route
     - not run
     - 22,808 synthesized cells

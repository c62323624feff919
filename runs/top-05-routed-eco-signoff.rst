Top run 05: detailed route, ECO and full sign-off on partition run 10
=====================================================================

This run took top run 04's global-route database (top RTL of commit
``40c3257``, partition run 10's clock-tree views) through detailed routing,
the ECO stage, the final stage and GDS, and through a full
``signoff run signoff/fpe_top.toml``. Detailed routing, the ECO and the
final stage ran at eight threads (``TOP_ROUTE_THREADS``); the ECO and the
final stage timed the partitions on their final views, which sign-off
reads. The partition's own sign-off was run again at the same commit
(``signoff run signoff/fpe_part.toml``, 25 checks pass, open slack and
rtl, the same figures as partition run 10).

The layout that was signed off was made by the flow of commit ``29cb14d``;
the sign-off ran at commit ``83ec9b2``, which changes only
``signoff/pending``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Detailed route
     - not timed
     - not timed
     - 0 router violations after the first passes (13 min); antenna repair
       in three rounds of one iteration (407, 28 and 1 nets), 0 router and
       0 antenna violations; 33 min in all
   * - ECO, before repair (extracted)
     - -0.820 / -17.73
     - -0.059 (slow), -0.029 (fast)
     - 82 slew, 70 capacitance and 50 fanout violators at the slow corner
   * - ECO, repaired (estimated)
     - -0.007 / -0.01
     - +0.230 (slow), +0.101 (fast)
     - 2 slew violators
   * - ECO, routed and extracted
     - -0.213 / -1.89
     - +0.236 (slow), +0.055 (fast)
     - 1,122 nets routed again, antenna repair in three rounds; 40 min
   * - Sign-off
     - -0.213 / -2.47 (func)
     - +0.081
     - see below

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - What was seen
     - Cause
     - Fix
   * - The ECO stopped in its first setup iteration with GRT-0703 (no
       segment reaches the pin position)
     - removing a buffer merged a routed net whose wire missed the
       surviving pin, under the incremental global router
     - setup repair without unbuffering (commit ``685b918``)
   * - The routed ECO read -1.202 ns on
       ``u_drain.g_part[3].u_fp32.kept_q`` to ``out_data[5]``, estimated
       at -0.244 ns
     - rebuffering strung 38 single-load ``sg13g2_buf_2`` cells (5 ns) on
       the path
     - setup repair sizes, swaps pins, clones and splits loads only
       (commit ``e650bbe``); the estimate became -0.007 ns and the routed
       result -0.213 ns
   * - First sign-off: structure found eight combinational loops and eight
       fighting drivers on ``scan_out[4]`` to ``scan_out[11]``
     - gating each partition's ``scan_out`` at the top's port left the
       partition-side net with the port's name, and the written netlist
       joined it to the port
     - the final stage renames such nets (commit ``43305dd``); the gate's
       own stage renames them from the next build on
   * - First sign-off: routing and LVS found seven clock-trunk nets open at
       their pins, parasitics found them partly extracted, and Metal2 and
       Metal3 stubs broke the minimum area
     - the router, reading the saved route in the ECO's session, wrote the
       trunk's double-width wires back with points missing (the Metal3
       path from the ``clk`` port to the root buffer kept only its first
       point)
     - the ECO removes the wires of every net with a non-default rule and
       routes them again from their guides (commit ``29cb14d``); the
       second sign-off passes routing, parasitics and LVS

Sign-off
--------

Verdict SIGNOFF OPEN: 27 checks passed; slack, electrical and levels are
open under their rows in ``signoff/pending``. The run took 24 minutes with
12 cores.

* Slack: setup -0.21317 ns on 15 of 10,887 endpoints in func and 9 of
  10,879 in bist, at the slow corner; every other mode and corner passes,
  hold included (worst +0.081 ns). The worst path runs from
  ``u_mbist.bist_bit`` to ``A_BIST_DIN[7]`` of
  ``u_list_buf.u_bank_a_word0.u_sram``: the one register drives the test
  write data of all twelve SRAMs through 14 buffer levels (4.48 to
  11.77 ns), into the SRAM's 0.77 ns setup. Of the 15 endpoints, eight are
  that bit's, six are stream inputs into the list write register
  (``s_axis_tvalid`` and ``s_axis_tdata`` to ``list_wr_data`` and
  ``tgt_rollback``, worst -0.158 ns), whose paths carry hold delay cells
  put there at global route on branches shared with the inputs' 0 ns hold
  budget, and one is ``u_bcast.p2_entry`` to ``a_data[22]`` (-0.193 ns).
  The east FP32 converter's path into the result buffer passes
  (+0.020 ns).
* Electrical (open): at the slow corner 9 pins over their slew limit
  (worst ``u_list_buf.u_bank_a_word3.u_sram/A_DIN[28]`` 1.128 ns against
  0.595 ns; four antenna diodes on long nets up to 3.012 ns against
  2.507 ns) and 3 list-buffer output registers over capacitance (worst
  332.5 fF against 300 fF); at the fast corner one SRAM input at 0.396 ns
  against 0.38 ns.
* IR (pass): 0.8417% on VDD and 0.8311% on VSS against the top's 1.0%
  share, at 477.5 mW with each partition at its own run's 96.46 mW. The
  grid's estimate from the flow's own analysis on top run 03's layout had
  been 0.81% and 0.83%.
* Levels (open): the partition's own run is OPEN (slack, rtl).
* Passed: structure, crossings, placement, antenna, parasitics, equiv,
  grid, corners, bench, constrained, clocks, exceptions, sdc, gatesim (24
  of 24), macros, power, coverage, routing, mutants, rtl, LVS (239,330
  instances, 30,452 nets and 277 ports; partitions and SRAMs as black
  boxes) and DRC (the main deck's 590 rules, 0 markers; the extra rules
  are left out above 10,000 cells).

.. image:: top-05-routed-eco-signoff.png
   :width: 700

The picture shows the final layout's cells with the routing hidden: the
SRAM column in the west, the four partitions, the spine and the keep-out.

Project checks on this layout
-----------------------------

Each ran on the sign-off outputs of this run and of the partition's run at
the same commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-power``
     - pass: at 1.25 times the workload both levels together drop 1.15%
       (VDD) and 1.13% (VSS) of 2%; worst EM 45.4% of the DC limit at the
       top (a TopMetal2 strap at a north tap), 20.2% in the partition
   * - ``make check-trunk``
     - pass: 4,605 um of trunk, 65.4 um of tapers at pins, 6.3% of the DC
       limit
   * - ``make check-tm2``
     - pass: 146 wide TopMetal2 shapes, no pair closer than 5 um over 50 um
   * - ``make check-scan``
     - pass: partition 2 chains (5,683 flops, 401 bits); top flattened with
       its partitions 12 chains (26,825 flops, 9,679 bits), 0 errors. The
       script first stopped on the netlist's part-select
       ``assign scan_out[11:4] = {...}``, which it now reads bit by bit
   * - ``make check-xprop``
     - pass at both levels
   * - ``make check-flat``
     - fail: ``clk`` spread 1.844 ns at the slow corner and 0.842 ns at the
       fast one (limit 0.7 ns), insertion 2.879 to 4.723 ns; flat setup
       -0.308 ns in func and bist (the partition's own path); flat hold
       +0.081 ns, passing in every mode
   * - ``make hotspot-top``
     - fail: 635 um from the keep-out centre, peak at (2425, 885) um, with
       the partition cells sharing each partition's power evenly

Not checked
-----------

The top's own ECO leaves the flow's fanout report with 6 violators at both
corners (``eco_driver_2621578`` drives 22 loads: the ECO's buffer beside an
overloaded driver takes all its loads); sign-off's electrical check did not
fail on fanout. No layout has been built with the drain's register stage
or any change after commit ``29cb14d``.

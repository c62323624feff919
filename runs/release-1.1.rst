Release 1.1 run: both levels from a clean checkout, with a repeatable top synthesis
===================================================================================

The release run built both levels from a clean clone with an empty
``build/`` folder, signed both off with ``signoff run --release`` and ran
every project check, from one command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 08:31 UTC from commit ``f70dac1``. At 10:15, while the
partition was in detailed route and the top had finished its detailed
route, the clone's checkout was moved to ``7991b90``, whose only change
from ``f70dac1`` is in ``flow/top/eco.tcl`` (the partitions' nets kept
out of the first ECO's ``repair_design``, after top run 17b's first ECO
on the same route had stopped with six router shorts). No stage had read
that file yet, and every stage keeps a stamp of its inputs' content, so
the make that was running took the new file when the top's first ECO
began, at 11:12, and the run is the one that a clean checkout of
``7991b90`` makes. The make itself was not restarted.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition (finished, UTC)
     - Top (finished, UTC)
   * - Synthesis
     - 08:33
     - 08:47
   * - Placement
     - 08:37
     - 08:54
   * - Clock tree
     - 08:46
     - 08:59
   * - Global route
     - 09:03
     - 09:18
   * - Detailed route and antenna repair
     - 10:24
     - 09:57
   * - ECO on the extracted route
     - 11:09
     - 11:40
   * - Second ECO (top)
     -
     - 11:54
   * - Final stage, GDS
     - 11:11
     - 11:55
   * - ``signoff run --release``
     - 11:32, SIGNOFF PASS
     - 12:24, SIGNOFF FAIL
   * - ``make checks`` (both levels)
     - 13:16
     -

Partition
---------

The partition is partition run 15 again: its synthesized netlist and its
final database are the same files, and its final views are the same
files. ``signoff run --release`` ends SIGNOFF PASS with 29 checks (the
record check passes 15 of 15): setup +0.205 ns, hold +0.048 ns, 75.28 mW
at the workload, IR drop 1.007 mV (0.08%).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS fpe_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top
---

The top's synthesized netlist is the file that top run 17 made, and its
clock-tree, global-route and routed databases are byte for byte top run
17's (design review R21's synthesis cause is fixed). Its first ECO read
the same extraction and made the same balance and repairs as top run
17c's, on the same inputs, but the detailed route of its changed nets
came out differently from track assignment on, so from there the layout
is a new one: the second ECO read the setup at -0.285 ns where top run
17c's had read +0.011 ns (runs/top-17-repeatable-synthesis.rst).

.. code-block:: text

   balance: planned top sinks 4.628 to 4.758 ns, window about 0.653 ns at the slow corner
   eco: repaired slow setup wns -0.663 tns -0.700, hold wns 0.236 tns 0.000
   balance: rerouted window about 1.481 ns at the slow corner
   balance: rerouted window about 0.788 ns at the fast corner
   eco2: before slow setup wns -1.293 tns -19.654, hold wns 0.036 tns 0.000
   eco2: repaired slow setup wns -0.285 tns -0.285, hold wns 0.070 tns 0.000

``signoff run --release`` at the top:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst antenna_604/A 3.007 ns (at most 2.507), antenna_1210/A 2.999 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place17588/X 616 fF (at most 600), _18319_/Y 304.5 fF (at most 300)
   FAIL  slack        55 of 60 items passed
           fail setup/func/slow_1p08V_125C: -1.0089 ns (at least 0), u_mbist.bist_men$_DFF_PN0_/Q to u_list_buf.u_bank_b_word0.read_q$_DFF_P_/D; 8 of 11400 endpoints miss, by 1.361 ns in all
           fail hold/func/fast_1p32V_m40C: -0.020957 ns (at least 0), u_drain.round_axis[2]$_DFF_P_/Q to u_drain.g_conv[1].axis_q[0]$_DFF_P_/D; 2 of 11376 endpoints miss, by 0.02227 ns in all
   PASS  clocks       33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       13 of 16 items passed
           fail excepted_endpoints: 2060, recorded as 2030 (within 0.02)
           fail setup_slack_ns: -1.0089, recorded as 0.014531 (within 0.143)
           fail wire_length_um: 4.3535e+06, recorded as 3.9447e+06 (within 7.89e+04)
   SIGNOFF FAIL fpe_top (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, faults

The failures are those of top run 17c, on the same causes (design review
R22 and R23): the read path from ``u_mbist.bist_men`` to list bank B's
read registers, the drain register that the reroute of a padded leaf net
made late, the slew of ``scan_mode``'s net to the four partitions, now kept
out of ``repair_design``, and two pins a few femtofarads over their load
limit. The record check compares with top run 14d's figures in
runs/signoff.csv, which stay those of the signed-off top. Clock latency
4.696 ns, clock skew 0.978 ns, port skew 0.153 ns (limit 0.5 ns), 357.43
mW and 8.08 mV (0.67%) IR at the workload, cell area 638,582 um2.

The release is therefore not signed off at the top. The top that stays
signed off is top run 14d, from which the hand-off views are built; ``make
views`` was not run on the release outputs.

Project checks
--------------

``make checks`` ran inside the release run, on its sign-off outputs, after
the top's sign-off had failed. Excerpts, each from the release run:

Supply IR and EM at 1.25 times the workload, per level (``make
check-power``):

.. code-block:: text

   check_power: partition VDD: 342338 segments, worst wire 22.9% (Metal1 at (42.20, 797.58), 0.44 um, 0.101 mA), worst via 3.6% (Via1 at (347.86, 480.06), 5 cuts, 0.072 mA) of the DC limit at 1.25 times the workload
   check_power: top VSS: 521809 segments, worst wire 34.5% (TopMetal2 at (1938.54, 2789.42), 5.16 um, 28.500 mA), worst via 4.8% (Via1 at (1386.85, 1568.70), 5 cuts, 0.096 mA) of the DC limit at 1.25 times the workload
   check_power: VDD: 10.42 mV over both levels at 1.25 times the workload, 0.87% of 1.2 V (limit 2.0%)
   check_power: VSS: 11.21 mV over both levels at 1.25 times the workload, 0.93% of 1.2 V (limit 2.0%)
   check_power: PASS, EM within 60% of the DC limit and IR within 2.0% at 1.25 times the workload

The merged grid of the top and its four partitions, fed only at the twelve
TopMetal2 taps (``make check-mergedem``):

.. code-block:: text

   check_merged_grid: VDD TopMetal2: worst segment 40.7% of the DC limit (33.612 mA, 5.16 um, at (1763.05, 2789.42) in top), 6729 segments, 0 over 60%
   check_merged_grid: VSS TopMetal2: worst segment 43.9% of the DC limit (36.213 mA, 5.16 um, at (1938.05, 2789.42) in top), 6673 segments, 0 over 60%
   check_merged_grid: VSS Metal1: worst segment 25.9% of the DC limit (0.114 mA, 0.44 um, at (1391.47, 1568.70) in top), 308894 segments, 0 over 60%
   check_merged_grid: VSS Via1: worst via 5.8% of the DC limit (0.115 mA, 5 cuts, at (1388.54, 1568.70) in top), 23652 vias, 0 over 60%
   check_merged_grid: VDD: worst drop 11.00 mV, 0.92% of 1.2 V (limit 2.0%), at (2262.00, 1413.72) on Metal1 in top
   check_merged_grid: VSS: worst drop 12.09 mV, 1.01% of 1.2 V (limit 2.0%), at (2262.00, 1409.94) on Metal1 in top
   check_merged_grid: PASS, every strap and via within 60% of the DC limit and each rail within 2.0% at 1.25 times the workload

Clock trunk from the root to each partition pin (``make check-trunk``);
the trunk now counts the balance's pads on the partitions' arms:

.. code-block:: text

   trunk: 68 nets under clock_trunk in build/signoff/fpe_top/layout/final.odb
   trunk: 7067 um of trunk, 170.9 um under double width (tapers at pins of up to 5.0 um allowed)
   trunk: worst current density 6.6% of the DC limit on wires, 7.8% on vias, limit 60%
   trunk: PASS

Memory test through the TAP on the final netlists, scan shift, four-state
reset and TopMetal2 spacing:

.. code-block:: text

   bist_sim: running, expecting FAIL = 0x000
   bist_gate_tb: DONE read 2591 clk cycles after Update-DR, still 0 at 2444 (18 polls)
   bist_gate_tb: read the expected FAIL bits 000000000000
   bist_sim: PASS
   bist_sim: running, expecting FAIL = 0x020
   bist_gate_tb: read the expected FAIL bits 000000100000
   bist_sim: PASS
   scan_shift: 27201 flops on chains, 27201 scan flops in the netlist
   scan_shift: 9579 bits checked, 0 errors
   xprop_sim: 0 unknown samples in 60 cycles
   check_tm2_spacing: 0 pairs closer than 5.0 um over more than 50.0 um

Flat timing over both levels (``make check-flat``) fails in every mode:

.. code-block:: text

   flat_timing: FAIL func slow: setup -1.0088747900429422, insertion of clk 5.761, skew of clk 1.478
   flat_timing: FAIL func fast: hold -0.020956792450127947, skew of clk 0.871
   flat_timing: FAIL shift slow: insertion of clk 5.761, skew of clk 1.478
   flat_timing: FAIL shift fast: hold -0.020978996911248434, skew of clk 0.871
   flat_timing: FAIL bist slow: setup -1.0088747900429422, insertion of clk 5.761, skew of clk 1.478
   flat_timing: FAIL bist fast: hold -0.020956792450127947, skew of clk 0.871

The balance sets every sink near 4.69 ns midway at the slow corner, and
the two drain registers that the reroute made late reach 5.761 ns with the
derate, past the insertion limit of 5.1 ns. The setup and hold misses are
sign-off's own.

The hot spot stays a listed miss (``make hotspot-top``):

.. code-block:: text

   hotspot: keep-out centre (2351, 1397) um, 555 um from the peak, at 0.950 of it
   hotspot: FAIL, the keep-out lies more than 150 um from the hot spot

Both floorplan checks pass. Scan shift (both levels), four-state reset
(both levels), memory test (clean and stuck), supply EM and IR at each
level and on the merged grid, clock trunk and TopMetal2 spacing pass; flat
timing and the hot spot fail. ``make signoff`` ended at 13:16 with ``make
signoff: a sign-off run or a check failed`` and a non-zero exit.

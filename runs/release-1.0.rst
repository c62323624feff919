Release 1.0 run: both levels from a clean checkout
===================================================

The release run builds both levels from a clean clone of commit
``c9acf5b`` with an empty ``build/`` folder, signs both off with
``signoff run --release``, and runs every project check, all from one
command:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

The first start, at 03:06 UTC, passed ``--release --record``. signoff
refuses that pair (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so the partition's sign-off
stopped at once while the top's first ECO stage ran. That make was stopped
at 05:57 and the same command was started again with ``--release`` alone.
Every stage keeps a stamp of its inputs' content, so the second start
reused the stages that had finished and ran the top's first ECO stage
again from its start. No file of the checkout changed between the two
starts. The Makefile's comment now gives the command above.

Stages
------

Partition and top run side by side: the top is placed and routed on the
partition's clock-tree views while the partition routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition (finished, UTC)
     - Top (finished, UTC)
   * - Synthesis
     - 03:10
     - 03:27
   * - Floorplan, grid, placement
     - 03:16
     - 03:33
   * - Clock tree (partition: and its views)
     - 03:26
     - 03:37
   * - Global route
     - 03:41
     - 03:49
   * - Detailed route, before and after antenna repair
     - 04:31, 05:09
     - 04:05, 04:54
   * - ECO on the extracted route
     - 05:47
     - 06:14 (second start)
   * - Second ECO (top)
     -
     - 06:44
   * - Final stage, GDS, final views
     - 05:50
     - 06:51
   * - ``signoff run --release``
     - 06:18, SIGNOFF PASS
     - 07:15, SIGNOFF FAIL
   * - ``make checks`` (both levels)
     - 08:00
     -

Partition
---------

The partition came out equal to partition run 15: every figure that
sign-off records matches run 15's (the record check passes 15 of 15), and
its synthesized netlist is the same file. Sign-off ends SIGNOFF PASS with
``--release`` (29 checks passed; frozen, macros, rebuilt, levels and
faults have nothing to judge).

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS fpe_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.205 ns, hold +0.048 ns, 75.28 mW at the workload, IR drop
1.007 mV (0.08%).

Top
---

The top came out as a new layout. Its synthesized netlist differs from top
run 14's: the twelve buffers that drive the result buffer's kept
``done_up`` and ``done_down`` nets drive other bits, and every synthesis of
the same files gives another such order (design review R21). Placement
starts from that netlist, so timing closure started anew, and the flow's
margins did not absorb it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 14d
     - Release run's top
   * - Setup before the first ECO, slow corner (flow's extraction)
     - -1.491 ns
     - -2.636 ns
   * - Setup before / after the second ECO (flow's extraction)
     - -0.926 / +0.002 ns
     - -1.811 / -0.087 ns
   * - Sign-off setup, slow corner
     - +0.015 ns
     - -0.083 ns, 38 endpoints (list bank B word 1's SRAM read data)
   * - Sign-off hold, fast corner
     - +0.008 ns
     - +0.011 ns
   * - Port skew at the clk port registers, slow corner
     - within 0.5 ns
     - 0.806 ns (``u_axis_in.entry[5]`` at 4.795 ns against a mean of 3.989 ns)
   * - Pins over the capacitance limit
     - none
     - one, ``u_list_buf.u_bank_b_word1.dout[31]``, 305 fF against 300 fF
   * - Power and IR at the workload
     - 354.96 mW, 0.67%
     - 357.38 mW, 0.68% (8.22 mV)

``signoff run --release`` at the top:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
   FAIL  slack        58 of 60 items passed
   FAIL  clocks       30 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  record       14 of 16 items passed
           fail cell_area_um2: 6.4564e+05, recorded as 6.2855e+05 (within 1.26e+04)
           fail excepted_endpoints: 2036, recorded as 2030 (within 0.02)
   SIGNOFF FAIL fpe_top (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The record check compares with top run 14d's figures in runs/signoff.csv,
which were not rewritten, since the release top is not signed off. Bench
(17 of 17), coverage (99.78% of lines, 98.77% of branches), mutants (28 of
30, 16 of 20), equivalence, ``rtl``, antenna, DRC, LVS, IR and routing
pass. The release is therefore not signed off at the top: the top that
stays signed off is top run 14d (``80de0d6``), from which the hand-off
views are built. ``make views`` was not run on the release outputs.

Project checks
--------------

``make checks`` ran on the release run's sign-off outputs. Excerpts, each
from the release run:

Supply IR and EM at 1.25 times the workload, per level, from sign-off's
currents and drops (``make check-power``):

.. code-block:: text

   check_power: partition VDD: worst wire 22.9% (Metal1), worst via 3.6% (Via1) of the DC limit
   check_power: top VDD: worst wire 32.7% (Metal1), worst via 6.5% (Via1) of the DC limit
   check_power: top VSS: worst wire 41.3% (Metal1), worst via 5.8% (Via1) of the DC limit
   check_power: VDD: 11.53 mV over both levels at 1.25 times the workload, 0.96% of 1.2 V (limit 2.0%)
   check_power: VSS: 11.20 mV over both levels at 1.25 times the workload, 0.93% of 1.2 V (limit 2.0%)
   check_power: PASS, EM within 60% of the DC limit and IR within 2.0% at 1.25 times the workload

The merged grid of the top and its four partitions at their placed
orientations, fed only at the twelve TopMetal2 taps (``make
check-mergedem``); the worst segment or via of each layer is in the log,
the worst of all and the drops are:

.. code-block:: text

   check_merged_grid: VDD TopMetal2: worst segment 40.8% of the DC limit (33.688 mA, 5.16 um, at (1763.05, 2789.42) in top)
   check_merged_grid: VSS TopMetal2: worst segment 43.9% of the DC limit (36.284 mA, 5.16 um, at (1938.05, 2789.42) in top)
   check_merged_grid: VSS Metal1: worst segment 39.9% of the DC limit (0.176 mA, 0.44 um, at (1988.47, 1538.46) in top)
   check_merged_grid: VDD Via1: worst via 7.2% of the DC limit (0.144 mA, 5 cuts, at (1963.54, 1534.68) in top)
   check_merged_grid: VDD: worst drop 11.56 mV, 0.96% of 1.2 V (limit 2.0%)
   check_merged_grid: VSS: worst drop 11.99 mV, 1.00% of 1.2 V (limit 2.0%)
   check_merged_grid: PASS, every strap and via within 60% of the DC limit and each rail within 2.0% at 1.25 times the workload

Clock trunk from the root to each partition pin (``make check-trunk``):

.. code-block:: text

   trunk: 6548 um of trunk, 79.4 um under double width (tapers at pins of up to 5.0 um allowed)
   trunk: worst current density 6.6% of the DC limit on wires, 6.6% on vias, limit 60%
   trunk: PASS

Memory test through the TAP on the final netlists (``make check-bist``):

.. code-block:: text

   bist_gate_tb: DONE read 2591 clk cycles after Update-DR, still 0 at 2444 (18 polls)
   bist_gate_tb: read the expected FAIL bits 000000000000
   bist_sim: PASS                     (clean)
   bist_sim: running, expecting FAIL = 0x020
   bist_sim: PASS                     (one cell of list bank B word 1 stuck at 0)

Scan shift, four-state reset and TopMetal2 spacing:

.. code-block:: text

   scan_shift: 27201 flops on chains, 27201 scan flops in the netlist
   scan_shift: 9579 bits checked, 0 errors
   xprop_sim: 0 unknown samples in 60 cycles
   check_tm2_spacing: 146 TopMetal2 shapes wider than 5.0 um
   check_tm2_spacing: 0 pairs closer than 5.0 um over more than 50.0 um

Flat timing over both levels (``make check-flat``) fails on the release
top, more widely than on top run 14b (1.590 and 0.788 ns):

.. code-block:: text

   flat_timing: FAIL func slow: setup -0.0826, insertion of clk 5.155, skew of clk 1.889
   flat_timing: FAIL func fast: skew of clk 0.951
   flat_timing: FAIL shift slow: insertion of clk 5.155, skew of clk 1.889
   flat_timing: FAIL shift fast: skew of clk 0.951
   flat_timing: FAIL bist slow: setup -0.0826, insertion of clk 5.155, skew of clk 1.889
   flat_timing: FAIL bist fast: skew of clk 0.951

The release top's late edge passes the insertion limit of 5.1 ns. Flat
hold passes at the fast corner (+0.011 ns in func mode).

The hot spot stays a listed miss (``make hotspot-top``; the placement's
partitions and keep-out are those of top run 14):

.. code-block:: text

   hotspot: keep-out centre (2351, 1397) um, 555 um from the peak, at 0.948 of it
   hotspot: FAIL, the keep-out lies more than 150 um from the hot spot

Scan shift (both levels), four-state reset (both levels), memory test
(clean and stuck), supply EM and IR at each level and on the merged grid,
clock trunk, TopMetal2 spacing and both floorplan checks pass; flat timing
and the hot spot fail. ``make signoff`` ended at 08:00 with ``make
signoff: a sign-off run or a check failed`` and a non-zero exit.

The release's own ``make checks`` printed the same supply, merged-grid,
trunk and TopMetal2 figures as the excerpts above.

Partition run 08: first detailed route and first full sign-off run
==================================================================

This run took partition run 07's global route (RTL of commit ``7bd448f``,
flow of commit ``04820d7``) through detailed routing, antenna repair, fill,
extraction, GDS and the final timing views, and then through a full
``signoff run signoff/fpe_part.toml``. Stage thread counts were four up to
placement and five from the clock tree on; commit ``86c0b98`` pins them, and
with them every stage stamp of this database matches the committed flow.

Route
-----

Detailed routing on Metal2 to Metal4 ended with 0 router violations. Antenna
repair found 54 net violations, added 73 diodes, then 2 more in a second
round, and the route ended with 0 antenna violations and 0 router
violations. 390,497 vias. The flow's own extraction and timing after fill::

    final: setup WNS 0.026 ns, TNS 0.0 ns, hold WNS 0.097 ns
    final: clock clk at slow, 5683 registers, insertion 1.250 to 1.434 ns (mean 1.400), spread 0.184 ns
    final: clock clk at fast, 5683 registers, insertion 0.562 to 0.654 ns (mean 0.629), spread 0.092 ns

.. image:: part-08-first-route.png
   :width: 600

Sign-off
--------

The full run took 30 minutes, most of it in DRC with the extra rules. Its
verdict was SIGNOFF FAIL: 22 checks passed; gatesim, rtl, slack and record
failed, and power and ir could not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - placement, structure, antenna, grid, equiv, crossings, parasitics,
       electrical, corners, clocks, sdc, constrained, exceptions, routing,
       lvs, drc (with the extra rules), bench, coverage, mutants, size,
       design, lock
     - PASS
     -
   * - slack
     - FAIL, setup at func and slow -0.304 ns, 29 of 11,362 endpoints,
       2.05 ns in all; hold +0.084 ns (fast)
     - Sign-off extracts with 20 ohm a cut on Via1 to Via4, ten times the
       platform's estimate that the flow used, so the flow's +0.026 ns read
       0.33 ns short. Worst path ``u_scalar/low_carry_q`` to
       ``scalar_c[20]``.
   * - gatesim
     - FAIL, all 24 runs
     - On the synthesized netlist an assertion in ``fpe_bcast`` fired at the
       first clock edge: the bench held the resets low from time 0, so the
       simulator saw no reset edge and registers started at random were
       judged before any clock edge had cleared them. On the final
       netlist the bench's own check that ``scan_out`` is 0 in normal
       operation failed: the stitched chains drove the ports straight from
       their last flop.
   * - power, ir
     - could not run
     - The workload run on the final netlist failed on the same
       ``scan_out`` check.
   * - rtl
     - FAIL, 28 registers differ, 33 undecided, 734 unmatched
     - All in unpacked register arrays, mostly in ``fpe_quad``. The
       synthesized netlist names the bits of such an array
       ``u_low_carry_c[0][k*W+b]`` while the check's reading of the RTL
       names them ``u_low_carry_c[k][b]``, so matching by name pairs
       different registers. Gate-level simulation of the synthesized
       netlist passes all twelve bench runs from random starts once the
       bench is fixed (below), which the check's mismatch would not allow
       if the logic differed.
   * - record
     - FAIL
     - runs/signoff.csv had no row yet.

Figures of the run: 49,560 logic cells, 61,754 placed cells, 65.3%
utilization of the 1187.0 um core (die 1202.4 x 1202.04 um), clock
latency 1.425 ns and skew 0.189 ns at the slow corner, clock slew 63 ps,
wire length 2.285 m.

Fixes made for the next run
---------------------------

* Every flow stage now sets sign-off's via resistances on the technology
  and on the repair estimates (commit ``ca0c45c``).
* The bench raises its resets at time 0 and drops them at 0.5 ns, and its
  reset-phase output checks start at each clock's second edge (commit
  ``a23dc08``). With that, ``signoff --only bench,gatesim`` passed all 15
  RTL runs and all 12 runs on the synthesized netlist from three random
  starts and from all ones.
* Each ``scan_out`` port is driven through an AND gate with ``scan_en``
  (commit ``5dcfb24``).

Open
----

* The ``rtl`` mismatch needs either packed register arrays in the RTL or a
  synthesis that keeps the RTL's array naming; neither is done.

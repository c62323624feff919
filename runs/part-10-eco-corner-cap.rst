Partition run 10: corner capacitance in every stage, ECO on the extracted route
================================================================================

This run rebuilt the partition from synthesis with the flow of commit
``bb9b8fe`` (``make gds-part``, partition RTL unchanged since ``7bd448f``)
and ran ``signoff run signoff/fpe_part.toml --record`` in full at commit
``56d5d8c``, which changes only ``signoff/pending``. Stage thread counts are
the pinned ones (four to placement, five from the clock tree on).

What changed since run 09
-------------------------

* Every stage and the final extraction take sign-off's slow-corner
  capacitance (1.12 times the extraction rules, 0.88 at the fast corner).
* Global route repairs slew and capacitance with 10% margin, for the
  antenna diodes that detailed routing adds.
* A new ECO stage extracts the routed layout in a session of its own,
  repairs electrical limits, setup (0.2 ns in hand) and hold on the
  extracted parasitics, legalizes only new and resized cells, reroutes only
  the nets whose pins changed, and repairs antennas one iteration a round.
* The abstract's obstructions are a fixed rectangle from the outline, so
  the clock-tree stage writes the same abstract as the final stage. The top
  is built on the clock-tree stage's views (``views_cts``) and signed off
  on the final ones.

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Clock, slow corner
   * - Clock tree, before / after repair
     - -0.856 / -0.548
     - -262.6 / -79.4
     - +0.004 / +0.066
     - 1.416 to 1.599 ns, spread 0.183 ns
   * - Global route, before / after repair
     - -1.152 / -0.725
     - -666.6 / -270.4
     - +0.091 / +0.089
     - 1.486 to 1.706 ns, spread 0.220 ns
   * - ECO, extracted route / after repair (estimate)
     - -0.387 / +0.009
     - -11.9 / 0.0
     - +0.085
     - 1.312 to 1.527 ns, spread 0.215 ns
   * - Final, flow's extraction
     - -0.308
     - -7.0
     - +0.085
     - 1.312 to 1.530 ns, spread 0.218 ns

Global route ended without overflow. Detailed route ended with 0 router
violations after two antenna rounds (62 diodes, then 2). The ECO moved 485
cells, rerouted 1,235 nets, added 2 diodes and ended with 0 router and 0
antenna violations, in 49 minutes.

A first ECO round without setup margin read -0.059 ns on its estimates and
-0.248 ns once its changes were routed and extracted. The second, with
0.2 ns in hand and the last-gasp moves, reached +0.009 ns on its estimates
and -0.308 ns once routed. Rerouting the changed nets costs the estimate
its gain, so further rounds of this kind are not expected to close the
partition.

.. image:: part-10-eco-corner-cap.png
   :width: 600

Sign-off
--------

Verdict SIGNOFF OPEN: 25 checks passed, and slack and rtl fail only under
their rows in ``signoff/pending``. The run took 37 minutes, DRC with the
extra rules most of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, bench, equiv,
       grid, parasitics, electrical, crossings, corners, coverage, clocks,
       exceptions, constrained, sdc, mutants, gatesim, power, routing, ir,
       lvs
     - PASS. electrical is clean for the first time: the margins at global
       route held the one register output that run 09 left at 308.2 fF.
       DRC ran 862 rules of the kit's deck with the extra rules, 0 markers.
       gatesim passed all 24 runs (synthesized and final netlists, three
       random starts and all ones).
   * - slack
     - OPEN: setup at func and slow -0.30767 ns, 63 of 11,362 endpoints,
       6.954 ns in all; worst ``u_pipe/u_force/term_x[16]`` to
       ``u_accum/term_q[0][44]``. The flow's own final timing reads
       -0.308 ns, so flow and sign-off now agree.
   * - rtl
     - OPEN: 762 of 5,401 registers' next states differ, the same unpacked
       register arrays as in run 09.
   * - record
     - wrote 13 figures to ``runs/signoff.csv``

Sign-off figures: 49,560 logic cells, 61,937 placed cells, 65.6%
utilization, 96.46 mW at the workload, worst static drop 0.961 mV (0.080%,
limit 0.6%), hold +0.084 ns at the fast corner, clock latency 1.473 ns and
skew 0.218 ns at the slow corner, clock slew 63 ps, 2.295 m of wire,
392,074 vias, 0 DRC markers. Coverage 99.76% of lines and 97.92% of
branches; mutants 93.3% caught (95% in control).

Cause of the setup miss
-----------------------

The worst paths run from the force unit's term register through the
accumulator's alignment shift and add into its term register, one cycle of
logic. The capture register is a scan flop with reset and 0.41 ns of setup
time, and it is clocked 0.15 ns before the launching one. Repair reaches
its estimate, but the routed wires of the changed nets are longer than
their estimates at this density. A register stage between the force unit
and the accumulator, or useful skew on the accumulator's clock branch, is
what the path needs.

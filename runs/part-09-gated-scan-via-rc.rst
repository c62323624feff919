Partition run 09: gated scan outputs, sign-off's via resistance, full sign-off
==============================================================================

This run rebuilt the partition from its floorplan with the fixes that
partition run 08's sign-off called for, through GDS and the final timing
views (``make gds-part``, flow of commit ``0527919``, RTL of ``7bd448f``
with the top RTL of ``15a97db``), and then ran
``signoff run signoff/fpe_part.toml --record`` in full at commit
``0527919``. Stage thread counts are the pinned ones (four to placement,
five from the clock tree on).

What changed
------------

* Each ``scan_out`` port is driven through an AND gate with ``scan_en``,
  tied to the supplies in the global placement stage.
* Every stage sets sign-off's via resistances (20 ohm a cut on Via1 to
  Via4) on the technology and the repair estimates.
* Global route no longer strips the repair buffer chains, which crashed the
  router in this run's first attempt (signal 11 in
  ``GlobalRouter::removeNet``).

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Clock, slow corner
   * - Placement
     - -0.322
     - -5.1
     - not judged
     - ideal
   * - Clock tree, after repair
     - -0.054
     - -0.1
     - +0.057
     - 1.382 to 1.564 ns, spread 0.183 ns
   * - Global route, before / after repair
     - -0.818 / -0.356
     - -412.6 / -17.6
     - +0.059 / +0.074
     - 1.369 to 1.574 ns, spread 0.205 ns
   * - Final, flow's extraction
     - -0.044
     - -0.0
     - +0.085
     - 1.254 to 1.442 ns, spread 0.188 ns

Global route ended without overflow. Detailed route ended with 0 router
violations; antenna repair found 49 nets, added 60 diodes, then 4 more, and
ended with 0 antenna violations and 0 router violations.

.. image:: part-09-gated-scan-via-rc.png
   :width: 600

Sign-off
--------

Verdict SIGNOFF FAIL, 24 checks passed; rtl, slack and electrical failed.
The run took 40 minutes, DRC with the extra rules most of it. The three
misses now stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, antenna, crossings, equiv,
       grid, parasitics, corners, routing, exceptions, constrained, clocks,
       sdc, lvs, bench, power, coverage, gatesim, ir, mutants, drc
     - PASS. gatesim passed all 24 runs (12 on the synthesized netlist and
       12 on the final one, each from three random starts and from all
       ones), which run 08 failed.
   * - slack
     - FAIL: setup at func and slow -0.286 ns, 28 of 11,362 endpoints,
       2.37 ns in all; worst ``u_pipe/u_force/term_x[16]`` to
       ``u_accum/augend_q[0][12]``. Hold +0.074 ns (fast).
   * - electrical
     - FAIL: ``in_kind[0]$_DFF_P_/Q`` drives 308.2 fF against 300 fF at
       the slow corner, with the antenna diodes counted as capacitance.
   * - rtl
     - FAIL: 761 of 5,401 registers, the same naming mismatch in unpacked
       register arrays as run 08.
   * - record
     - wrote 13 figures to ``runs/signoff.csv``

Sign-off figures: 49,560 logic cells, 61,771 placed cells, 65.3%
utilization, 96.2 mW at the workload, worst static drop 1.02 mV (0.085%,
limit 0.6%), clock latency 1.425 ns and skew 0.193 ns at the slow corner,
clock slew 61 ps, 2.284 m of wire, 390,287 vias, 0 DRC markers.

Cause of the setup miss
-----------------------

Sign-off notes that the kit's extraction rules are nominal and takes the
slow corner's capacitance at 1.12 times them (0.88 at the fast corner). The
flow's own extraction and its repair estimates used the nominal
capacitance, so it read -0.044 ns where sign-off reads -0.286 ns. Scaling
the flow's capacitance at the slow corner, as it now scales the via
resistance, is the next change to the partition's flow. With the slow
corner's capacitance scaled by 1.12 on this run's routed database, the
flow's own timing reads -0.28632 ns, sign-off's figure; commit ``8047860``
makes that scaling part of every stage, and no build has used it yet.

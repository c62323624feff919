Partition run 05: no single-drive buffers in repair
===================================================

This run placed run 04's netlist again from the same global placement. Its
database is the one that the partition's timing views and abstract were
written from.

Cause
-----

``repair_design`` builds every fanout tree from ``sg13g2_buf_1``, the
smallest buffer, and ``buffer_ports`` puts one behind every input. On the
worst paths of runs 02 and 04 these stages took 0.3 to 0.47 ns each, for
example three in a row behind the round-up decision of a force product::

    u_pipe/u_force/u_first/fanout6471/X (sg13g2_buf_1)   0.082 pF   0.466
    u_pipe/u_force/u_first/fanout6470/X (sg13g2_buf_1)   0.018 pF   0.327
    u_pipe/u_force/u_first/fanout6469/X (sg13g2_buf_1)   0.032 pF   0.282

Timing repair sized only some of them up before it stopped.

Fix
---

Placement sets ``sg13g2_buf_1`` as don't-use before it buffers the ports,
so the smallest buffer in repair is ``sg13g2_buf_2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Area added by ``repair_design``
     - 3.9%
     - 4.9%
   * - Setup WNS after repair_design and legalizing (ns)
     - -10.572
     - -7.399
   * - Setup WNS, slow (ns)
     - -2.159
     - -1.880
   * - Setup TNS, slow (ns)
     - -1,235
     - -924
   * - Hold WNS, fast (ns)
     - 0.092
     - 0.094
   * - Worst recovery (ns)
     - +2.09
     - +3.28
   * - ``scan_en`` to scan enable, two cycles (ns)
     - +3.97
     - +6.06
   * - Placed cells
     - 64,233
     - 64,403
   * - Utilization after placement
     - 60.6%
     - 61.6%

Logic cells stay at 53,983 and the core at 1206 um a side.

The worst path is now a quadrupole product. ``products_c`` takes a signed
10-by-11-bit multiply and a three-operand add in one stage, which
synthesis maps as rows of ``xor2`` gates and then a carry through about 30
``nand2`` gates. The 1,560 failing endpoints are all in the datapath.

.. list-table::
   :header-rows: 1

   * - Unit and endpoint
     - Worst slack (ns)
     - What the stage holds
   * - ``fpe_quad``, ``products_c``
     - -1.88
     - multiply and three-operand add
   * - ``fpe_r2``, ``r2``
     - -1.75
     - four-operand add, normalize, round
   * - ``fpe_force``, ``scalar_c`` and ``term_*``
     - -1.68
     - second half of a product: join, normalize, round
   * - ``fpe_posdiff``, ``diff_*``
     - -1.56
     - 32-bit leading-zero count as a chain, shift, round
   * - ``fpe_accum``, ``sum_q``
     - -1.25
     - slot read, exponent compare, 48-bit shift
   * - ``fpe_sched``, ``issue_tgt_pos``
     - -0.96
     - ``swap`` selecting 96 target bits through seven buffer stages
   * - ``fpe_slots``, ``sum_*`` and ``drain_*``
     - -0.85
     - accumulator stage two

Partition checks on this database:

.. code-block:: text

   ci: constraints, endpoints, macros and supplies are clean
   check: floorplan and scan targets met
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL fpe_part (not signed off): 4 passed; not applicable: placement

Not checked
-----------

The placement misses the first-placement bar of -0.36 ns by 1.52 ns, and every
remaining path is a stage that holds too much logic. The views carry no
clock tree, so their clock-to-output and setup figures are ideal. Hold was
read with ideal clocks and no repair.

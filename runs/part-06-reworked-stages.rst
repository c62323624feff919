Partition run 06: reworked long stages
======================================

This run placed the partition from the RTL of commit ``7bd448f``, in which
every stage that failed in run 05 was rebuilt without changing a latency or
a port. Its database is the start of the partition's first clock tree and
routing.

Cause
-----

Run 05 failed in stages that held too much logic in series: the quadrupole
products (a 10 x 11 multiply and a three-operand add), the four-operand add
and round of ``fpe_r2``, the join and round of the force products, the
subtract, negate and leading-zero chain of ``fpe_posdiff``, and the
accumulator's two shifts in stage one. Synthesis built ripple carries in
all of them.

Fix
---

Multiplies use radix-4 Booth rows reduced in carry-save trees, with the
final add split across the two stages. The multi-operand adds are reduced
to two operands before one carry-propagate add, roundings are computed in
parallel and selected, leading zeros are counted in a log-depth tree one
stage ahead of the shift, and the accumulator shifts each term once. The
design also shrank, because the trees share partial products that the old
serial adds did not.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Logic cells at synthesis
     - 53,983
     - 49,561
   * - Worst post-synthesis slack, slow (ns)
     - -0.56
     - +1.58
   * - Setup WNS, slow (ns)
     - -1.880
     - -0.300
   * - Setup TNS, slow (ns)
     - -924
     - -2.63
   * - Hold WNS, fast, ideal clock (ns)
     - +0.094
     - +0.094
   * - Placed cells, utilization
     - 64,403, 57.1%
     - 59,290, 60.0%
   * - Core side (um)
     - 1205.8
     - 1187.0

The worst path now ends in ``fpe_quad``'s stage D. It loses about 1.9 ns in
two single-drive gates that each drive a long wire, and placement repair
leaves both alone (the kit has no stronger ``nand4`` or ``nand3b``)::

    u_pipe/u_quad/_21396_/Y (sg13g2_nand4_1)    0.060 pF   slew 1.102   1.029
    u_pipe/u_quad/_21427_/Y (sg13g2_nand3b_1)   0.062 pF   slew 0.865   0.831
    slack (VIOLATED)                                                  -0.300

Unchecked and open
------------------

* Trial placements of the same RTL tree spread by about 0.5 ns from run to
  run on the quadrupole and seed-square paths, so the margin is small.
* A trial on run 04's netlist with a 0.35 ns transition limit in repair and
  ``-repair_tns 100`` ended at -2.451 ns against that run's -1.880 ns, so
  neither setting was kept.
* Post-synthesis slack is from sta on the synthesized netlist, ideal wires.

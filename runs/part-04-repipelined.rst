Partition run 04: re-pipelined accumulator and quadrupole terms
==============================================================

This run took the RTL in which accumulator stage one pre-aligns each term
to its largest component and the quadrupole unit compares fewer exponents
in one stage. The flow was that of run 02, with one change to the fence.

Cause
-----

Run 02's band was 15% larger than its share of the cell area, a margin set
for the pin-dense multiplier cells that the fence used to hold. With whole
units in it, the placer spread the band's cells at 53.6% and packed the
rest of the core at 67.4%.

Fix
---

The band now takes exactly the share of the core that its cells take of
the cell area.

.. code-block:: text

   floorplan: cell area 830407 um2, core 1205.76 x 1205.82 um, utilization 57.1%
   floorplan: 30396 cells of u_accum u_pipe u_slots and 294 port registers (396452 um2) fenced into the south 574.6 um
   place: 161 chained repair buffers removed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 04
   * - Logic cells (cap 54,000)
     - 52,469
     - 53,983
   * - Core side (um)
     - 1198
     - 1206
   * - Placed density, band and rest
     - 53.6%, 67.4%
     - 62.2%, 59.1%
   * - Utilization after placement
     - 60.0%
     - 60.6%
   * - Setup WNS, slow (ns)
     - -2.744
     - -2.159
   * - Setup TNS, slow (ns)
     - -2,923
     - -1,235
   * - Hold WNS, fast (ns)
     - 0.093
     - 0.092
   * - Worst recovery (ns)
     - +1.56
     - +2.09

Accumulator stage two into the slot registers no longer fails. The worst
path is the sum of squares in ``fpe_r2``. Its four-operand add carries
through about 25 ``nand2`` and ``nand3`` gates, and the rounding increment
ripples through groups of four::

    u_pipe/u_r2/aligned_q[0][0]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_2)   0.410
    u_pipe/u_r2/_3129_/Y (sg13g2_nand2_2)                        4.294
    u_pipe/u_r2/_3303_/Y (sg13g2_nand4_1)                        7.549
    u_pipe/u_r2/r2[19]$_SDFF_PP0_/D                              8.595
    -2.159   slack (VIOLATED)

The quadrupole products (-2.09 ns), the second stage of the force products
(-2.06 ns), accumulator stage one (-2.01 ns) and the position difference
(-1.85 ns) follow. The logic-cell count is 17 under the cap.

Not checked
-----------

The thermal effect of the band was not estimated. Hold was read with ideal
clocks and no repair.

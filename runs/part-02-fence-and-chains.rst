Partition run 02: whole units in the spine fence
================================================

This run placed the netlist of run 01 again, so its figures show the two
flow changes alone.

Cause
-----

The spine fence was built from the leaf modules ``fpe_sfmul``, ``fpe_sfsq``
and ``fpe_accum``. That left every pipeline register of ``fpe_force``, and
the slot registers that accumulator stage two writes, outside the band,
while the multiplier logic between them was inside. The floorplan also
missed the three ``g_term`` multipliers, because their names hold a
generate scope (``g_term[0].u_term``), which the netlist writes with a dot
and which the match read as a glob pattern. Paths across the band's edge
showed weak cells driving long wires, such as an ``sg13g2_nand3_1`` with
119 fF of load and a slew of 1.6 ns.

The 75 buffers in a row that run 01 ended on come from ``repair_timing``
itself. It strings them on some nets and does not count their delay in its
own figures.

Fix
---

The fence now takes whole units, ``fpe_force``, ``fpe_accum`` and
``fpe_slots``, together with the port registers, and names are compared with
generate scopes and escapes flattened. After timing repair, placement removes
every repair buffer whose single load is another such buffer, and repairs
those paths again by sizing, pin swaps, cloning and load splitting only.

.. code-block:: text

   floorplan: 28921 cells of u_accum u_pipe u_slots and 294 port registers (382519 um2) fenced into the south 642.6 um
   place: 70 chained repair buffers removed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Cells in the fence
     - 16,930
     - 28,921
   * - Band height (um)
     - 321.3
     - 642.6
   * - Setup WNS, slow (ns)
     - -4.595
     - -2.744
   * - Setup TNS, slow (ns)
     - -3,965
     - -2,923
   * - Hold WNS, fast (ns)
     - 0.093
     - 0.093
   * - Placed cells
     - 62,752
     - 62,495
   * - Utilization after placement
     - 59.7%
     - 60.0%

Two other remedies were tried and dropped. Repair without any buffering,
from run 01's global placement, left no chains but reached -3.902 ns and a
TNS of -4,789 ns. Gain-based buffering in ``repair_design``
(``-buffer_gain 4.0``), from this run's global placement, grew the area by
9.7% in that step and ended at -3.639 ns and -3,487 ns.

The worst path is now accumulator stage two. The 49-bit add takes 5.4 ns
of its 9.3 ns, and the overflow select then drives all 144 result bits
through four ``sg13g2_buf_16`` before the slot registers::

    u_accum/negative_q[0][2]$_DFF_P_/CLK                        0.000
    u_accum/_06613_/Y (sg13g2_nand2b_2)          0.269    6.221
    u_accum/fanout5710/X (sg13g2_buf_16)         0.121    7.979
    u_slots/drain_z[1][13]$_DFFE_PP_/D                    9.336
    -2.744   slack (VIOLATED)

Most other units end between -2.1 and -2.7 ns. On many of those paths the
fanout trees that ``repair_design`` builds from ``sg13g2_buf_1`` take 0.3
to 0.47 ns a stage.

Not checked
-----------

The second repair doubles the placement time to about 25 minutes with two
runs on the machine. The band now holds 47% of the cell area, and its
thermal effect was not estimated.

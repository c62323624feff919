Partition run 03: arithmetic mapping in synthesis
=================================================

This run placed the partition with the stock flow's wrapped arithmetic
operators, against run 02's netlist from the same RTL and with the same
floorplan and placement scripts.

Cause
-----

The worst paths in runs 01 and 02 run through adders that synthesis maps
as carry chains. The 49-bit add of accumulator stage two took 5.4 ns
through about 28 alternating ``o21ai``, ``a21oi`` and ``nand2`` gates, and
the add that joins the two halves of each force product passed its carry
through ten ``nand2`` gates in a row. The flow maps ``$lcu`` to a
Kogge-Stone tree, but after ABC's area-oriented passes the carry runs as a
chain.

The kit has no full or half adder cell, so ``ADDER_MAP_FILE`` has nothing to
map to.

Fix tried
---------

``SYNTH_WRAPPED_OPERATORS = 1`` keeps every adder of ten bits or more, and
every multiply, as a box of its own, with Han-Carlson adders and Booth
multipliers, and maps the rest with the flow's speed script. The stock flow
then also needs ``OPENROAD_HIERARCHICAL = 1`` for its netlist check.

The wrapped adders did what they should. Accumulator stage two fell from
-2.744 to -0.861 ns, and the add itself from 5.4 to 3.2 ns::

    u_accum/fanout11998/X (sg13g2_buf_16)                                       1.000
    u_accum/total[48:0]\ALU_49_0_49_0_49_unused_CO_X_HAN_CARLSON/_737_/X        1.507
    u_accum/total[48:0]\ALU_49_0_49_0_49_unused_CO_X_HAN_CARLSON/_704_/Y        4.197
    u_slots/drain_z[1][13]$_DFFE_PP_/D                                          7.427
    -0.861   slack (VIOLATED)

The squarers, which ABC now maps for speed outside any box, got slower.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02, stock mapping
     - Run 03, wrapped operators
   * - Logic cells (cap 54,000)
     - 52,469
     - 53,923
   * - Cell area at the floorplan (um2)
     - 816,905
     - 906,507
   * - Core side (um)
     - 1198
     - 1262
   * - Setup WNS, slow (ns)
     - -2.744
     - -2.960
   * - Setup TNS, slow (ns)
     - -2,923
     - -1,572
   * - Accumulator into slot registers (ns)
     - -2.74
     - -1.42
   * - Force products, ``term_*`` (ns)
     - -2.38
     - -1.22
   * - Squarers, ``u_r2/operand`` (ns)
     - -2.63
     - -2.95

Decision
--------

The stock mapping stays. On the next RTL, with the accumulator and the
quadrupole products re-pipelined, the stock mapping gave 53,983 logic cells
and the wrapped operators 55,452, which is over the cap.
``SYNTH_ARGS = -noabc``, which skips the generic ABC pass, gave 62,973.
The fast adders therefore have to come from the RTL, in the few places that
need them.

Not checked
-----------

The flow's speed script alone (``ABC_AREA = 0``) was not placed. Wrapping
only the adders, without Booth multipliers, was not tried.

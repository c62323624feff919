Top run 04: registered memory-test compare, wider grid, stopped in detailed route
==================================================================================

This run rebuilt the top from synthesis (top RTL of commit ``40c3257``) with
the top flow of commit ``11308af`` on partition run 10's clock-tree views
(``build/fpe_part/views_cts``), at four threads. It reached detailed
routing and was stopped there, during the router's passes after antenna
repair, when the session's time ran out. No GDS and no sign-off were made.
Three fixes came from its first stages, each found on the paths that the
stage reported, and each stage was run again with the fix.

What changed since top run 03
-----------------------------

* The memory test's compare is registered beside each SRAM (RTL).
* Each partition's ``scan_out`` is gated with ``scan_en`` beside its top
  port, ahead of global placement.
* The grid's partition straps are 20 um wide, its TopMetal2 straps 16 um,
  and each tap stub has a TopMetal1 plate under it.
* Every stage sets sign-off's corner capacitance (1.12 times at the slow
  corner) and keeps ``sg13g2_buf_1`` out of repair.
* The clock-tree stage splits leaves over the fanout limit, sizes up a late
  side's root, and strips the setup repair's buffer chains.
* An ECO stage on the extracted route follows detailed routing.

Fixes made during the run
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage and report
     - Cause
     - Fix
     - Slack after the clock tree, before / after (ns)
   * - Clock tree: recovery from ``u_resets.u_core.u_release`` to
       ``u_bcast.p2_target``
     - global placement's timing-driven buffering strung ``sg13g2_buf_1``
       on the reset release net, 0.6 to 0.8 ns a stage; the dont-use was
       set in one stage only
     - dont-use in every stage's load
     - -0.76 / see next row
   * - Clock tree: ``u_drain.g_part[3].u_fp32.guard_q`` to ``out_data[4]``
     - setup repair strung 40 single-load ``sg13g2_buf_2`` cells on the
       path
     - chained repair buffers stripped after setup repair at placement
       and at the clock tree, those paths repaired without buffering
     - -1.35 / -0.15
   * - Clock tree: south register side 0.45 ns after the target
     - its tree ends five levels deep, and the balancing can only delay a
       side
     - the side's root sized up from ``sg13g2_buf_2`` to ``sg13g2_buf_8``
     - south side 0.33 ns late, then 0.04 ns in the final build

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Placement
     - +0.01
     - 0.00
     - not judged
   * - Clock tree, after repair
     - -0.15
     - -1.50
     - +0.05
   * - Global route, before / after repair
     - -2.26 / -1.56
     - -128.3 / -81.3
     - -0.63 / -0.09

Global route ended without overflow; the corridors past the keep-out carry
104 and 138 wires on the south side and 89 and 121 on the north side, of
178 tracks a layer. After repair, the worst setup path runs from
``u_drain.g_part[3].u_fp32.guard_q`` near the east partitions to the
converter's output register by the result buffer in the west (-1.564 ns),
followed by ``s_axis_tvalid`` to the list write data (-0.885 ns). The
incremental reroute after hold repair left SRAM data inputs of bank B with
slews up to 2.74 ns against 0.6 ns, where routes detour round the SRAM
column; the ECO stage buffers such pins beside the SRAM.

Detailed routing ended its first passes with 0 violations. Antenna repair
found 407 nets and ran five iterations, each legalizing the placement again
(the tool warns, GRT-0121, that one iteration suits a detailed route). The
router then started again from 20,102 violations and was at 305 after
eight passes when the run was stopped. The top's route stage now asks for
one iteration a round (commit ``b9b5385``), as the ECO stages do.

.. image:: top-04-global-route.png
   :width: 700

The picture shows the placement at global route: the SRAM column in the
west, the four partitions, and the spine between them with the keep-out.

Not checked
-----------

No ECO, GDS, sign-off or project check ran on this build. The grid's IR
figure is the estimate from the flow's grid analysis on top run 03's
layout (0.81% and 0.83%), not a sign-off result.

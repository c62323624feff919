Top runs 12 and 13: clocks on Metal4 and Metal5, partition channels kept free
=============================================================================

Two builds of the top from synthesis on partition run 15's clock-tree
views (``build/fpe_part15/views_cts``), four threads to global route and
eight after it. Their ECO and final stage time the partitions on run 15's
final views (``build/fpe_part15/views``).

What changed against top runs 10 and 11
---------------------------------------

* Clock nets route on Metal4 and Metal5 (``flow/top/groute.tcl``, and the
  detailed route and the ECO alike), and the tree stage estimates clock
  wires at the mean of those two layers (``flow/top/cts.tcl``). On trial
  11's tree, rerouted with Metal2 to Metal5 as before, the global route
  read each clock pin from 0.15 ns earlier to 1.09 ns later than the tree
  stage had balanced it (median +0.37 ns, 4,488 pins), with the worst
  setup path's launch leaf the latest; Metal2's resistance per micron on
  this kit's estimate is four times that of Metal4 or Metal5. On Metal4
  and Metal5 the same tree read 0.41 ns lower on average at global route.
* Setup repair is no longer run at global route; the ECO on the extracted
  layout repairs setup. In runs 10 and 11 it ran 90 min without finishing
  a pass.
* The input-port pad step's test for a block lacked a bracket, which
  stopped run 12's tree stage the first time an input register needed
  pads.

Top run 12 (flow of ``c30e358``), stopped at global route
---------------------------------------------------------

Placed at +0.03 ns (ideal clocks); after the tree -0.13 ns setup, TNS
-0.33 ns, hold +0.05 ns, with 1,142 pad buffers (arms 4, roots 134, gates
547, leaves 457). Global route left an overflow of 75 after 30 rounds: 16
of its 18 reported spots were in the 30 um channel between ``u_part2``
and ``u_part3`` below the spine, where the placer had put 39 cells of the
south-east FP32 converter and no horizontal track leaves the channel. Their
nets read up to 15.6 ns of slew (setup -11.28 ns before repair), and the
incremental route after electrical repair stopped the stage (GRT-0116).

Top run 13 (flow of ``0f3bd9c``)
--------------------------------

The channels between the west and the east partitions, north and south of
the spine, now take no rows (``flow/top/floorplan.tcl``);
``check-floorplan-top`` passes on the placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Placement (ideal clocks)
     - -0.19, TNS -0.20
     -
     -
   * - Clock tree
     - +0.06, TNS 0.0
     - +0.05
     - pads: arms 4, roots 138, gates 595, leaves 389; partition flops
       centred at 3.975 ns slow, 1.942 ns fast; every group within 0.04 ns
       of them at the last round; 40 input delay cells, 822 SRAM input
       delay cells in three passes, 201 general hold cells
   * - Global route, before / after repair
     - -3.15 / -2.48, TNS -172.0 / -501.9
     - -0.29 / -0.04
     - no overflow on any layer; corridors past the keep-out: north 88
       wires on Metal3 and 134 on Metal5, south 58 and 73, of 178 tracks a
       layer; 135 buffers from electrical repair, 7 input and 347 SRAM
       input delay cells

The worst path at global route after repair leaves ``u_mbist.active``
through four ``sg13g2_buf_2`` repair buffers into a ``sg13g2_nor2_1`` and
an ``sg13g2_inv_1`` that drive 0.17 and 0.24 pF (2.7 and 2.2 ns) to list
bank A word 1's read flag; the clock skew on it is 0.2 ns. These are
within the slew and capacitance limits, so electrical repair leaves them,
and sizing in the ECO on the extracted layout is to take them.

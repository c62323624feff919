Top trial 06: clock gates, the hot-spot floorplan and the flat tree, to the clock tree
======================================================================================

A trial build of the top from synthesis to the clock tree, on the frozen
partition's final views of partition run 10 (its abstract and pins are
those of the frozen outline). It joins the changes made since top run 05,
each of which had been tried alone on an older base:

* clock gates at the top (73 in the RTL, 3,891 of 4,357 flops behind them),
  split at placement where a gate's registers span more than 400 um (132
  gates on this floorplan) and each centred on its registers;
* the hot-spot floorplan: ``u_part0`` MY, ``u_part1`` R0, ``u_part2`` R180,
  ``u_part3`` MX with every pin on the spine edge, the drain's registers
  held beside the keep-out through global placement, the keep-out 150 um
  west of the block centre;
* a buffer for every group of up to eight SRAM data-input pins in each pin
  channel, fed from a buffer at the channel's mouth (1,408 pins);
* the H trunk to the four partition clock pins, register regions with their
  gates and free registers rooted apart, padded to the middle of the
  partitions' flop window, and the stream inputs' hold fixed at their
  capture registers' data pins.

The flow is that of commit ``b7cb10c``. The build ran in a scratch folder;
nothing of it was routed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Placement (ideal clocks)
     - +0.004
     - not judged
     - worst path ``m_axis_tready`` to ``u_res_buf.done_count``: 13 levels
       after a 3.2 ns input delay; the RTL now forms the count's two steps
       ahead of the handshake (commit ``9f9665f``), which this build does
       not have
   * - Clock tree, first joined build
     - -2.20 (TNS -67.9)
     - -0.83
     - the spine, south and north gated groups 0.4 to 1.2 ns after the
       partitions' flops: the tree builder's obstruction model took the
       partitions, keep-out and channel as one box and put those trees'
       branch points at its edges, up to 1,500 um from the sinks
   * - Clock tree, branch points among their sinks
     - +0.055
     - +0.131 (slow), +0.050 (fast)
     - ``-no_obstruction_aware``, a second setup repair after legalisation,
       two pads at most on an input-port register's clock pin

Clock windows at the tree stage
-------------------------------

Early to late arrival with the constraints' 5% derates, placement
parasitics, from ``scripts/cts_flat.tcl`` (one corner a session).

.. list-table::
   :header-rows: 1

   * - Group
     - Slow (ns)
     - Fast (ns)
   * - Top registers, SRAM clock pins
     - 3.256 to 3.828
     - 1.500 to 1.771
   * - Partition flops (pin arrival plus the view's tree)
     - 3.222 to 3.815
     - 1.558 to 1.887
   * - Spread of ``clk`` (limit 0.7 ns)
     - 0.606
     - 0.387
   * - Spread of ``axil_clk``
     - 0.449
     - 0.189

Insertion is 3.828 ns at the latest sink, within 5.1 ns. Top run 05 with
partition run 10 read 1.844 ns and 0.842 ns flat after routing. The tree
took 1,193 pads (100 at region roots, 574 at gate clock pins, 497 at
leaves), 328 hold buffers and 18 stream-input delay cells.

Not checked
-----------

No global or detailed route, extraction or sign-off; the windows are
estimates on placement parasitics, and the trunk's estimate read about 10%
slower than sign-off's extraction in top run 05. The partition views are
run 10's, not those of a partition with clock gates, whose own tree is
0.05 to 0.1 ns later. The hot spot of this floorplan reads 150 um from the
keep-out (``make hotspot-top``), at the limit, and the site is still being
settled.

.. image:: top-06-gated-tree-trial.png
   :width: 100%

Top run 10: the routable floorplan on partition run 14
======================================================

A build of the top from synthesis with the flow of commit ``b7102c2``:
the partitions turned MY, R0, R180 and MX, the keep-out 300 um west of the
partition block's centre, the drain placed freely (top trials 07 to 09),
the H trunk and region trees, and the SRAM data-input buffers in their pin
channels. It is built on partition run 14's clock-tree views
(``build/fpe_part14/views_cts``), as the flow intends, so that it runs
while the partition routes; its ECO and final stage time the partitions
on their final views. Build folder ``build/toptrial6``, four threads to
global route and eight after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Clock tree
     - -0.18
     - +0.05
     - trunk arms balanced to the partition pins; partition flops centred
       at 3.829 ns slow and 1.897 ns fast; no pad at a partition's clock
       pin
   * - Global route
     - -1.41 before repair
     - -0.63 before repair
     - no overflow on any layer after the flow's 30 rounds; corridors past
       the keep-out: north 91 wires on Metal3 and 134 on Metal5, south 73
       and 42, of 178 tracks a layer

Clock windows at the tree stage
-------------------------------

From ``scripts/cts_flat.tcl`` on ``4_cts.odb`` (placement parasitics, one
corner a session, the constraints' 5% derates), with partition run 14's
clock-tree views (internal latency 1.554 to 1.707 ns slow):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: spread, insertion (ns)
     - Fast: spread, insertion (ns)
   * - ``clk``
     - 0.560, 3.553 to 4.114
     - 0.460, 1.613 to 2.073
   * - ``axil_clk``
     - 0.429, 3.639 to 4.068
     - 0.179, 1.528 to 1.707

Every group's window opens within 0.09 ns of the others at the slow corner;
the derates take about 0.4 ns of each window.

Not done at this commit
-----------------------

Repair at global route, detailed route, the ECO on the partition's final
views, the GDS and sign-off were still to come.

.. image:: top-10-placed.png
   :width: 100%

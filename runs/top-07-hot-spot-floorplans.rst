Top trials 07 to 09: the hot-spot floorplan against global route
=================================================================

Three trial builds of the top from synthesis, on the hot-spot floorplan of
top trial 06 (partitions turned MY, R0, R180 and MX, keep-out 300 um west
of the partition block's centre), to find why that floorplan overflowed
global route and what a routable one reads for the hot spot. Flow of
commit ``a02bd29`` with the changes named below; nothing was routed in
detail.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition views
     - Drain
     - Reached
   * - 07
     - run 13 after the tree (even band)
     - registers held beside the keep-out at 0.7 of the area's rows
     - global route, stopped after two hours in its overflow rounds
   * - 08
     - run 14 after the tree
     - held at 0.35 of the rows
     - global route, stopped in its overflow rounds
   * - 09
     - run 14 after the tree
     - placed freely
     - placement

Congestion
----------

The flow's global route takes up to 30 rounds to remove overflow, and at
this size each round took one to four minutes. The trials were compared
instead with two rounds on the placed database (``global_route
-allow_congestion -congestion_iterations 2``, the flow's layer
adjustments), which takes under a minute.

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow, Metal2 / 3 / 4 / 5
     - Total
     - Where
   * - Trial 08, global placement
     - 2,683 / 7,432 / 6,987 / 2,796
     - 19,898
     - the west spine, x 1,700 to 2,100 um, and over ``u_part0`` and
       ``u_part2`` beside it on Metal5
   * - Trial 09, placement
     - 1,666 / 366 / 4,089 / 0
     - 6,121
     - the SRAM pin channels' mouths, x 700 to 1,000 um
   * - Top run 05, placement (routed clean later)
     - 1,783 / 106 / 5,454 / 3
     - 7,346
     - the SRAM pin channels' mouths

With the drain held beside the keep-out, its converters' logic gathered
round the held registers: the cell area in 50 um bins of the west spine
read 0.8 to 1.1 of the bins' area at trial 07 and 0.55 to 0.9 at trial 08,
right over the west partitions' pins. The horizontal wiring of the spine
(the broadcast, four partitions' results and the drain's own nets) then
spilled over ``u_part2`` on Metal5 (``east_data``, ``rs_sum`` and
``u_drain.cap_sum`` in gcells 250 um inside it). Placed freely, the drain
still gathers round the keep-out on both sides, at a lower density, and
the overflow is that of the routed top run 05. The flow now leaves the
drain to the placer (``b7102c2``).

Hot spot
--------

``make hotspot-top`` at placement, power estimated from cell area:

.. list-table::
   :header-rows: 1

   * - Top placement
     - Partition placement
     - Peak (um)
     - Distance (um)
   * - trial 07
     - run 13 (even band)
     - (2325, 1225)
     - 174
   * - trial 08
     - run 14
     - (2365, 985)
     - 412
   * - trial 09
     - run 14
     - (2555, 875)
     - 560

The peak lies in ``u_part2`` in each, and the field reads within 1 to 5%
of the peak over the keep-out. The floorplans that put it within the limit
do not route, so the hot spot is now a listed miss; the partition's
sign-off power map, where the clock gates take most of the slot registers'
power, is still to be applied.

Clock tree
----------

Trial 07's tree stage read setup -0.04 ns and hold +0.05 ns, but the flat
estimate (``scripts/cts_flat.tcl``) read a spread of 2.134 ns: the step
that pads the clock pins of registers that miss from an input port had
padded ``u_part1``'s clock pin, which drives the partition's whole tree,
and put its flops 1.4 ns late. Partitions and SRAMs are now left out of
that step (``01a9494``). Trial 08 read setup +0.07 ns and hold +0.05 ns
after the tree.

Trial 09's first placement stopped on one repair buffer that landed over a
partition, too far from any row for the legalizer's default search
(DPL-0036); the legalization after repair now searches up to 620 um.

.. image:: top-08-drain-held-spine.png
   :width: 100%

Trial 08: the drain held on both sides of the keep-out at 0.35 of the rows.

.. image:: top-09-drain-placed-freely.png
   :width: 100%

Trial 09: the drain placed freely.

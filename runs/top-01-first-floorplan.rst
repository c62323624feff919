Top run 01: first floorplan, grid, placement and global route
=============================================================

This run took the top level through floorplan, power grid, placement and
global route on the partition abstract of the first four-slot placement
(1251.36 x 1251.18 um). It checked whether the spine and its corridors past
the keep-out can carry the broadcast and the east result returns, and
whether the SRAM column and the bus gap leave room for the vertical buses.

Outline and placement
---------------------

The outline rule gave a die of 4041.8 x 2887.0 um, bound by the partition
rows (2P + 380). The twelve SRAMs stand in facing R0 and MX pairs in the
column, the partitions are R0 in the north and MX in the south, and the
keep-out sits in the spine east of the partition block's center. The top's
own logic fills 9.8% of the core::

    floorplan: partition 1251.36 x 1251.18 um, die 4041.80 x 2887.00 um
    [INFO GPL-0019] Utilization:                     9.784 %

Global route
------------

Both corridors carry about 58% of their tracks on Metal3 and Metal5, so the
bus split of the plan fits with room::

    groute: south corridor Metal3: 83 wires, 178 tracks
    groute: south corridor Metal5: 122 wires, 178 tracks
    groute: north corridor Metal3: 83 wires, 178 tracks
    groute: north corridor Metal5: 122 wires, 178 tracks

Global route still ended with 780 overflowing edges, nearly all of them on
Metal2 and Metal3. Every congestion region that the router reported lies
west of x = 1040 um, in the west strip and the SRAM column, where the
capture registers and the stream logic crowd::

    Metal2          380920         71207           18.69%             0 /  3 / 300
    Metal3          694007        146082           21.05%             4 /  1 / 348
    Total          3188301        494420           15.51%             7 /  7 / 780

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - Setup WNS after placement, slow (ns)
     - -1.46
   * - Setup TNS after placement, slow (ns)
     - -64.22
   * - Setup WNS after global route, slow (ns)
     - -2.18
   * - Setup TNS after global route, slow (ns)
     - -192.28
   * - Hold WNS (ns)
     - -0.43
   * - Overflow
     - 780

The worst placed path runs from ``m_axis_tready`` (3.2 ns input delay)
through a 32-bit ripple increment into ``u_regs.groups_q``, so the
``group_sent`` event needs a register before the counter. That is an RTL
fix, not made yet. Eight SRAM data inputs miss their slew limit slightly
(0.63 ns against 0.60 ns).

The SRAM pin channels are 80 um high, not the plan's 40 um. At 40 um a list
pair's channel, which needs about 350 nets through its two mouths, overflowed
global route by 34,683 edges. The floorplan gives the channels the height
that the outline leaves over, up to 80 um.

Open
----

The partition has since moved to two slots and a core of 1206 um, so the
die shrinks to about 3914 x 2796 um, and the top must be placed again on
the new abstract. The overflow at the channel mouths, the setup misses and
the hold misses at the SRAM inputs are not diagnosed yet. The top floorplan check was written but not run on this database. The
hot-spot script was run on it afterwards with no partition placement, so it
spread 85 mW evenly over each partition, and it failed::

    hotspot: total 400 mW, peak at (2355, 865) um
    hotspot: keep-out centre (2591, 1444) um, 625 um from the peak, at 0.948 of it
    hotspot: FAIL, the keep-out lies more than 150 um from the hot spot

The map is nearly flat (the keep-out reaches 95% of the peak), so the result
rests on the even-spread estimate. The run must be repeated with the
partitions' own placed power, which puts their multipliers and accumulators
at the spine edge, before the site is moved along the spine. The monitor's wiring channel from the keep-out to the east edge is
not in this floorplan.

Top run 02: monitor channel, scan and first clock tree
======================================================

This run placed the top from the RTL of commit ``15a97db`` (three-stage
FP32 conversion) on partition views written from a partition with a built
clock tree, one corner a session. It went through scan insertion, the
clock tree, global route and a first detailed route.

Causes and fixes
----------------

* Top run 01's worst paths ended in ``fpe_fp32``, which shifted, rounded
  and checked the range in one stage. The conversion now has three stages.
* The first channel for the monitor blocked Metal2 to Metal5, which cut
  the spine east of the keep-out and sent every east broadcast bit through
  both corridors: 739 overflows after the clock tree. The channel now
  blocks only Metal3 and Metal5, the layers along it, and vertical wiring
  crosses it.
* Views written from an unclocked placement gave the partition's clock
  pin 14.9 pF and no latency, so the top's tree had nothing to balance to.
  Views from the clocked partition give 0.105 pF and 1.30 to 1.48 ns of
  insertion at the slow corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
   * - Placement
     - -0.19
     - -0.39
     - not judged
     - not run
   * - Clock tree, placement parasitics
     - -0.43
     - -1.60
     - +0.02
     - not run
   * - Global route
     - -3.55
     - -342
     - -3.14
     - 0
   * - Detailed route, before antenna repair
     - not read
     - not read
     - not read
     - 0 router violations

The corridors past the keep-out carry 90 and 97 wires on the south side and
111 and 144 on the north side, against 178 tracks a layer. The floorplan
check passes all 44 of its checks on this placement and fails on the old
channel. The hot-spot script puts the peak at (2445, 885) um, 654 um from
the keep-out's centre.

Diagnosis
---------

At global route one leaf net of the register tree, ``clknet_7_119_0``,
runs 1250 um without a buffer and gives 2.4 ns of leaf delay at the
fourth FP32 converter, where hold reads -2.15 ns. The tree has 22 levels of
``sg13g2_buf_16``, about 3.3 ns. Setup misses come from long fanout chains
(``u_mbist.bist_bit`` to the SRAMs' BIST data inputs, -1.9 ns) and up to
2.6 ns of slew at SRAM pins.

Unchecked and open
------------------

* Antenna repair added 1,190 diodes on 390 nets, and the detailed route
  after it stalled at 67 violations (51 shorts, 16 spacing) at the SRAM
  column's west edge. It was stopped, so no fill, GDS or sign-off run
  exists.
* The long clock branches need buffering after the tree, and hold and slew
  repair on global-route parasitics.
* ``scan_out[7]`` misses its budget by 0.47 ns after the tree.
* The constant ``scan_mode`` net has a 4.8 ns slew that ``repair_design``
  skips.
* The partition views come from the older partition RTL's clock-tree
  database, not from the partition's final database.

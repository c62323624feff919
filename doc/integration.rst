Chip integration
================

Lochan-FPE is delivered as one hard block, ``fpe_top``, of 3908.80 x
2792.00 um. It contains twelve SRAMs and four instances of the hardened
force partition ``fpe_part``, of 1202.40 x 1202.04 um each, which the top
places as macros. You integrate ``fpe_top`` into the chip. The partition
is described here as well, because the top is built on its abstract and
timing views, and a change of either reaches you through the top.

The block is not signed off. Every figure below names the layout that it
comes from: top run 05, routed on partition run 10, whose sign-off ended
open. Three changes are being made to the next layouts: clock gates in the
partitions, the floorplan around the hot spot with the orientation of the
partitions, and the flat clock tree across both levels. Figures that these
changes move are marked as figures of run 05 or run 10. Treat them as
current values, not as final ones.

Port and register behaviour is specified in *Lochan-FPE interface*, and
this chapter does not repeat it.

Views
-----

For the partition, the flow writes an abstract (LEF), timing views at the
slow, typical and fast corners (Liberty), the GDS and the netlist. The
timing views leave out input drivers, derates and clock uncertainty,
because the top applies its own to the partition as a cell. The top is
built on the views of the partition's clock-tree stage and signed off on
those of its final stage, which have the same abstract.

For ``fpe_top``, the flow writes the GDS, the netlist, extracted
parasitics and the constraints of each mode (``constraints/fpe_top_*.sdc``).
It writes no abstract and no timing view of the top yet.

Pins
----

The tables below are written by ``scripts/integration_tables.tcl`` from the
routed databases of top run 05 and partition run 10, the same databases
that sign-off judged. Coordinates are in um from the lower left corner of
each level's die, and a position is the pin centre along its edge. Run the
script again on the release layouts, for example:

.. code-block:: sh

   TABLE_ODB=build/fpe_top/6_final.odb TABLE_IR=build/signoff/fpe_top/ir \
     TABLE_OUT=build/integration/fpe_top.rst \
     openroad -no_splash -exit scripts/integration_tables.tcl
   TABLE_ODB=build/fpe_part/6_final.odb TABLE_LEF=build/fpe_part/views/fpe_part.lef \
     TABLE_OUT=build/integration/fpe_part.rst \
     openroad -no_splash -exit scripts/integration_tables.tcl

With ``TABLE_LIBS``, ``TABLE_SPEF`` and ``TABLE_SDC`` set to one corner's
libraries, parasitics and functional constraints, the script also times the
clock pins of every macro.

The streams and the core clock and reset enter on the west edge, at the
spine's height. AXI4-Lite, JTAG and scan leave on the south edge under the
west strip. Pins on the west edge are on Metal3 and those on the south
edge on Metal2.

.. list-table:: Signal pins of fpe_top
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
     - Mean pitch (um)
   * - ``m_axis_tdata``
     - output
     - 64
     - west
     - Metal3
     - y 1248.24 to 1359.12
     - 1.76
   * - ``m_axis_tlast``
     - output
     - 1
     - west
     - Metal3
     - y 1354.08
     -
   * - ``m_axis_tready``
     - input
     - 1
     - west
     - Metal3
     - y 1355.76
     -
   * - ``m_axis_tvalid``
     - output
     - 1
     - west
     - Metal3
     - y 1357.44
     -
   * - ``rst_n``
     - input
     - 1
     - west
     - Metal3
     - y 1392.72
     -
   * - ``clk``
     - input
     - 1
     - west
     - Metal3
     - y 1396.92
     -
   * - ``s_axis_tdata``
     - input
     - 64
     - west
     - Metal3
     - y 1434.72 to 1545.60
     - 1.76
   * - ``s_axis_tlast``
     - input
     - 1
     - west
     - Metal3
     - y 1443.12
     -
   * - ``s_axis_tready``
     - output
     - 1
     - west
     - Metal3
     - y 1456.56
     -
   * - ``s_axis_tvalid``
     - input
     - 1
     - west
     - Metal3
     - y 1515.36
     -
   * - ``s_axil_bresp``
     - output
     - 2
     - south
     - Metal2
     - x 307.20 ([0]), x 504.96 ([1])
     -
   * - ``s_axil_rresp``
     - output
     - 2
     - south
     - Metal2
     - x 309.12 ([0]), x 443.52 ([1])
     -
   * - ``s_axil_rdata``
     - output
     - 32
     - south
     - Metal2
     - x 353.28 to 556.80
     - 6.57
   * - ``s_axil_wvalid``
     - input
     - 1
     - south
     - Metal2
     - x 362.88
     -
   * - ``s_axil_wstrb``
     - input
     - 4
     - south
     - Metal2
     - x 364.80 ([3]), x 366.72 ([2]), x 368.64 ([1]), x 372.48 ([0])
     -
   * - ``s_axil_wready``
     - output
     - 1
     - south
     - Metal2
     - x 374.40
     -
   * - ``s_axil_wdata``
     - input
     - 32
     - south
     - Metal2
     - x 376.32 to 439.68
     - 2.04
   * - ``s_axil_rready``
     - input
     - 1
     - south
     - Metal2
     - x 393.60
     -
   * - ``s_axil_rvalid``
     - output
     - 1
     - south
     - Metal2
     - x 441.60
     -
   * - ``s_axil_araddr``
     - input
     - 12
     - south
     - Metal2
     - x 456.96 to 541.44
     - 7.68
   * - ``s_axil_awaddr``
     - input
     - 12
     - south
     - Metal2
     - x 478.08 to 547.20
     - 6.28
   * - ``s_axil_awvalid``
     - input
     - 1
     - south
     - Metal2
     - x 493.44
     -
   * - ``s_axil_bvalid``
     - output
     - 1
     - south
     - Metal2
     - x 501.12
     -
   * - ``s_axil_bready``
     - input
     - 1
     - south
     - Metal2
     - x 514.56
     -
   * - ``s_axil_arvalid``
     - input
     - 1
     - south
     - Metal2
     - x 518.40
     -
   * - ``s_axil_awready``
     - output
     - 1
     - south
     - Metal2
     - x 520.32
     -
   * - ``s_axil_arready``
     - output
     - 1
     - south
     - Metal2
     - x 522.24
     -
   * - ``axil_aresetn``
     - input
     - 1
     - south
     - Metal2
     - x 535.68
     -
   * - ``axil_clk``
     - input
     - 1
     - south
     - Metal2
     - x 558.72
     -
   * - ``jtag_tck``
     - input
     - 1
     - south
     - Metal2
     - x 631.68
     -
   * - ``jtag_trst_n``
     - input
     - 1
     - south
     - Metal2
     - x 633.60
     -
   * - ``jtag_tms``
     - input
     - 1
     - south
     - Metal2
     - x 635.52
     -
   * - ``jtag_tdo``
     - output
     - 1
     - south
     - Metal2
     - x 637.44
     -
   * - ``jtag_tdi``
     - input
     - 1
     - south
     - Metal2
     - x 639.36
     -
   * - ``scan_out``
     - output
     - 12
     - south
     - Metal2
     - x 660.48 to 785.28
     - 11.35
   * - ``scan_en``
     - input
     - 1
     - south
     - Metal2
     - x 668.16
     -
   * - ``scan_in``
     - input
     - 12
     - south
     - Metal2
     - x 670.08 to 798.72
     - 11.69
   * - ``scan_mode``
     - input
     - 1
     - south
     - Metal2
     - x 677.76
     -

The supply enters only at the TopMetal2 taps listed under Supply.

Every pin of the partition lies on its south edge, on Metal2 and Metal4 in
turn. The results are west of ``clk`` and the broadcast east of it, and
chain 0's scan pins are at the west end and chain 1's at the east end. In
top run 05, ``u_part0`` and ``u_part1`` are placed R0 and ``u_part2`` and
``u_part3`` MX, so that every pin edge faces the spine. The table gives
the partition's own frame.

.. list-table:: Signal pins of fpe_part
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
     - Mean pitch (um)
   * - ``scan_out``
     - output
     - 2
     - south
     - Metal2
     - x 409.44 ([0]), x 758.88 ([1])
     -
   * - ``scan_in``
     - input
     - 2
     - south
     - Metal4
     - x 412.32 ([0]), x 758.40 ([1])
     -
   * - ``rs_sum``
     - output
     - 48
     - south
     - Metal2, Metal4
     - x 415.20 to 550.56
     - 2.88
   * - ``rs_exp``
     - output
     - 8
     - south
     - Metal2, Metal4
     - x 553.44 to 573.60
     - 2.88
   * - ``rs_axis``
     - output
     - 2
     - south
     - Metal2, Metal4
     - x 576.48 ([0]), x 579.36 ([1])
     -
   * - ``rs_slot``
     - output
     - 3
     - south
     - Metal2, Metal4
     - x 582.24 ([0]), x 585.12 ([1]), x 588.00 ([2])
     -
   * - ``rs_valid``
     - output
     - 1
     - south
     - Metal4
     - x 590.88
     -
   * - ``clk``
     - input
     - 1
     - south
     - Metal4
     - x 601.44
     -
   * - ``rst_n``
     - input
     - 1
     - south
     - Metal2
     - x 645.60
     -
   * - ``bc_valid``
     - input
     - 1
     - south
     - Metal4
     - x 646.08
     -
   * - ``bc_kind``
     - input
     - 2
     - south
     - Metal2, Metal4
     - x 646.56 ([0]), x 647.04 ([1])
     -
   * - ``bc_first``
     - input
     - 1
     - south
     - Metal2
     - x 647.52
     -
   * - ``bc_last``
     - input
     - 1
     - south
     - Metal4
     - x 648.00
     -
   * - ``bc_slot``
     - input
     - 3
     - south
     - Metal2, Metal4
     - x 648.48 ([0]), x 648.96 ([1]), x 649.44 ([2])
     -
   * - ``bc_data``
     - input
     - 224
     - south
     - Metal2, Metal4
     - x 649.92 to 756.96
     - 0.48
   * - ``scan_en``
     - input
     - 1
     - south
     - Metal4
     - x 757.44
     -
   * - ``scan_mode``
     - input
     - 1
     - south
     - Metal2
     - x 757.92
     -

The ports of the partition are described in *Force partition*, section
*Ports*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional and memory test
     - Scan shift
   * - ``clk``
     - ``clk``
     - 7.142 ns (140 MHz)
     - 50 ns
   * - ``axil_clk``
     - ``axil_clk``
     - 14.284 ns, ``clk`` divided by two outside the block
     - 50 ns, the same source as ``clk``, not divided
   * - ``tck``
     - ``jtag_tck``
     - 50 ns, asynchronous to the others
     - 50 ns

``axil_clk`` must come from a divider that runs on ``clk``, with its rising
edges on rising edges of ``clk`` at the block's ports. Either phase of the
divider is allowed, because the block works at both. Every path between the
two clocks is timed as synchronous, with the two edges coincident at the
ports. In scan shift the divider must be bypassed, so that ``axil_clk``
and ``clk`` carry the same 50 ns clock.

The phase error that the chip may add between the two ports is the hold
slack of the crossing paths, in addition to the 50 ps hold uncertainty
that the constraints already hold. It was measured with OpenSTA on top run
05, with sign-off's parasitics and the functional constraints.

.. list-table::
   :header-rows: 1

   * - ``axil_clk`` at its port
     - Limit at the fast corner
     - At the slow corner
     - Path that sets it
   * - Later than ``clk``
     - 0.13 ns
     - 0.29 ns
     - ``u_regs.clear_seen_q`` to ``u_regs.clear_request_q`` (hold)
   * - Earlier than ``clk``
     - 0.29 ns
     - 0.99 ns
     - ``u_regs.eps2`` to ``u_axis_in.list_eps2`` (hold)

These are figures of top run 05. The flat clock tree that is being built
changes both clocks' insertion, so measure the window again on the next
layout.

Insertion delay
~~~~~~~~~~~~~~~

Clock arrivals count from the edge at the block's port. The figures below
come from sign-off's timing of each level, the partition's timing views and
the flat timing check (``make check-flat``), all on top run 05 and
partition run 10.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk`` of ``fpe_top``
     - 3,986 registers of the top
     - 3.521 to 4.498, mean 3.874
     - 1.474 to 2.018, mean 1.702
   * - ``axil_clk`` of ``fpe_top``
     - 107 registers
     - 4.169 to 4.177, mean 4.173
     - 1.786 to 1.793, mean 1.789
   * - ``jtag_tck`` of ``fpe_top``
     - 86 TAP registers
     - 0.707 to 0.766, mean 0.716
     - 0.298 to 0.328, mean 0.304
   * - ``clk`` of ``fpe_part``, own sign-off (``sg13g2_buf_8`` driving the pin)
     - 5,683 registers
     - 1.312 to 1.530, mean 1.473
     - 0.601 to 0.707, mean 0.674
   * - ``clk`` of ``fpe_part``, timing view (rising edge, no driver or derate)
     - all registers
     - 1.228 to 1.446
     - 0.569 to 0.672
   * - ``clk`` of ``fpe_top``, flat over both levels
     - every register of both levels
     - 2.879 to 4.723
     - 1.277 to 2.119

The partition's ``clk`` pin presents 106.9 fF at the slow corner, 98.3 fF
at typical and 82.2 fF at fast (its timing views).

Inside the top, the tree reaches the macros' clock pins at these times
(``scripts/integration_tables.tcl``, early and late with the 5% derates):

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``u_part0/clk``, ``u_part2/clk``
     - 1.70 to 1.88
     - 0.72 to 0.80
   * - ``u_part1/clk``
     - 2.37 to 2.61
     - 1.01 to 1.12
   * - ``u_part3/clk``
     - 2.51 to 2.78
     - 1.07 to 1.18
   * - ``A_CLK`` of the twelve SRAMs
     - 3.66 to 4.47
     - 1.62 to 2.00

At the slow corner the tree reaches the partitions 1.70 to 2.78 ns after
the edge and the top's own registers 3.52 to 4.50 ns after it. The
partition adds 1.2 to 1.5 ns of its own, so the flat spread of 1.844 ns is
over the specification's skew of 0.7 ns. Insertion stays within 5.1 ns.
All these are figures of top run 05 and partition run
10, and the flat clock tree and the partitions' clock gates will change
them.

Port budgets count from the mean clock arrival at the block's registers,
not from the edge at the pin. An input budget of 3.2 ns therefore asks
that the data be at the pin 3.2 ns after the clock edge reaches the
block's registers, which in top run 05 is 3.874 ns after the edge at
``clk`` at the slow corner. Balance the chip's clock tree so that the host's
registers see the clock at about the same time as the block's.

I/O budgets
-----------

All figures are the input or output delay outside the block, counted as
above. Every input is timed with an ``sg13g2_buf_2`` driving it, and every
output of ``fpe_top`` with 10 fF of load. Minimum delays are 0 ns, so the
outside must hold each input at least until the clock edge reaches the
block's registers.

.. list-table:: fpe_top
   :header-rows: 1

   * - Ports
     - Clock
     - Functional and memory test (ns)
     - Scan shift (ns)
   * - ``s_axis_*``, ``m_axis_tready`` in
     - ``clk``
     - 3.2
     - 3.2
   * - ``m_axis_*``, ``s_axis_tready`` out
     - ``clk``
     - 2.9
     - 2.9
   * - ``s_axil_*`` in and out
     - ``axil_clk``
     - 7.0
     - 7.0
   * - ``jtag_tms``, ``jtag_tdi`` in
     - ``tck``
     - 20.0
     - 20.0
   * - ``jtag_tdo`` out (launched on the falling edge, sampled outside on the rising edge)
     - ``tck``
     - 20.0
     - 20.0
   * - ``scan_in``, ``scan_out`` (``[3]`` on ``axil_clk``, the others on ``clk``)
     - ``clk``, ``axil_clk``
     - 3.2 in, 2.9 out
     - 20.0
   * - ``rst_n``, ``axil_aresetn``, ``jtag_trst_n``
     - none
     - one core period (7.142) from the pin to the synchronizers, no hold
     - 50.0, no hold
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

In scan shift the functional ports keep their functional budgets against
the 50 ns clocks.

.. list-table:: fpe_part
   :header-rows: 1

   * - Ports
     - Functional (ns)
     - Scan shift (ns)
     - Driver or load
   * - ``bc_*``, ``rst_n`` in
     - 3.8
     - 25.0
     - ``sg13g2_buf_2``
   * - ``scan_in``, ``scan_en``, ``scan_mode`` in
     - 3.8
     - 25.0
     - ``sg13g2_buf_2``
   * - ``rs_*`` out
     - 4.0
     - 25.0
     - 20 fF
   * - ``scan_out`` out
     - 4.0
     - 25.0
     - 10 fF
   * - ``clk``
     -
     -
     - ``sg13g2_buf_8``

The split between the top and the partition is derived in *Partition port
budgets*.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock inside the block, so you may release it at
any time. The clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk``
   * - ``axil_aresetn``
     - 4 ``axil_clk`` cycles
     - ``axil_clk``
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` cycles, or 5 ``jtag_tck`` cycles with ``jtag_tms`` high
     - ``jtag_tck``

Bring the block up as follows:

#. Hold ``rst_n``, ``axil_aresetn`` and ``jtag_trst_n`` low, ``scan_mode``
   and ``scan_en`` at 0 and ``jtag_tms`` high.
#. Run ``clk``, with ``axil_clk`` from its divider, and ``jtag_tck`` for at
   least the minimum length of each reset.
#. Release the three resets in any order. Keep ``jtag_tms`` high while
   ``jtag_trst_n`` rises.
#. The slave accepts AXI4-Lite requests from the third ``axil_clk`` cycle
   after the later of ``rst_n`` and ``axil_aresetn`` rises, and
   ``s_axis_tready`` can rise from the fourth ``clk`` cycle after ``rst_n``
   rises. A request offered earlier is held off by its handshake and is not
   lost.

``CTRL`` and ``EPS2`` keep their values through ``rst_n`` and return to
their reset values only with ``axil_aresetn``. What each reset clears on its
own is specified in *Lochan-FPE interface*, section *Clocks and resets*.

Inside the top, each partition's ``rst_n`` comes from the top's core reset
synchronizer. The partition synchronizes it once more, and its broadcast
must stay idle for three cycles after its ``rst_n`` rises (*Force
partition*, section *Ports*). The top's minimum of 8 ``clk`` cycles covers
both synchronizers.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - 140 MHz, 70 MHz divided, ``jtag_tck`` up to 20 MHz
   * - Scan shift
     - 1
     - 1
     - every clock at 20 MHz, ``axil_clk`` not divided
   * - Memory test
     - 0
     - 0
     - as functional, the test controller holds the SRAMs

With ``scan_mode`` at 1 every reset synchronizer passes its raw reset, so
the tester controls the resets from the pins. The clock gates that the next
layouts add have a test enable that holds them open in shift. The TAP's
registers are not on any chain.

Twelve chains are brought out to ``scan_in`` and ``scan_out``. No chain
crosses between clocks, so there is no lockup latch. The lengths below are
from ``make check-scan`` on the final netlists of top run 05 and partition
run 10, which traced and shifted every chain without an error.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops
   * - 0, 1, 2
     - ``clk``
     - the top's ``clk`` registers, in horizontal bands
     - 1,328, 1,329 and 1,329
   * - 3
     - ``axil_clk``
     - the top's ``axil_clk`` registers
     - 107
   * - 4 + 2p + c
     - ``clk``
     - chain c of partition p
     - 2,841 (c = 0) and 2,842 (c = 1)

The chains hold 26,825 flops in all, and the longest takes 2,842 shift
cycles (142 us at 20 MHz). Each ``scan_out`` is 0 outside shift. The
partition alone has the same two chains on its ``scan_in[1:0]`` and
``scan_out[1:0]``.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all twelve SRAMs at the core clock. It is
started and read through the TAP, whose instructions and registers are
specified in *Lochan-FPE interface*, section *TAP and memory test*. Run
it as follows:

#. Release ``rst_n`` and stop stream traffic. The test takes every SRAM.
#. Load the instruction ``MBIST_CTRL`` (4'b1000) and shift a 1 into its
   data register. The test starts within 8 ``clk`` cycles of the falling
   ``jtag_tck`` edge in Update-DR.
#. Wait at least 3,000 ``clk`` cycles (21.4 us at 140 MHz, 429 ``jtag_tck``
   cycles at 20 MHz). The controller sets ``DONE`` 2,565 ``clk`` cycles
   after the synchronized ``RUN`` rises.
#. Load ``MBIST_STATUS`` (4'b1001) and shift out its 16 bits. Check that
   ``DONE`` is 1 and read one ``FAIL`` bit for each SRAM.
#. Load ``MBIST_CTRL`` again and shift a 0, which gives the SRAMs back to
   the core and clears ``DONE`` and ``FAIL``.
#. Assert ``rst_n`` for at least 8 ``clk`` cycles before traffic resumes,
   because the buffers' contents are then undefined.

A ``RUN`` that is still 1 after ``rst_n`` does not start a second test.
The test passed in simulation on the final netlist of top run 05.

Keep-out and monitor channel
----------------------------

The chip's process and temperature monitor sits in a 150 x 150 um hole in
the spine, between ``u_part1`` and ``u_part3``, 150 um east of the partition
block's centre. The block places nothing there and routes nothing on any
layer. A channel 20 um wide runs from the keep-out's east side to the die's
east edge for the monitor's signals. The block keeps it free on Metal3 and
Metal5, the horizontal layers along it, and routes its own wiring across it
on Metal2 and Metal4. *Lochan-FPE design plan*, section *Floorplan*, sizes
the channel for 32 signals, with about 40 tracks on each of its two layers
at the 0.42 um pitch. Two 75 um
corridors, north and south of the keep-out, carry the broadcast and take no
cells.

.. list-table:: Routing obstructions in the layout of fpe_top
   :header-rows: 1

   * - Outline (um)
     - Layers
   * - 2726.040, 1321.710 to 2876.040, 1471.710
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   * - 2876.040, 1386.710 to 3908.800, 1406.710
     - Metal3, Metal5

In top run 05 the keep-out's centre is at (2801.04, 1396.71) and the
corridors span y 1246.71 to 1321.71 and 1471.71 to 1546.71. These
positions follow the partitions and will move with the hot-spot
floorplan.

The monitor takes its supply from the rings around the keep-out. Each ring
is 10 um wide on TopMetal1 (north-south sides) and TopMetal2 (east-west
sides):

.. list-table::
   :header-rows: 1

   * - Net
     - West and east sides, TopMetal1 (x)
     - South and north sides, TopMetal2 (y)
     - Extent (um)
   * - VDD
     - 2708.54 to 2718.54, 2908.54 to 2918.54
     - 1304.21 to 1314.21, 1504.21 to 1514.21
     - x 2708.54 to 2918.54, y 1304.21 to 1514.21
   * - VSS
     - 2683.54 to 2693.54, 2883.54 to 2893.54
     - 1279.21 to 1289.21, 1479.21 to 1489.21
     - x 2683.54 to 2893.54, y 1279.21 to 1489.21

On each side the nearer ring lies 7.5 um from the keep-out (VDD on the
west and south, VSS on the east and north), and the other 25 um further
out. The monitor reaches them across that gap with its own top-metal
connection. In sign-off's segment currents for top run 05 no side of
either ring carries more than 2.1 mA at the workload, against 90 mA
(TopMetal1) and 96 mA (TopMetal2) at 60% of the DC limit, so current
density leaves room for the monitor. The supply drop is the tighter limit.
The cells around the keep-out see
7.3 to 9.5 mV on VDD and 7.4 to 10.0 mV on VSS at the workload, against the
top's share of 12 mV (1.0%), so the monitor has about 2 mV in hand. The
design plan gives no current for the monitor. Add its current to the top's
IR analysis before you fix its supply.

The monitor must sit at the hot spot, and that is an open miss. In top
run 05 the hot spot is 635 um from the keep-out's centre (limit 150 um).
The keep-out now sits in the spine 300 um west of the partition block's
centre, between ``u_part0`` and ``u_part2``. The floorplans that brought
the peak there (77 um at placement) did not route, and with a routable
placement the estimate reads 560 um, and 559 um with the partition's
sign-off power (partition run 15) on top run 13's placement, with the peak
inside ``u_part2``; the design plan's floorplan chapter gives the
attempts. The figures in this chapter are those of top run 05.

Supply
------

Each rail enters at six TopMetal2 taps, three on the north edge and three
on the south edge, at the centres of the thirds of the partition block.
The currents are the via currents under each tap in sign-off's static IR
analysis of top run 05, at the workload's 477.5 mW and 1.2 V, with each
partition at its own run's 96.46 mW.

.. list-table:: Supply pins of fpe_top
   :header-rows: 1

   * - Net
     - Layer
     - Edge
     - Shapes
     - Centre x (um)
     - Centre y (um)
     - Size (um)
     - Current (mA)
   * - VDD
     - TopMetal2
     - north
     - 1
     - 1763.54
     - 2789.42
     - 130.00 x 5.16
     - 64.4
   * - VDD
     - TopMetal2
     - north
     - 1
     - 2563.54
     - 2789.42
     - 130.00 x 5.16
     - 59.4
   * - VDD
     - TopMetal2
     - north
     - 1
     - 3363.54
     - 2789.42
     - 130.00 x 5.16
     - 67.7
   * - VDD
     - TopMetal2
     - south
     - 1
     - 1763.54
     - 3.29
     - 130.00 x 6.58
     - 70.4
   * - VDD
     - TopMetal2
     - south
     - 1
     - 2563.54
     - 3.29
     - 130.00 x 6.58
     - 63.2
   * - VDD
     - TopMetal2
     - south
     - 1
     - 3363.54
     - 3.29
     - 130.00 x 6.58
     - 72.9
   * - VSS
     - TopMetal2
     - north
     - 1
     - 1938.54
     - 2789.42
     - 130.00 x 5.16
     - 75.4
   * - VSS
     - TopMetal2
     - north
     - 1
     - 2738.54
     - 2789.42
     - 130.00 x 5.16
     - 60.4
   * - VSS
     - TopMetal2
     - north
     - 1
     - 3538.54
     - 2789.42
     - 130.00 x 5.16
     - 60.6
   * - VSS
     - TopMetal2
     - south
     - 1
     - 1938.54
     - 3.29
     - 130.00 x 6.58
     - 78.6
   * - VSS
     - TopMetal2
     - south
     - 1
     - 2738.54
     - 3.29
     - 130.00 x 6.58
     - 61.3
   * - VSS
     - TopMetal2
     - south
     - 1
     - 3538.54
     - 3.29
     - 130.00 x 6.58
     - 61.6

Each rail carries 397.9 mA at the workload and 497 mA at 1.25 times it.
The busiest tap carries 78.6 mA (VSS, south, west third), or 98 mA at 1.25
times the workload. The taps sit where the partitions are and will move
with them.

Sign-off's static drop at the workload is 0.842% on VDD and 0.831% on VSS
in the top (share 1.0%) and 0.080% in the partition (share 0.6%). At 1.25
times the workload the two levels together drop 1.15% (VDD) and 1.13%
(VSS), against 2% for each rail. The worst strap current is 45.4% of the
DC limit in the top (a TopMetal2 strap at a north tap) and 20.2% in the
partition, against 60% (``make check-power`` on top run 05 and partition
run 10). The chip's own drop up to the taps is not included.

The partition's supply pins are its Metal5 straps, which the top joins
from TopMetal1 straps 20 um wide on a 50 um pitch. Each partition draws
80.4 mA at the workload (96.46 mW at 1.2 V, partition run 10).

.. list-table:: Supply pins of fpe_part
   :header-rows: 1

   * - Net
     - Layer
     - Edge
     - Shapes
     - Centre x (um)
     - Centre y (um)
     - Size (um)
   * - VDD
     - Metal5
     - inside
     - 31
     - 601.20
     - 35.91 to 1169.91
     - 1187.04 x 3.00
   * - VSS
     - Metal5
     - inside
     - 32
     - 601.20
     - 17.01 to 1188.81
     - 1187.04 x 3.00

Abstract
--------

The partition's abstract blocks Metal1 to Metal5 over one fixed
rectangle, from 2 um inside its west, east and north edges down to its
south edge, where the pins are. TopMetal1 and TopMetal2 are free over it,
and the top uses them for its supply straps only. The top routes no signal
over a partition.

.. list-table:: Obstructions in the abstract of fpe_part
   :header-rows: 1

   * - Outline (um)
     - Layers
   * - 2.000, 0.000 to 1200.400, 1200.040
     - Metal1, Metal2, Metal3, Metal4, Metal5

The abstract carries no antenna values. The top's flow therefore puts an
``sg13g2_antennanp`` diode beside each input of the partition and each gate
that the partition drives, before global routing.

No abstract of ``fpe_top`` exists yet. When it is written, it must leave
the keep-out open on every layer and the monitor channel open on Metal3
and Metal5, and show the TopMetal2 taps as its only supply pins.

Open items
----------

Each item below has a row in sign-off's pending list under the key given,
and appears in the open list of the README.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Pending key
   * - Partition setup at the slow corner
     - -0.308 ns on 63 endpoints, force unit into the accumulator
     - partition run 10
     - ``fpe_part:slack:setup/func/slow_1p08V_125C``
   * - Partition register pairing in the ``rtl`` check
     - 762 of 5,401 registers unpaired. It passes on the new synthesized
       netlist, from which no layout has been built
     - partition run 10
     - ``fpe_part:rtl:registers``
   * - Top setup at the slow corner
     - -0.213 ns on 15 endpoints (memory test write bit, stream inputs, one
       broadcast bit)
     - top run 05
     - ``fpe_top:slack:setup/*``
   * - Top slew and capacitance
     - 9 pins over their slew limit and 3 over capacitance at the slow
       corner, one SRAM input over slew at the fast corner
     - top run 05
     - ``fpe_top:electrical:*``
   * - The partition's own sign-off is open
     - the two partition rows above
     - partition run 10
     - ``fpe_top:levels:fpe_part``
   * - Flat clock skew over both levels
     - 1.844 ns at the slow corner and 0.842 ns at the fast corner, limit
       0.7 ns
     - top run 05 on partition run 10
     - ``flatskew``
   * - Flat setup over both levels
     - -0.308 ns, the partition's own path
     - top run 05 on partition run 10
     - ``flattiming``
   * - Hot spot against the keep-out
     - 635 um at top run 05's placement, 644 um at top run 03 with each cell
       at its workload power, limit 150 um
     - top runs 03 and 05
     - ``hotspot``
   * - Supply EM on one merged grid of both levels
     - not built. Each level's own grid passes
     - none
     - ``mergedem``

These changes are in the RTL but in no routed layout yet:

* the memory test's write bit, registered once for each SRAM, which
  addresses most of the top's setup miss;
* the drain's extra register stage, after which every result leaves one
  cycle later;
* the partition's packed register arrays (partition run 11 reached its
  clock tree with them).

The clock gates come with the next layouts. No abstract or timing view of
``fpe_top`` is written yet.

Chip integration
================

Lochan-FPE is delivered as one hard block, ``fpe_top``, of 3908.80 x
2792.00 um. It contains twelve SRAMs and four instances of the hardened
force partition ``fpe_part``, of 1202.40 x 1202.04 um each, which the top
places as macros. You integrate ``fpe_top`` into the chip. The partition
is described here as well, because the top is built on its abstract and
timing views, and a change of either reaches you through the top.

The top that you integrate is top run 22d, the layout of the top RTL of
``4734c0c`` built from an empty folder with the flow of ``c71ac1c`` on
partition run 15b, both signed off with SIGNOFF PASS. Top run 22d places a
diode beside every partition and SRAM input whose top wire and the
macro's own share reach 90% of the antenna limit, and its GDS passes
``make check-antenna`` (see Abstract). The figures in this chapter are
those of top run 21 and partition run 15, an earlier layout of the same
RTL, until they are read on the delivered top; each names its run. The
hand-off views have not yet been written from the delivered layouts (see
Open items).

Port and register behaviour is specified in *Lochan-FPE interface*, and
this chapter does not repeat it.

Views
-----

``make views`` writes the hand-off views of both levels from the
signed-off databases and reads each one back with a tool that uses it:

* the GDS that sign-off checked
* an abstract (LEF)
* the netlist, with and without supply pins
* timing views (Liberty) at the slow, typical and fast corners
* sign-off's extracted parasitics (SPEF) at each corner
* the constraints of each mode and corner as sign-off read them (func and
  shift, and bist at the top)

The views of partition run 15 and top run 21 were written this way, and
all 31 read-backs passed. The timing views leave out input drivers,
derates and clock uncertainty, because the level above applies its own.
The top's timing views leave ``scan_en`` free, so that they keep the
shift paths. ``scan_mode``, and bit 0 of ``s_axil_bresp`` and
``s_axil_rresp``, which are tied low, have no arc.

The top was built on the partition's clock-tree views and signed off on
those of the partition's final stage, which the flow writes from its own
extraction. The partition's hand-off views have the same abstract but are
written with sign-off's parasitics, so their clock figures differ a little
(see Insertion delay). The top's timing views are written on the
partition's hand-off views. The partition figures below come from the
hand-off views unless a figure names the partition's own sign-off or its
final-stage views.

Pins
----

The tables below are written by ``scripts/integration_tables.tcl`` from
the final databases of top run 21 and partition run 15, the same
databases that sign-off judged. Coordinates are in um from the lower left
corner of each level's die, and a position is the pin centre along its
edge. Run the script again on the release layouts, for example:

.. code-block:: sh

   TABLE_ODB=build/fpe_top/6_final.odb TABLE_IR=build/signoff/fpe_top/ir \
     TABLE_LEF=build/views/fpe_top/fpe_top.lef \
     TABLE_OUT=build/integration/fpe_top.rst \
     openroad -no_splash -exit scripts/integration_tables.tcl
   TABLE_ODB=build/fpe_part/6_final.odb TABLE_LEF=build/fpe_part/views/fpe_part.lef \
     TABLE_OUT=build/integration/fpe_part.rst \
     openroad -no_splash -exit scripts/integration_tables.tcl

With ``TABLE_LIBS``, ``TABLE_SPEF`` and ``TABLE_SDC`` set to one corner's
libraries, parasitics and functional constraints, the script also times the
clock pins of every macro.

The streams and the core clock and reset enter on the west edge, at the
spine's height (y 1396.71). AXI4-Lite, JTAG and scan leave on the south
edge under the west strip. Pins on the west edge are on Metal3 and those on
the south edge on Metal2. The top's abstract gives each input its gate
area and each output its diffusion area for antenna checks.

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
   * - ``s_axis_tready``
     - output
     - 1
     - west
     - Metal3
     - y 1476.72
     -
   * - ``s_axis_tvalid``
     - input
     - 1
     - west
     - Metal3
     - y 1501.92
     -
   * - ``s_axis_tlast``
     - input
     - 1
     - west
     - Metal3
     - y 1543.92
     -
   * - ``s_axil_rresp``
     - output
     - 2
     - south
     - Metal2
     - x 236.16 ([0]), x 347.52 ([1])
     -
   * - ``s_axil_bresp``
     - output
     - 2
     - south
     - Metal2
     - x 238.08 ([0]), x 537.60 ([1])
     -
   * - ``s_axil_rdata``
     - output
     - 32
     - south
     - Metal2
     - x 320.64 to 558.72
     - 7.68
   * - ``s_axil_araddr``
     - input
     - 12
     - south
     - Metal2
     - x 332.16 to 370.56
     - 3.49
   * - ``s_axil_wdata``
     - input
     - 32
     - south
     - Metal2
     - x 412.80 to 549.12
     - 4.40
   * - ``s_axil_wvalid``
     - input
     - 1
     - south
     - Metal2
     - x 414.72
     -
   * - ``s_axil_wstrb``
     - input
     - 4
     - south
     - Metal2
     - x 416.64 ([3]), x 418.56 ([2]), x 420.48 ([1]), x 422.40 ([0])
     -
   * - ``s_axil_wready``
     - output
     - 1
     - south
     - Metal2
     - x 424.32
     -
   * - ``s_axil_awaddr``
     - input
     - 12
     - south
     - Metal2
     - x 462.72 to 556.80
     - 8.55
   * - ``s_axil_bready``
     - input
     - 1
     - south
     - Metal2
     - x 466.56
     -
   * - ``s_axil_arready``
     - output
     - 1
     - south
     - Metal2
     - x 478.08
     -
   * - ``s_axil_awvalid``
     - input
     - 1
     - south
     - Metal2
     - x 489.60
     -
   * - ``axil_clk``
     - input
     - 1
     - south
     - Metal2
     - x 497.28
     -
   * - ``s_axil_rready``
     - input
     - 1
     - south
     - Metal2
     - x 499.20
     -
   * - ``s_axil_arvalid``
     - input
     - 1
     - south
     - Metal2
     - x 504.96
     -
   * - ``s_axil_rvalid``
     - output
     - 1
     - south
     - Metal2
     - x 506.88
     -
   * - ``axil_aresetn``
     - input
     - 1
     - south
     - Metal2
     - x 512.64
     -
   * - ``s_axil_awready``
     - output
     - 1
     - south
     - Metal2
     - x 529.92
     -
   * - ``s_axil_bvalid``
     - output
     - 1
     - south
     - Metal2
     - x 543.36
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
top run 21, ``u_part0`` is placed MY, ``u_part1`` R0, ``u_part2`` R180
and ``u_part3`` MX, so that every pin edge faces the spine and each
partition's result ports face the centre of the block. The table gives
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
21, with sign-off's database, parasitics and functional constraints, one
corner at a time. The setup slack of the crossing paths is 2.55 ns or more
in either direction at both corners, so it does not limit the phase.

.. list-table::
   :header-rows: 1

   * - ``axil_clk`` at its port
     - Limit at the fast corner
     - At the slow corner
     - Path that sets it
   * - Later than ``clk``
     - 0.38 ns
     - 0.73 ns
     - ``u_regs.terms_q[40]`` to ``u_regs.terms_high_q[8]`` (hold)
   * - Earlier than ``clk``
     - 0.10 ns
     - 0.67 ns
     - ``u_regs.eps2[2]`` to ``u_axis_in.list_eps2[2]`` (hold)

Insertion delay
~~~~~~~~~~~~~~~

Clock arrivals count from the edge at the block's port. Sign-off reports
each register's arrival as the mean of its early and late arrival under
the 5% derates. The timing views give the clock tree path of the rising
edge without derates, as your timer will read it.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
     - Source
   * - ``clk`` of ``fpe_top``
     - 4,202 registers of the top
     - 4.175 to 4.410, mean 4.293
     - 1.808 to 2.006, mean 1.905
     - top run 21, sign-off
   * - ``axil_clk`` of ``fpe_top``
     - 107 registers
     - 3.850 to 3.895, mean 3.873
     - 1.607 to 1.638, mean 1.630
     - top run 21, sign-off
   * - ``jtag_tck`` of ``fpe_top``
     - 86 TAP registers
     - 0.801 to 0.941, mean 0.819
     - 0.351 to 0.412, mean 0.360
     - top run 21, sign-off
   * - ``clk`` of ``fpe_top``, timing view
     - clock tree path
     - 2.481 to 4.306
     - 1.772 to 1.969
     - top run 21, hand-off views
   * - ``axil_clk`` of ``fpe_top``, timing view
     - clock tree path
     - 3.677 to 3.722
     - 1.554 to 1.584
     - top run 21, hand-off views
   * - ``jtag_tck`` of ``fpe_top``, timing view
     - clock tree path
     - 0.626 to 0.640
     - 0.295 to 0.305
     - top run 21, hand-off views
   * - ``clk`` of ``fpe_part``, own sign-off (``sg13g2_buf_8`` driving the pin)
     - 5,729 registers
     - 1.687 to 1.839, mean 1.735
     - 0.742 to 0.812, mean 0.766
     - partition run 15, sign-off
   * - ``clk`` of ``fpe_part``, timing view
     - clock tree path
     - 1.508 to 1.728
     - 0.677 to 0.783
     - partition run 15, hand-off views
   * - ``clk`` of ``fpe_part``, final-stage timing view
     - clock tree path
     - 1.576 to 1.728
     - 0.707 to 0.776
     - partition run 15, final views
   * - ``clk`` of ``fpe_top``, flat over both levels, early to late
     - 27,142 clock pins
     - 3.966 to 4.631
     - 1.718 to 2.127
     - ``make check-flat`` on top run 21 and partition run 15

At the slow corner the minimum clock tree path of ``clk`` in the top's
timing view is the arrival at the partitions' ``clk`` pins (2.481 ns). The
top's own registers start at 4.071 ns there. At the fast corner the view's
minimum is a register of the top.

The clock ports of ``fpe_top`` present 23.4 fF (``clk``), 40.3 fF
(``axil_clk``) and 43.4 fF (``jtag_tck``) at the slow corner, and 24.3,
34.2 and 40.0 fF at the fast corner (top run 21's timing views). The
partition's ``clk`` pin presents 111.6 fF at the slow corner, 105.3 fF at
typical and 99.4 fF at fast in partition run 15's hand-off views, and
92.8 fF at fast in its final-stage views.

Inside the top, the tree reaches the macros' clock pins at these times.
They were read with OpenSTA on sign-off's database and parasitics of top
run 21, early and late with the 5% derates.

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``u_part0/clk`` to ``u_part3/clk``
     - 2.457 to 2.765
     - 1.083 to 1.203
   * - ``A_CLK`` of the twelve SRAMs
     - 4.006 to 4.583
     - 1.800 to 2.062

At the slow corner the trunk reaches the four partitions within 0.05 ns of
each other, 2.46 to 2.77 ns after the edge, and the partition adds 1.51 to
1.73 ns of its own. The top's own registers see the clock from 3.966 ns
(early) to 4.631 ns (late) in top run 21, and these are also the edges of
the flat window over both levels. The earliest is
``u_mbist.bist_men[8]``, one of the memory test's enable copies beside the
SRAMs, and the latest is ``u_res_buf.reserved[4]``, in the result buffer.
At the fast corner the top's registers see the clock from 1.718 ns
(``u_drain.g_conv[3].axis_q[1]``) to 2.106 ns (``u_mbist.bist_wen[5]``),
and the flat window ends at 2.127 ns inside a partition. The flat spread
is 0.664 ns at the slow corner and 0.409 ns at the fast corner in every
mode, within the specification's skew of 0.7 ns. Without the 5% derates
it is 0.235 ns and 0.217 ns. The latest arrival stays within the insertion
limit of 5.1 ns. ``make check-flat`` passes in every mode and corner, with
flat setup +0.110 ns at the slow corner and flat hold +0.049 ns at the
fast corner, the latter inside a partition on the path that also limits
the partition's own hold. It also times the paths through the registers'
clear arcs (see Resets).

Port budgets count from the mean clock arrival at the block's registers,
not from the edge at the pin. An input budget of 3.2 ns therefore asks
that the data be at the pin 3.2 ns after the clock edge reaches the
block's registers, which in top run 21 is 4.293 ns after the edge at
``clk`` at the slow corner and 1.905 ns at the fast corner. Sign-off holds
every port register within 0.5 ns of that mean (1.5 ns on ``tck``). In top
run 21 the worst reads 0.117 ns on ``clk`` (335 port registers),
0.023 ns on ``axil_clk`` (105) and 0.120 ns on ``tck`` (21), at the slow
corner. Balance the chip's clock tree so that the host's registers see
the clock at about the same time as the block's.

I/O budgets
-----------

The budgets below are those of the constraints of each mode, which
sign-off applies. All figures are the input or output delay outside the
block, counted as above. Every input is timed with an ``sg13g2_buf_2``
driving it, and every output of ``fpe_top`` with 10 fF of load. Minimum
delays are 0 ns, so the outside must hold each input at least until the
clock edge reaches the block's registers. Note that the stream inputs
have little margin beyond this. Sign-off's worst hold path in top run 21
starts at ``s_axis_tdata[46]`` and ends at
``u_axis_in.list_wr_data[46]`` with +0.064 ns at the fast corner.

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

You may assert each reset asynchronously. Inside the block, ``rst_n`` and
``axil_aresetn`` pass a two-flop synchronizer in each clock that they
reach, so each acts at the second or third rising edge of that clock after
it falls and releases at the second edge that samples it high. The clocks
must run while a reset is held. The minimum lengths
are the specification's (*Lochan-FPE interface*, section *Clocks and
resets*).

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
#. Start traffic. A request offered before a port is ready is held off by
   its handshake and is not lost.

What each reset clears on its own, and the first cycle in which each port
accepts a transfer after a release, are specified in *Lochan-FPE
interface*, section *Clocks and resets*.

Inside the top, each partition's ``rst_n`` comes from the top's core reset
synchronizer. The partition synchronizes it once more, and its broadcast
must stay idle for three cycles after its ``rst_n`` rises (*Force
partition*, section *Ports*). The top's minimum of 8 ``clk`` cycles covers
both synchronizers.

Because ``rst_n`` and ``axil_aresetn`` act on a clock edge inside the
block, the registers that they clear change on that edge through their
clear arcs, and the paths that start there are timed like any other.
``make check-flat`` times them in every mode and corner on top run 21 and
partition run 15, from each of the eight synchronizers (four in the top
and one in each partition) to the outputs, to the registers that another
reset clears and to the enables of the clock gates that clock them. The
worst setup slack is +0.005 ns, at the slow corner in the functional mode,
from the core reset synchronizer (``u_resets.u_core``) to
``s_axis_tready`` against its 2.9 ns output budget. In memory test the
worst is +0.510 ns, to ``m_axis_tvalid``. The worst hold slack is
+0.389 ns at the fast corner (``u_resets.u_cross_clk`` to
``u_regs.terms_q[60]``). In scan shift the synchronizers pass the raw
resets, so no such path exists.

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
the tester controls the resets from the pins. ``scan_en`` is the test
enable of every clock gate (``sg13g2_slgcp_1``), so the gates are open in
shift and the gated registers shift on their own domain's clock. The TAP's
registers are not on any chain.

Twelve chains are brought out to ``scan_in`` and ``scan_out``. No chain
crosses between clocks, so there is no lockup latch. The lengths below are
from ``make check-scan`` on the final netlists of top run 21 and partition
run 15. It flattened the partitions' netlists into the top and traced and
shifted every chain without an error.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops
   * - 0, 1, 2
     - ``clk``
     - the top's ``clk`` registers, in horizontal bands
     - 1,400, 1,401 and 1,401
   * - 3
     - ``axil_clk``
     - the top's ``axil_clk`` registers
     - 107
   * - 4 + 2p + c
     - ``clk``
     - chain c of partition p
     - 2,864 (c = 0) and 2,865 (c = 1)

The chains hold 27,225 flops in all, and the longest takes 2,865 shift
cycles (143 us at 20 MHz). Each ``scan_out`` is 0 outside shift. The
partition alone has the same two chains on its ``scan_in[1:0]`` and
``scan_out[1:0]``.

Memory test
~~~~~~~~~~~

The memory test runs March C- on all twelve SRAMs at the core clock. It is
started and read through the TAP, whose instructions and registers are
specified in *Lochan-FPE interface*, section *TAP and memory test*. The TAP
has four instructions: ``IDCODE`` (4'b0001, selected after reset),
``MBIST_CTRL`` (4'b1000), ``MBIST_STATUS`` (4'b1001) and ``BYPASS``
(4'b1111). Run the test as follows:

#. Release ``rst_n`` and stop stream traffic. The test takes every SRAM.
#. Load ``MBIST_CTRL`` and shift a 1 into its data register (``RUN``).
#. Wait at least 3,000 ``clk`` cycles from Update-DR (21.4 us at 140 MHz,
   429 ``jtag_tck`` cycles at 20 MHz).
#. Load ``MBIST_STATUS`` and shift out its 16 bits. Check that ``DONE`` is
   1 and read one ``FAIL`` bit for each SRAM.
#. Load ``MBIST_CTRL`` again and shift a 0, which gives the SRAMs back to
   the core and clears ``DONE`` and ``FAIL``.
#. Assert ``rst_n`` for at least 8 ``clk`` cycles before traffic resumes,
   because the buffers' contents are then undefined.

``make check-bist`` ran this procedure on the final netlists of top run
21 and partition run 15. ``DONE`` read 1 at the poll 2,591 ``clk`` cycles
after Update-DR and 0 at the poll before it, at 2,444 cycles, with every
``FAIL`` bit 0. With one cell of list bank B word 1 held at 0, ``FAIL``
bit 5 alone was set. Sign-off's gate-level runs of top run 21 include the
testbench's memory test on the synthesized and final netlists, from three
random start states and from all ones, and all of them pass.

Keep-out and monitor channel
----------------------------

The chip's process and temperature monitor sits in a 150 x 150 um hole in
the spine, between ``u_part0`` and ``u_part2``, 300 um west of the
partition block's centre. The block places nothing there and routes
nothing on any layer. Two 75 um corridors, north and south of the
keep-out, carry the broadcast and take no cells.

A channel 20 um wide runs from the keep-out's east side to the die's east
edge for the monitor's signals, so they leave the block on its east edge.
The block keeps it free on Metal3 and Metal5, the horizontal layers along
it, and routes its own wiring across it on Metal2 and Metal4.
*Lochan-FPE design plan*, section *Floorplan*, sizes the channel for 32
signals. The table gives the positions in top run 21.

.. list-table:: Keep-out and monitor channel in top run 21
   :header-rows: 1

   * - Item
     - Outline (um)
     - Layers kept free
   * - Keep-out, centre (2351.04, 1396.71)
     - 2276.040, 1321.710 to 2426.040, 1471.710
     - Metal1 to TopMetal2
   * - Monitor channel
     - 2426.040, 1386.710 to 3908.800, 1406.710
     - Metal3, Metal5

The corridors span y 1246.71 to 1321.71 and 1471.71 to 1546.71 over the
keep-out's width. In top run 21's final database, 48 horizontal tracks of
the 0.42 um pitch lie inside the channel on each of Metal3 and Metal5. The
channel holds no instance and no signal wire, via or supply shape on those
two layers. 110 Metal2 and 148 Metal4 wire segments of the block's own
nets cross it, and 12 short jogs on those two layers lie inside it.
TopMetal1 and TopMetal2 over the channel carry the block's supply straps
and are closed to the monitor.

The monitor takes its supply from the rings around the keep-out. Each ring
is 10 um wide, on TopMetal1 on its west and east sides and on TopMetal2 on
its south and north sides. The positions are those of top run 21:

.. list-table::
   :header-rows: 1

   * - Net
     - West and east sides, TopMetal1 (x)
     - South and north sides, TopMetal2 (y)
     - Extent (um)
   * - VDD
     - 2258.54 to 2268.54, 2458.54 to 2468.54
     - 1304.21 to 1314.21, 1504.21 to 1514.21
     - x 2258.54 to 2468.54, y 1304.21 to 1514.21
   * - VSS
     - 2233.54 to 2243.54, 2433.54 to 2443.54
     - 1279.21 to 1289.21, 1479.21 to 1489.21
     - x 2233.54 to 2443.54, y 1279.21 to 1489.21

On each side the nearer ring lies 7.5 um from the keep-out (VDD on the
west and south, VSS on the east and north), and the other 25 um further
out. The monitor reaches them across that gap with its own top-metal
connection.

In sign-off's segment currents for top run 21, no side of either ring
carries more than 1.03 mA at the workload (the VDD ring's north side,
and 0.98 mA on the VSS ring's south side). A 10 um ring side may carry 90
mA (TopMetal1) or 96 mA (TopMetal2) at 60% of the DC limit (*Top-level
floorplan*, section *Electromigration sizing*), so current density leaves
the monitor ample room. The supply drop is the tighter limit. The top's
cells within 50 um of the keep-out see 5.81 to 7.35 mV on VDD and 5.82 to
8.07 mV on VSS at the workload, against the top's share of 12 mV (1.0%), so
about 4 mV is left for the monitor's own current. Sign-off reports the drop
at cell terminals only, so the rings' own drop was not read. The design
plan gives no current for the monitor. Add its current to the top's IR
analysis before you fix its supply.

The monitor must sit at the hot spot, and that is a listed miss. The peak
was read on top run 20's placement, which top run 21 keeps, with
partition run 15's sign-off power on its final layout and the top's cells
estimated from their area. It lies at (2545, 885) um inside ``u_part2``,
547 um from the keep-out's centre (limit 150 um). The
floorplans that brought the peak within 77 um did not route.
*Lochan-FPE design plan*, section *Floorplan*, gives the attempts.

Supply
------

Each rail enters at six TopMetal2 taps, three on the north edge and three
on the south edge. They stand in three pairs of one VDD and one VSS tap,
800 um apart, with the middle pair centred on the partition block
(x 2651.04). Each tap is 130 um wide along the edge. The currents are the
via currents under each tap in sign-off's static IR analysis of top run
21, at the peak workload's 357.12 mW and 1.2 V, with each partition at
partition run 15's 75.28 mW.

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
     - 49.0
   * - VDD
     - TopMetal2
     - north
     - 1
     - 2563.54
     - 2789.42
     - 130.00 x 5.16
     - 45.7
   * - VDD
     - TopMetal2
     - north
     - 1
     - 3363.54
     - 2789.42
     - 130.00 x 5.16
     - 51.4
   * - VDD
     - TopMetal2
     - south
     - 1
     - 1763.54
     - 3.29
     - 130.00 x 6.58
     - 50.7
   * - VDD
     - TopMetal2
     - south
     - 1
     - 2563.54
     - 3.29
     - 130.00 x 6.58
     - 47.0
   * - VDD
     - TopMetal2
     - south
     - 1
     - 3363.54
     - 3.29
     - 130.00 x 6.58
     - 53.8
   * - VSS
     - TopMetal2
     - north
     - 1
     - 1938.54
     - 2789.42
     - 130.00 x 5.16
     - 57.3
   * - VSS
     - TopMetal2
     - north
     - 1
     - 2738.54
     - 2789.42
     - 130.00 x 5.16
     - 45.8
   * - VSS
     - TopMetal2
     - north
     - 1
     - 3538.54
     - 2789.42
     - 130.00 x 5.16
     - 45.9
   * - VSS
     - TopMetal2
     - south
     - 1
     - 1938.54
     - 3.29
     - 130.00 x 6.58
     - 57.4
   * - VSS
     - TopMetal2
     - south
     - 1
     - 2738.54
     - 3.29
     - 130.00 x 6.58
     - 45.3
   * - VSS
     - TopMetal2
     - south
     - 1
     - 3538.54
     - 3.29
     - 130.00 x 6.58
     - 45.9

The six taps of a rail carry 297.6 mA (VDD and VSS alike) at the
workload, and 372 mA at 1.25 times it. The busiest tap carries 57.4 mA
(VSS, south, x 1938.54), or 71.8 mA at 1.25 times the workload.

Sign-off's static drop at the workload is 0.67% (7.99 mV) on VDD and 0.67%
(8.07 mV) on VSS in the top (top run 21, share 1.0%), and 0.084% on VDD
and 0.075% on VSS in the partition (partition run 15, share 0.6%). The
project's checks on top run 21 and partition run 15 give these figures
at 1.25 times the workload:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Drop over both levels added (``make check-power``)
     - 0.94% on VDD, 0.93% on VSS
     - 2% per rail
   * - Worst strap or via current of each level alone (``make check-power``)
     - 38.1% of the DC limit in the top (a Metal1 VDD rail segment), 22.9%
       in the partition
     - 60%
   * - Merged grid of the top and four partitions (``make check-mergedem``)
     - worst 43.8% (TopMetal2 at a north VSS tap), Metal1 42.4% (a VSS rail
       in the top) and every via 11.3% or less. Drop 0.96% on VDD, 1.01% on
       VSS
     - 60%, 2% per rail

The chip's own drop up to the taps is not included. Add it to the block's
drop when you budget the chip's supply.

The partition's supply pins are its Metal5 straps, which the top joins
from TopMetal1 straps 20 um wide on a 50 um pitch for each net. Each
partition draws 62.7 mA at the workload (75.28 mW at 1.2 V, partition run
15).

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

The abstract of ``fpe_top`` covers the whole die on every layer from
Metal1 to TopMetal2, except where the monitor needs room. Its only supply
pins are the twelve TopMetal2 taps.

.. list-table:: Openings in the abstract of fpe_top, top run 21
   :header-rows: 1

   * - Opening
     - Outline (um)
     - Open layers
   * - Keep-out
     - 2276.040, 1321.710 to 2426.040, 1471.710
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   * - Monitor channel
     - 2426.040, 1386.710 to 3908.800, 1406.710
     - Metal3, Metal5

The partition's abstract blocks Metal1 to Metal5 over one fixed
rectangle, from 2 um inside its west, east and north edges down to its
south edge, where the pins are. TopMetal1 and TopMetal2 are free over it,
and the top uses them for its supply straps only. The top routes no signal
over a partition.

.. list-table:: Obstructions in the abstract of fpe_part, partition run 15
   :header-rows: 1

   * - Outline (um)
     - Layers
   * - 2.000, 0.000 to 1200.400, 1200.040
     - Metal1, Metal2, Metal3, Metal4, Metal5

The partition's abstract carries no antenna values, and neither abstract
shows the wires and gates inside the macro. The top's flow therefore puts
an ``sg13g2_antennanp`` diode beside each input of the partition and each
gate that the partition drives before global routing, and moves each diode
to its pin's net when repair splits the net. It gives each partition input
the smallest input gate area of the cell library (0.0975 um2), so that the
top's own antenna check judges the top metal joined to the pin. The final
stage then adds the macro's own share to the top's reading at each macro
input: 41% of the limit for an SRAM input, and for a partition input the
highest ratio that a gate behind it reads inside the partition's final
database. Where the two reach 90% of the limit, a diode is placed beside
the pin (flow/top/sram_guards.tcl). Both levels also put a diode beside
every gate that reads 90% of the limit or more in the router's own check,
because the stricter reading of the GDS reads a gate just under the limit
as over it (flow/common/antenna.tcl, flow/part/antenna.tcl). If you place
the partition or the SRAMs in your own top, do the same. The kit's
antenna deck counts a diode for a whole net even where it joins the net
only above the layer being etched, so such faults pass it; ``make
check-antenna`` reads the GDS with a copy of the deck that counts a diode
only on the metal that joins it.

Open items
----------

Each item below is listed as open in the README, section *What is closed
and open*. The first two have a row in sign-off's pending list under the
key given.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Pending key
   * - Hot spot against the keep-out
     - 547 um, limit 150 um
     - partition run 15b's sign-off power on top run 22d's placement
     - ``hotspot``
   * - Flat clock skew over both levels
     - ``clk`` spread 0.706 ns at the slow corner in func, shift and bist,
       against 0.7 ns; the typical and fast corners pass
     - ``make check-flat`` on top run 22d and partition run 15b
     - ``flat_skew``
   * - Hand-off views and this chapter's figures on the delivered top
     - the views and figures are those of top run 21 and partition run
       15, an earlier layout of the same RTL
     - top run 21 and partition run 15
     - none
   * - Thin timing margins at the top
     - setup +0.081 ns at the slow corner and hold +0.065 ns at the fast
       corner; the paths through the clears pass ``make check-flat``
       (their figures were not kept)
     - top run 22d, sign-off and ``make check-flat``
     - none, both pass
   * - Release run of the delivered layouts (``make signoff
       SIGNOFF_FLAGS=--release`` from a clean checkout)
     - not made; releases 1.0, 1.1 and 1.2 were of earlier top RTL
     - none
     - none

In top run 21 the top's worst hold path was an input path, which assumes
the minimum input delay of 0 ns at ``s_axis_tdata`` (see I/O budgets).

Lochan-FPE design plan
======================

Lochan-FPE computes gravitational accelerations for a tree-code N-body host.
The host walks its tree and sends, for each group of target particles, one
interaction list of particle entries (position, mass) and cell entries
(center of mass, mass, quadrupole moment). The top level keeps lists in two
ping-pong banks and broadcasts one entry at a time to four identical force
partitions. Each partition holds ``SLOTS`` targets and evaluates one
target-source term a cycle, so the engine delivers four terms a cycle. The
top drains the sums, converts them to FP32 and streams them back.

The block is built in IHP SG13G2 and runs at 140 MHz at the slow corner
(1.08 V, 125 C). The ports, packets and registers are given in the interface
chapter, and the arithmetic of every term in the arithmetic chapter.

Data flow
---------

A list of N particles and M cells against a group of ``4 * SLOTS`` targets
takes ``SLOTS * (N + 3M)`` cycles of the broadcast bus plus the pipeline
fill. A particle occupies the bus for ``SLOTS`` cycles and gives one term to
every slot of every partition. A cell occupies it for ``3 * SLOTS`` cycles,
because its quadrupole correction takes two more passes. The pass index is
the outer loop and the slot index the inner one, so two terms of one slot
enter the accumulator at least ``SLOTS`` cycles apart.

Top level (``fpe_top``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fpe_axis_in``
     - Header decode, 64-to-224 and 64-to-96 gearboxes, packet errors,
       pairing of a list with its target group
   * - ``fpe_list_buf``
     - Two banks of four 256x64 SRAMs (224 of 256 bits used), ping-pong
       ownership
   * - ``fpe_tgt_buf``
     - Two 256x48 SRAMs side by side, one 96-bit target a word, a queue of
       groups
   * - ``fpe_bcast``
     - Entry sequencer, target and softening loads, the pipeline to the four
       partitions
   * - ``fpe_drain``
     - Result collection from the partitions and FP32 conversion
       (``fpe_fp32``)
   * - ``fpe_res_buf``
     - Two 256x48 SRAMs, one 96-bit result a word, a ring of groups
   * - ``fpe_axis_out``
     - Result packets and the 96-to-64 gearbox
   * - ``fpe_regs``
     - AXI4-Lite registers (``axil_clk``) and the counters (``clk``)
   * - ``fpe_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE and the memory test registers
   * - ``fpe_mbist``
     - March C- controller on the SRAMs' own test ports
   * - wrappers
     - ``fpe_sram_256x64``, ``fpe_sram_256x48``, ``fpe_sync``,
       ``fpe_rst_sync``, ``fpe_rst_clocked``, ``fpe_resets``

Partition (``fpe_part``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fpe_sched``
     - Holds the broadcast entry and steps slot (inner) and pass (outer)
   * - ``fpe_slots``
     - Active and next target positions, accumulators, exponent and drain
       copy of each slot
   * - ``fpe_pipe``
     - Position difference (``fpe_posdiff``), r squared plus softening
       (``fpe_r2``), table-seeded inverse square root (``fpe_rsqrt``),
       monopole term (``fpe_force``) and quadrupole passes (``fpe_quad``)
   * - ``fpe_accum``
     - Exponent compare and shift, 48-bit add, renormalize
   * - ``fpe_part_drain``
     - Sends the drain copies to the top, one component a cycle

Sizing
------

``SLOTS`` sets the number of target slots in each partition and may be 2 to
8. Trial synthesis of one RTL snapshot gave these logic cells (buffers and
ties aside) for the partition:

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Logic cells
   * - 2
     - 52,543
   * - 4
     - 56,604
   * - 8
     - 66,039

Two slots come nearest the planned 18,000 cells, so ``SLOTS = 2``. Each slot
costs about 2,000 cells, against the planned 900, because every slot
register was a flip-flop with an enable multiplexer. Clock gates have since
replaced those multiplexers, as the partition chapter describes. The
datapath holds eight 16-bit multiplies, three squares and the quadrupole
products, all at one term a cycle, which makes about 45,000 cells. The
planned size of 18,000 cells a partition is therefore corrected to about
50,000 (partition run 06 gave 49,561 once the long stages were rebuilt with
carry-save trees; run 04 gave 53,983), and the top's own logic to about
16,700 (top run 01, with the SRAMs' capture registers and four FP32
converters). Nothing was added or removed to reach either figure. The
partition's core is 1187 um a side at 60% placed utilization (run 06),
which sets the top's die by the outline rule in the floorplan chapter.

A particle-only list keeps every slot of every partition busy, so the engine
gives four terms a cycle as long as the input stream keeps up. A particle
takes two beats and ``SLOTS`` cycles, and a group adds ``1 + 6 * SLOTS``
beats of targets and one header. At ``SLOTS = 2`` and a full list of 256
particles the stream needs 526 beats for 512 cycles of compute, about 3890
terms per 1000 cycles. From ``SLOTS = 3`` on the compute is the bound, and
the ping-pong banks let the host refill one bank while the other runs, so
lists follow each other with no bubble.

Latency
-------

A list entry must reach its first accumulator within 24 cycles of its buffer
read. The force chain holds four dependent multiply-and-round steps, and each
takes two stages at the slow corner, so the budget is used in full.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM read, data captured beside the macro pins
     - 1
   * - Bank select and stage A (spine entry)
     - 1
   * - Stage B, one register cluster for each partition pair
     - 1
   * - Partition input register
     - 1
   * - Scheduler issue
     - 1
   * - ``fpe_pipe``
     - 17
   * - Accumulator stages one and two
     - 2
   * - Total from the buffer read
     - 24

The SRAM's clock-to-output is 5.15 to 5.46 ns at the slow corner, so its
output feeds a capture register with no logic in between. Its input hold
time is up to 1.05 ns, so every driven SRAM input gets delay cells from hold
repair.

Each slot's next term aligns to the exponent that its last term left, so the
exponent compare, shift, 48-bit add and renormalize form a loop of two
registered stages. The pass index is the outer loop and the slot index the
inner one, so two terms of one slot are at least ``SLOTS`` (two or more)
cycles apart. An assertion in ``fpe_sched`` and ``fpe_accum`` states the
distance, and a proof in formal/ (SBY, abc pdr, at 2, 4 and 8 slots) covers
it on the scheduler. Because the tracked exponent only grows, stage two needs
no leading-zero count, only a one-bit right shift when a sum overflows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 7.142 ns (140 MHz), 50 ns in ``shift``
     - Port ``clk``, west edge at the spine
   * - ``axil_clk``
     - 14.284 ns, 50 ns in ``shift``
     - Port ``axil_clk``, generated clock of ``clk`` divided by two
   * - ``tck``
     - 50 ns
     - Port ``jtag_tck``, asynchronous

``axil_clk`` is ``clk`` divided by two outside the block with aligned rising
edges, so every path between the two is timed as synchronous. Multi-bit
values (``ENABLE``, ``EPS2``, counters and status) cross as timed paths. The
only event, ``CTRL.CLEAR``, crosses as a level held until the ``clk`` side
acknowledges it, because the block cannot tell which ``clk`` edge is aligned.
``tck`` is asynchronous. ``MBIST_CTRL.RUN`` enters the ``clk`` domain through
a two-flop synchronizer, and the test status returns the same way. The
status is stable once ``DONE`` is set, so it is read whole.

Each reset is brought into each clock that it reaches through a two-flop
synchronizer without a reset of its own, so that it asserts and releases
on a clock edge and its assertion reaches no other reset domain inside a
clock cycle. Either of ``rst_n`` and ``axil_aresetn``
clears both halves of the ``CLEAR`` crossing, and the AXI4-Lite slave accepts
nothing until both halves are out of reset. In ``scan_mode`` every reset
synchronizer passes its raw reset, so that test controls it from the pin.

The timing modes are ``func`` (140 MHz), ``shift`` (every clock at 50 ns,
``scan_mode`` and ``scan_en`` at 1) and ``bist`` (140 MHz with the memory test
holding the SRAMs, case analysis on ``u_mbist.active_q``). Setup uncertainty
is 210 ps and hold uncertainty 50 ps. Sign-off applies 5% OCV at the slow
corner with maximum RC and at the fast corner with minimum RC.

Clock gating
------------

The top's registers outside the partitions take their clock through
``fpe_clkgate``, which wraps the kit's ``sg13g2_slgcp_1``. Its test enable is
the ``scan_en`` port, so every gate is open in scan shift and the gated
registers shift on their domain's clock in that domain's chains. A gate's
enable comes from a register, or from one gate after a register or an input
port, so that it settles well ahead of the gate's clock edge. Registers that
had an enable keep it, and the gate only stops the clock in cycles in which
that enable is low. Registers that used to load in every cycle are gated
where their value is not used, so the block's behaviour at its ports and at
the partition ports is unchanged.

.. list-table::
   :header-rows: 1

   * - Register group
     - Gates
     - Flip-flops
     - Gate opens on
   * - SRAM capture registers
     - 12
     - 704
     - The cycle after a read, or a memory-test access with read enable
   * - List descriptors
     - 1
     - 118
     - Header cycle of the input stream, or an abort
   * - Target tags
     - 8
     - 256
     - Header cycle, four entries a gate, addressed by the write pointer
   * - Result headers
     - 8
     - 288
     - A list can start (``res_window``), four entries a gate
   * - Input beat and list word
     - 1
     - 138
     - Accepted beat
   * - Softening of the open packet
     - 1
     - 32
     - Accepted beat in the idle state
   * - Broadcast stages A and B, low words
     - 2
     - 256
     - A valid entry, target or softening, or a stage holding one
   * - Broadcast stages A and B, quadrupole words
     - 2
     - 192
     - A cell entry, or a stage holding one
   * - Drain capture, FP32 stages, carry, converted result, x and y
     - 28
     - 1,240
     - Each stage's own valid flag, one set of gates a partition
   * - Drain staging of partitions 1 to 3
     - 4
     - 390
     - Converted component valid (partition 3 per slot)
   * - Output beat
     - 1
     - 64
     - A read beat landing
   * - Counters (``clk``)
     - 3
     - 115
     - The counter's event, a ``CLEAR`` in progress, or reset
   * - AXI4-Lite registers (``axil_clk``)
     - 2
     - 98
     - Write offered, read address valid, or reset

In synthesis this puts 3,891 of the top's 4,357 flip-flops behind 73 gates.
The synchronizers, the reset release chains, the TAP on ``jtag_tck``, the
memory-test controller and the SRAM clock pins stay on the free clocks.

A broadcast stage is zero outside the entries that fill it, so a live flag
for each stage and word group tells whether the stage can hold anything but
zero. A gate skips only the loads that would write zero over zero, which
keeps the partition ports exact in every cycle, and a particle-only list
never clocks the quadrupole words. The flags reset to 1, so the first loads
after a reset clear both stages.

The gates of the register file also open while their registers' reset is
asserted. Hardware applies the reset without a clock, but a simulator
applies an asynchronous reset only on an edge of the clock or the reset, and
a reset that is low from time zero would otherwise never reach them.

The drain's x and y delay line shifts on valid components only. A partition
sends the three components of a slot in consecutive cycles, so x and y are
in the line when z arrives, as before.

Clock tree
~~~~~~~~~~

The skew and insertion targets are flat over both levels. Every ``clk`` sink
(top registers, SRAM clock pins and every partition flop behind the
partition's own tree) must fall in a window of 0.7 ns, from the earliest
early arrival to the latest late one, at the slow and the fast corner, and
no late arrival may pass 5.1 ns. The 5% derates widen the window by about a
tenth of the insertion (0.36 ns at 3.6 ns), and the partition's own tree
spreads 0.22 ns at the slow corner (its final view gives 1.228 to 1.446 ns
behind the pin, and 0.569 to 0.672 ns at the fast corner). At the slow
corner that leaves you about 0.12 ns for the trunk and the top's own trees
together, so every branch is balanced by design and then padded to the
partitions' flops.

The trunk is an H. Its junction stands on the spine's centre line midway
between the west and the east partition pins, and two splits stand at equal
distances either side of it, the east one at the keep-out's west mouth.
Each split feeds two arms of equal length. The east arms run through the
corridors past the keep-out, and the west arms run at the same offsets from
the centre line, so all four arms match without a detour. Every arm gets
the same number of ``sg13g2_buf_16`` repeaters at the same fractions of its
length, and no trunk repeater stands more than 400 um from the next. Longer
segments make the trunk's delay mostly wire, which scales less than the
partition's buffered tree between corners (at 700 um the trunk took 1.20 ns
at the fast corner for 2.14 ns at the slow one, a ratio of 0.56 against the
partition's 0.46). The trunk is routed at double width and spacing under
the rule ``clock_trunk``, and the tree stage removes any repeater that the
general clock repair puts on it.

The top's registers form four regions: the west strip with the SRAM
column, rooted at the port, the spine west of the keep-out, and the
registers north and south of the monitor channel. ``axil_clk`` forms a
fifth from its own port. Each region has two roots, one for its clock gates
and one for its free registers and SRAM clock pins. A gated register is
clocked through its gate's own tree, so its gate must be clocked earlier
than the free registers by that tree's delay, and a single tree for both
needed over 4,000 pads on the free leaves. The spine root takes the clock
from the nearest spine repeater. The two east regions lie up to 900 um
east of the corridor mouth, where the builder's trees (a buffer every
100 um) cost about 0.13 ns per 100 um, so their sinks hang instead on lines
of ``sg13g2_buf_16`` along the corridor lanes, no more than 300 um apart,
which start at the junction's output. The net behind every gate gets a tree
of its own from the builder.

The builder runs without its obstruction model. That model merges the four
partitions, the keep-out and the monitor channel into one box that covers the
spine, and it moved every branch point of the spine, north and south trees
to the box's west or east edge, up to 1,500 um from the sinks. The general
repair then strung up to 80 repeaters on a gated tree, and the drain's gated
registers came 0.9 to 1.2 ns later than the partitions' flops, with one leaf
at 7.0 ns. Without the model the branch points stand among their sinks, and
detailed placement moves the few that land on a macro to the nearest row.

Before placement repair, each gate whose registers span more than 400 um
is copied: its registers are halved along the longer side of their box
until no part is wider, and each further part gets a copy of the gate on
the same clock, enable and test enable. This turns the 73 gates of
synthesis into 145 on the first floorplan and into 132 on the hot-spot
floorplan. Every gate is then placed at the centre of its registers' box,
where the builder starts the gated tree. Global placement had left gates
beside their enable logic, up to 1,600 um from their registers.

Once the trees are built, the tree stage measures every leaf and balances
every top sink to one target, the middle of the partitions' flop window at
the slow corner. In the first round each root gets ``sg13g2_buf_4`` pads
until its latest group meets the target: the latest gate's registers for a
gate root, and the 95th percentile of free leaves for a free root. In
later rounds each gate gets ``sg13g2_buf_2`` pads in front of its clock
pin until its registers' mean meets the target, or until its latest leaf
stands 0.1 ns past it, and each early free leaf gets pads in front of its
driver. A gated leaf that is still more than 0.1 ns early once its gate is
matched gets pads of its own, since the builder's gated trees spread up to
0.3 ns within themselves. If a padded leaf's driver also feeds other
branches, the leaf's sinks first get a buffer of their own. Because every
step aims at the same fixed target, an overshoot is not passed on to other
groups. Only delay can be added, and a group that is already later than
the target is reported. The trunk is never delayed for it, since that
moves the partitions and every other region with it. ``axil_clk`` is
balanced to the same target, so that the synchronous crossings see no skew
beyond the leaves' own spread.

``scripts/cts_flat.tcl`` estimates the flat windows on a top database at
one corner a session. It adds each partition pin's arrival to the view's
internal minimum and maximum under the derates. Run it as follows::

   TOP_BUILD=build/fpe_top PART_VIEWS=build/fpe_part/views_cts TOP_FLOW_SDC=flow/top/flow.sdc \
     CORNER=slow REPORT=build/fpe_top/cts_flat_slow.rpt openroad -exit scripts/cts_flat.tcl

The stream inputs have a minimum input delay of 0 ns, and their nets also
feed the accept logic, whose setup is tight. Their hold delay is therefore
put at each capture register's own data input (``sg13g2_dlygate4sd1_1`` and
longer), at the tree stage and again before hold repair at global route,
and only where that endpoint's setup slack exceeds 0.4 ns.

The tree costs setup that the placement's ideal clocks do not show. The
derates act on the part of the clock path that launch and capture do not
share, which is about 2 ns between two regions, and a path between regions
loses about 0.2 ns to them. A path from an input port loses about 0.35 ns,
because its budget counts from the registers' mean arrival and shares no
clock path with the capture. The stage therefore repairs setup a second
time once the first repair and the hold buffers are legalized, aiming 0.1 ns
above zero. A register that still misses from an input port then gets up
to two ``sg13g2_buf_2`` pads in front of its own clock pin, where the paths
that it launches have the slack to give, and hold is repaired again at both
corners.

.. list-table:: Flat windows at the tree stage, slow and fast corner
   :header-rows: 1

   * - Tree
     - Partition flops (ns)
     - Top sinks (ns)
     - Spread, slow / fast (ns)
   * - Top run 05
     - 3.087 to 4.652
     - 3.492 to 4.372
     - 1.565 / 0.711
   * - H trunk, padded leaves
     - 3.310 to 3.901
     - 3.329 to 3.893
     - 0.591 / 0.384
   * - 145 gates, two roots a region, east lines
     - 3.208 to 3.800
     - 3.237 to 3.794
     - 0.592 / 0.393
   * - Hot-spot floorplan, 132 gates, no obstruction model
     - 3.222 to 3.815
     - 3.256 to 3.828
     - 0.606 / 0.387

Test
----

Scan chains run in one clock domain each, so no chain needs a lockup latch.
The top has three ``clk`` chains and one ``axil_clk`` chain, and each
partition has two chains, brought out to their own top-level ports. The TAP's
registers stay out of the chains, because they run on the asynchronous test
clock and hold the test setup that a shift would disturb. ``fpe_mbist`` runs
March C- on all twelve SRAMs in parallel through their own test ports at the
core clock, with solid backgrounds, and keeps a fail bit for each SRAM.

Floorplan
---------

Data flows from west to east: stream pins and their logic on the west edge,
then the SRAM column, then the 2 x 2 partition block. A 300 um spine crosses
the die at mid-height and carries the broadcast, the result returns and the
clock trunk. The outline rule, the column and the corridor track counts are
derived in the top-level floorplan chapter, and the partition's port budgets
in its own chapter.

The 150 x 150 um keep-out for the chip's process and temperature monitor
sits in the spine between ``u_part0`` and ``u_part2``, 300 um west of the
partition block's center. It blocks placement and every routing layer, and
leaves two 75 um corridors. Because the partitions, the spine wiring and the
grid surround it, a wiring channel 20 um wide on Metal3 and Metal5 is kept
open from the keep-out's east side to the die's east edge for the monitor's
signals. These are the horizontal layers, along the channel. Metal2 and
Metal4 stay open for the block's own wiring across it, because a channel
closed on every layer cuts the spine in two east of the keep-out and sends
every east broadcast bit through both corridors (739 overflows after the
clock tree in the top's second placement). The monitor's pin list is not
fixed yet, so the channel is sized for 32 signals, with about 40 tracks on
each of its two layers. No cell is placed in it, the block's abstract leaves
it unobstructed on those layers, and the monitor takes its supply from the
ring around the keep-out.

The hot spot is the peak of the instance power map convolved with a
Gaussian of 500 um sigma, with the keep-out counted as if it held its
neighbors' power. The keep-out must lie within 150 um of it, and
``make hotspot-top`` measures the distance.

The power map was laid out so that this peak would fall in the spine, and
three floorplans have been built for it. None puts the keep-out within
150 um of the peak with a layout that routes, so the hot spot is an open
miss.

* The partitions are oriented so that the side of each one that carries
  its result ports faces the centre of the block: ``u_part0`` is placed
  MY, ``u_part1`` R0, ``u_part2`` R180 and ``u_part3`` MX. Every pin edge
  still faces the spine, and the mirrored pins stay on their tracks
  because the partition is a whole number of sites wide. This stays.
* Each partition fences its force unit, quadrupole unit, accumulator and
  slot registers into a band along its pin edge. At an even density the
  band fills the south 552 um of the partition, and its power centroid
  lies about 260 um from the edge. A band at 0.85 of that depth and a
  density of 0.72 overflowed the partition's global route at its pins
  (partition run 13), and was reverted.
* The result drain's registers were held in the spine on both sides of
  the keep-out through global placement. At 0.7 and at 0.35 of the rows
  that area offered, the drain's converters gathered round them to a cell
  density of 0.8 to 1.1 over the west partitions' pins, and global route
  overflowed about 20,000 times after two rounds at placement, against
  about 6,000 to 7,000 for the routed top run 05 and for a drain placed
  freely. The drain is now left to the placer.

The smoothed field is nearly flat over the block, so the peak's place
follows small changes. The table gives the peak at placement, with each
level's power estimated from its cells' area, as ``make hotspot-top``
reads it.

.. list-table:: Hot spot against the keep-out at 300 um west of the block's centre
   :header-rows: 1

   * - Top floorplan
     - Partition placement
     - Peak (um)
     - Distance (um)
   * - drain held at 0.7
     - run 13, dense band
     - (2275, 1385)
     - 77
   * - drain held at 0.7
     - run 13, even band
     - (2325, 1225)
     - 174
   * - drain held at 0.35
     - run 14, even band
     - (2365, 985)
     - 412
   * - drain placed freely
     - run 14, even band
     - (2555, 875)
     - 560
   * - drain placed freely, channels between the partitions kept free
       (top run 13)
     - run 15 final layout, each cell at its sign-off workload power
     - (2575, 885)
     - 559

Only the first places the peak within the limit, and neither of the
layouts it needs routes. The area estimate counts a register at twice its
area and spreads each level's estimated power by area; the last row reads
each partition cell at its own workload power from partition run 15's
sign-off (75.52 mW a partition), with the top's cells still estimated, and
confirms the miss: the peak lies in ``u_part2`` near its east edge, and the
keep-out's centre stands at 0.947 of the peak.

Power
-----

The supply enters at six TopMetal2 taps a rail, three on the north edge and
three on the south. TopMetal2 straps run east to west and TopMetal1 straps
north to south over the die, with a ring around the core and another around
the keep-out where its straps stop. Metal5 straps cross the SRAMs' Metal4
supply pins, and each partition brings its grid out as Metal5 straps, joined
from TopMetal1.

Static IR drop must stay within 2% of the supply on each rail at 1.25 times
the peak workload's power. Drop scales with current, so that is 1.6% at the
workload's own power, which sign-off uses, shared as 1.0% in the top and
0.6% in the partition, because the drops of the levels add.

Every supply strap and via must carry at most 60% of the technology LEF's DC
limit at 1.25 times the peak power, a derating for ten years at 125 C.
Currents are taken from one merged grid of the top and all four partitions,
with each cell's current at its placed location and the sources only at the
twelve TopMetal2 taps. A check of each level alone would miss the current
that a partition's Metal5 straps carry between their real TopMetal1 joints,
which the spine-edge placement of the multipliers makes uneven. The
verification chapter describes that check and its model. TopMetal2 lines wider than 5 um that run side by side
for over 50 um keep 5 um apart, in straps and rings too.

Top-level floorplan
===================

Data flows from west to east across the top. The stream ports and their
logic sit in a strip along the west edge, the twelve SRAMs stand in one
column east of it, and the 2 x 2 partition block fills the east side. A
horizontal spine at mid-height crosses the whole die. It carries the
broadcast, the result return and the clock trunk, and it passes through the
SRAM column in a corridor that holds bank select, stage A and the FP32
conversion. The scripts in ``flow/top`` find every object by query and derive
every position from the partition's LEF.

Outline
-------

From west to east the die holds the core margin (40 um), the west strip
(200 um), the SRAM column (785 um), the bus gap (150 um), two partitions of
width P with a 30 um plain channel between them, and the east margin
(40 um). Vertically it holds two partition rows of height P, the 300 um
spine and both margins. The SRAM column needs 12 x 118.78 um of macros, six
40 um pin channels, four 10 um gaps between pairs and the 300 um corridor,
which is 2005.4 um, or 2085.4 um with the margins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - Width needed
     - W = 1245 + 2P
   * - Height
     - H = max(W / 1.4, 2P + 380 + 2 x 3.78, 2085), rounded up to 1 um
   * - Width
     - W = 1.4 H

The 3.78 um term is one row. The core is snapped to whole rows, which can
take up to one row off each end of the space between the margins, and the
spine is centred on the snapped core, so two rows are kept in hand: with one,
the 1202.04 um partition of partition run 09 ended 0.69 um above the core. Width beyond W = 1245 + 2P stays east of the partitions, off
the data path. The spine is centred on the snapped core.

.. list-table::
   :header-rows: 1

   * - Partition (um)
     - Die (um)
     - Core (um)
     - Bound by
   * - 850 x 850 (plan estimate)
     - 2945.6 x 2104.0
     - 2865.1 x 2022.3
     - W = 1245 + 2P
   * - 1251.36 x 1251.18 (first partition abstract)
     - 4041.8 x 2887.0
     - 3961.4 x 2804.8
     - 2P + 380
   * - 1202.40 x 1202.04 (partition runs 08 and 09, frozen)
     - 3908.8 x 2792.0
     - 3828.48 x 2710.26
     - 2P + 380

SRAM column
-----------

From north to south the column holds the target pair, two bank A pairs, the
spine corridor, two bank B pairs and the result pair. In each pair the lower
macro is MX and the upper one R0, so both pin edges face the shared pin
channel, which holds the output capture registers and the tie cells of the
pins. The macros block Metal1 to Metal4, so a channel's own Metal3 and
Metal5 tracks are the only way in or out of it. A list pair needs about 350
nets through its two mouths (128 captured outputs, 64 write data bits, the
addresses and the BIST controls, several of them split by buffering).
A 40 um channel has 95 tracks on each of the two layers, so the channels
get any height that the outline leaves over, up to 80 um each. The 256x48
pairs are aligned with the west edge of the column, which leaves 189 um of
open rows beside them on the gap side.

The placement stage keeps other logic out of the channels. It puts each
capture register and each tie next to its SRAM pin and holds them while a
placement blockage covers the channel during global placement. The channels
are released for legalization.

A channel's wiring can leave it only through its two mouths, so a net from
one channel to the next must go round the column. Such nets came from
buffering: global placement buffered the shared write data along straight
lines across the macros, and in top run 05 ``A_DIN[28]`` of bank A word 3
reached 1.128 ns of slew against 0.595 ns. The placement stage therefore
removes those buffers and plans every ``A_DIN`` and ``A_BIST_DIN`` net. In
each channel that a net reaches, a buffer stands at each group of up to
eight of its pins within 90 um, which takes both macros of a pair where
they share the bit, and one buffer at the mouth that faces the driver feeds
the groups. The driver's own net then stays outside the column, and each
buffer's net stays inside one channel. Each memory-test write-bit copy
drives one macro only, so it is moved to its channel's mouth in place of a
mouth buffer.

Partitions, spine and keep-out
------------------------------

u_part0 (NW) is placed MY, u_part1 (NE) R0, u_part2 (SW) R180 and u_part3
(SE) MX. The partition's pins lie on its south edge, which MY leaves in
place and MX and R180 turn to the north, so the pin edge of every partition
faces the spine. The mirrors also turn each partition's result ports and
the hotter half of its spine band toward the centre of the block, and its
broadcast ports away from it. Partition positions and widths are whole
numbers of 0.48 um sites, so a mirrored pin stays on its track, and the
plain channel is 29.76 um.

The monitor keep-out is 150 x 150 um, centred in the spine 300 um west of
the partition block's centre, between u_part0 and u_part2. It carries a hard placement blockage and a
routing obstruction on every layer from Metal1 to TopMetal2. The two 75 um
corridors beside it carry no cells, so they also get no Metal1 rails and no
supply via stacks.

.. list-table::
   :header-rows: 1

   * - Corridor resource
     - Tracks
   * - Metal3 and Metal5, 75 um / 0.42 um each
     - 178 + 178
   * - After the flow's derating (Metal3 by 0.5, Metal5 by 0.15)
     - 89 + 151 = 240
   * - Broadcast (about 232 wires, half in each corridor) and one east partition's converted result (38)
     - about 154

On the first placement the global router put 205 wires through each
corridor (83 on Metal3, 122 on Metal5) and found no overflow there. After
the clock tree of top run 02, with the monitor channel blocked on Metal3
and Metal5 only, the south corridor carried 90 and 97 wires and the north
corridor 111 and 144 on its two layers, again without overflow.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``clk``, ``rst_n``
     - west
     - at the spine centre, Metal3
   * - ``s_axis_*``
     - west
     - 10 to 150 um north of the spine centre
   * - ``m_axis_*``
     - west
     - 10 to 150 um south of the spine centre
   * - ``s_axil_*``, ``axil_clk``, ``axil_aresetn``
     - south
     - 60 to 560 um from the west edge, Metal2
   * - ``jtag_*``
     - south
     - 580 to 640 um
   * - ``scan_*``
     - south
     - 660 to 800 um

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Layer
     - Width (um)
     - Pitch per net (um)
   * - Core ring, VDD inner, VSS outer, 5 um apart
     - TopMetal2 and TopMetal1
     - 10
     -
   * - Horizontal straps over the die
     - TopMetal2
     - 16
     - 50
   * - Vertical straps over the partitions
     - TopMetal1
     - 20
     - 50
   * - Vertical straps elsewhere, with a via stack to every Metal1 rail
     - TopMetal1
     - 2.2
     - 50
   * - Straps across the SRAMs' Metal4 supply pins (VDDARRAY! on VDD)
     - Metal5
     - 3
     - 30
   * - Standard-cell rails
     - Metal1
     - 0.44
     - row

Every core TopMetal1 strap takes a via stack down to each Metal1 rail, and
the stack blocks Metal2 to Metal5 across the strap's width. The core straps
are therefore only 2.2 um wide, which costs the bus gap and the pin channels
about 9% of their vertical tracks, and the partitions get their own 20 um
straps on the same slots. The top routes no signal over a partition, so
those straps cost no tracks. They carry the whole supply from the taps to
the spine.
The TopMetal2 straps are 16 um wide, which leaves 9 um between nets and
keeps the layer's density near 64%, under the kit's global limit of 70%.
The slots are placed so that the keep-out edges fall in the middle of the
gap between neighbouring slots. The 10 um straps nearest to the keep-out on
each side then form one ring for each net, on which the straps that the
keep-out cuts end.

Each rail has three TopMetal2 taps on the north edge and three on the
south edge, at the centres of the thirds of the partition block. At a tap
three TopMetal1 jumpers run from the die edge over both rings and 100 um
into the partition below, on top of its straps, and a 130 um TopMetal2
stub over them is the pin. A TopMetal1 plate of the same outline lies under
the stub, so that the stub, only 5 to 7 um tall, has vias along its whole
length. The stub keeps 5 um from the outer ring, as the
kit's TM2.bR asks of TopMetal2 lines over 5 um wide that run side by side
for over 50 um. The grid stage measures that rule, checks the top metals for
shorts and every supply net for connectivity, and fails on any of them. It
also writes the tap centres for the sign-off configuration.

Electromigration sizing
-----------------------

Peak power is taken as 400 mW, the top of the current estimate of 250 to
400 mW: about 85 mW in each partition, 40 mW in the top's logic and 20 mW in
the SRAMs. At 1.25 times peak and the slow corner's 1.08 V a rail carries
463 mA, or 77 mA a tap. Each element below is sized for a tap that takes
1.5 times its share, against 60% of the technology LEF's DC limit.

.. list-table::
   :header-rows: 1

   * - Element
     - Capacity at 60% (mA)
     - Load at 1.25 x peak (mA)
   * - Tap stub, TopMetal2, 130 um (9.6 mA/um)
     - 1248
     - 116
   * - Stub to plate, 132 TopVia2 cuts north, 198 south (6 mA a cut)
     - 792, 1188
     - 116
   * - Three jumpers, TopMetal1, 20 um each (9 mA/um)
     - 540
     - 116
   * - Partition strap, TopMetal1, 20 um
     - 180
     - 98 for the whole partition, over 24 straps
   * - TopMetal2 strap, 16 um
     - 153
     - under 5
   * - Core TopMetal1 strap, 2.2 um
     - 19.8
     - under 1
   * - Ring side, 10 um
     - 90 (TopMetal1), 96 (TopMetal2)
     - under 60
   * - SRAM strap, Metal5, 3 um (1.2 mA/um)
     - 3.6
     - 2 for a whole SRAM, over 8 straps

These are estimates until the workload's power exists. Sign-off's segment
currents replace them.

Hot spot
--------

``scripts/hotspot.py`` finds the peak of the instance power map convolved
with a 500 um Gaussian, with the keep-out counted as if it held the mean
power of a 75 um band around it, and fails when the keep-out centre lies
more than 150 um from that peak. Until workload power exists it shares each
level's estimated power among its cells by area, a register counting twice,
and maps the partition's own placement onto each partition footprint,
mirrored as the partition is placed.

Design review
=============

The plan was checked against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
timing, area and power budgets. Each row below is a fault that a case showed,
the fix that the specification now carries, and the test or run that covers
it. A row whose cover has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One group is sent and the host waits. Sums left the accumulators only
       when the next list started, so no result ever came out. A long stall
       on ``m_axis_tready`` let a later group overwrite a full drain copy,
       and an empty or dropped list left its targets without results.
     - high
     - The last term of a list carries an end-of-list flag, and the slot
       moves its sums to the drain copy when that term leaves the second
       accumulator stage. A list starts only when room for its whole group
       is reserved in the result buffer. An empty or dropped list runs as
       one zero-mass particle and returns a result packet.
     - Bench runs ``idle_host``, ``stall`` and ``errors``, which pass
   * - R2
     - With a 240 um spine the keep-out left two 45 um corridors of about
       186 tracks each, while the east pair needed about 480 wires on each
       side, and the clock branch ran into the keep-out.
     - high
     - The spine is 300 um, leaving two 75 um corridors. Targets ride on the
       broadcast bus, each partition returns one component a cycle (62
       wires), and stage B for the east pair sits east of the keep-out, so
       one broadcast bus of 232 wires passes it, split over both corridors.
     - Global route of the top floorplan without overflow in the corridors
       (open until the first top placement)
   * - R3
     - A 60 um gap beside the SRAM column had about 250 vertical tracks for
       about 344 wires north of the spine, and stage A, bank select and the
       FP32 conversion did not fit beside it.
     - medium
     - The gap is 150 um. Stage A, bank select and the FP32 conversion sit in
       the 785 x 300 um corridor through the SRAM column at the spine.
     - Global route and placed utilization of the corridor (open until the
       first top placement)
   * - R4
     - Particles sent as 3.5 beats made the input stream the bottleneck below
       four slots (2251 terms per 1000 cycles at two slots).
     - medium
     - A particle is two beats and the gearbox writes a zero quadrupole. A
       cell is four beats.
     - Bench run ``workload``: 3878 terms per 1000 cycles at two slots,
       against the goal of 3800
   * - R5
     - A hot-spot rule with 300 um smoothing could never place the peak on a
       keep-out in the low-power spine.
     - medium
     - The hot spot is the peak of the instance power map convolved with a
       500 um Gaussian, with the keep-out counted as filled by its
       neighbours' power. The site may move along the spine before RTL
       freeze. Each partition puts its multipliers and accumulators at its
       spine edge.
     - Hot-spot script on the first top placement
   * - R6
     - The die height left out the SRAM column, so at two slots the core was
       9 um short.
     - medium
     - H = max(W / 1.4, 2P + 380, 2085).
     - Floorplan script and the floorplan check in CI
   * - R7
     - ``axil_clk`` rises on every second ``clk`` edge and the block cannot
       tell which, so a one-cycle pulse is missed or seen twice.
     - medium
     - Events cross as toggles or as levels held until acknowledged. The
       only such event is ``CTRL.CLEAR``.
     - Bench runs ``axil`` at both divider phases, which pass
   * - R8
     - A long list runs, and a one-particle list waits in the other bank.
       When it starts, the drain copies look empty, but the long list's last
       terms are still in the pipeline. Its drain copy is then overwritten
       before all three components have left. Likewise the room test admits
       a group whose room the group in flight still needs.
     - high
     - Room in the result buffer is reserved for each group when its list
       starts. Consecutive end-of-list entries leave the broadcast at least
       ``4 * SLOTS + 4`` cycles apart, which the partition asserts and which
       covers its drain of ``3 * SLOTS`` cycles and the top's staging.
     - Assertions in the partition's scheduler and slots, and bench runs
       ``random`` and ``stall`` with one-particle and empty lists directly
       after 256-particle lists, which pass
   * - R9
     - A reset of one clock domain alone while ``CLEAR`` is in flight flips
       one half of the toggle crossing, and the other side sees an event
       that nobody sent. A reset of the acting side before its
       acknowledgment repeats an event.
     - high
     - Either reset clears both halves of every crossing between ``clk`` and
       ``axil_clk``, each released in its own clock. The AXI4-Lite slave
       accepts nothing until both halves are out of reset, and the minimum
       reset lengths include that time.
     - Bench run ``reset_cross`` (each offset of a ``CLEAR`` in flight, both
       phases), which passes
   * - R10
     - Electromigration checked level by level misses the currents that the
       partitions' Metal5 straps carry between their real TopMetal1 joints,
       and the plan concentrates the partitions' current at the spine edge.
     - high
     - EM is checked on one merged grid of the top and all four partitions,
       with cell currents at their placed locations, 1.25 times the
       workload's power, and sources only at the TopMetal2 taps.
     - ``make check-mergedem`` (``scripts/check_merged_grid.py``), with its
       bad inputs in ``tests/check_selftest.sh``: passes on top run 05 with
       partition run 10, worst TopMetal2 at a north tap 58.2% of the DC
       limit, drop 1.24% on VSS
   * - R11
     - The monitor in the keep-out is enclosed by partitions, spine wiring and
       the keep-out ring on every layer, so chip integration cannot wire it.
     - high
     - A wiring channel on Metal3 and Metal5, the horizontal layers, is kept
       open from the keep-out's east side to the die's east edge for the
       monitor's signals, with no cell placed in it, and the
       block's abstract leaves it unobstructed. The monitor's supply joins
       the ring around the keep-out.
     - Floorplan check in CI (open until the floorplan carries the channel)
   * - R12
     - Every register clocks in every cycle: slot, drain-copy and pipeline
       registers recirculate through enable multiplexers, and the peak
       workload's power, which sets EM, IR and the hot spot, carries all
       of them.
     - high
     - Register groups that load on an enable, or idle for a whole entry
       kind, take their clock through ``fpe_clkgate`` (the kit's gate with
       ``scan_en`` on its test enable): 19 gates over 2,384 flops in the
       partition, 73 over 3,891 flops at the top.
     - Bench, coverage and mutants in CI; scan shift and four-state checks
       through open and shut gates in ``tests/check_selftest.sh``; workload
       power from sign-off: 75.52 mW at partition run 15 against 96.46 mW at
       run 10 without gates (the arithmetic changed too, rows R13)
   * - R13
     - The partition's setup misses sit in stages with too many logic
       levels for one cycle: the accumulator's first stage (run 10,
       -0.308 ns), the force unit's multipliers with their operand fan-out,
       and the quadrupole unit's d.u add, while the 24-cycle chain from list
       read to the first accumulator is exactly at its limit.
     - high
     - The multipliers register their Booth digits beside them and round
       from one compound adder, the accumulator inverts the sum ahead of the
       alignment shift, and d.u leaves its stage in carry-save form; the
       chain stays at 24 cycles (the bench measures it). The carries that
       mapping still turned into ripple chains (accumulator add and overflow
       carry, quadrupole u, multiplier rounding) come from a prefix adder
       whose levels are kept.
     - Partition run 13 at the clock tree (-0.424 ns with an even spine
       band); partition run 14 with the prefix adders: -0.075 ns placed,
       -0.015 ns (TNS 0.0) after the tree; partition run 15 signed off:
       +0.205 ns setup, SIGNOFF PASS
   * - R14
     - Hold repair at the top puts delay cells on stream-input branches that
       setup-critical loads share, so the 0 ns minimum input delay costs
       setup (top run 05, -0.158 ns).
     - medium
     - Hold at the stream inputs is fixed by a delay cell at each capture
       register's own data pin (``flow/top/input_hold.tcl``), before the
       flow's hold repair.
     - Top trial build at the clock tree; a routed top is open
   * - R15
     - The router takes the SRAM data-input nets round the SRAM column, so
       their slew and capacitance break the limits (top run 05: 9 slew and 3
       capacitance pins).
     - medium
     - Each SRAM pin channel gets a buffer for every group of up to eight
       data-input pins and one at the channel's mouth, placed by script;
       the memory test's write-bit copy moves to its channel's mouth.
     - ``make check-floorplan-top`` (every data input driven from its own
       channel); a routed top is open
   * - R16
     - Flat over both levels the clock spread is 1.844 ns (top run 05 with
       partition run 10): the west partition pair is clocked 0.8 ns before
       the east pair, the top's register trees spread 1.4 ns among
       themselves, and clock gates add depth to their groups.
     - high
     - An H trunk with four equal arms to the partition clock pins; the
       top's register regions, their gates and free registers rooted apart
       and delayed to the partitions' flop window at both corners; clock
       gates split and centred on their registers; inside the partition,
       the builder's overshooting delay stages removed and early gated
       branches delayed. The routed tree still comes out up to 0.6 ns off
       the tree stage's estimate, so the first ECO balances every sink on
       the extracted route (runs/top-16-clock-balance.rst; the flow's
       default since top run 17, ``TOP_CLOCK_BALANCE=0`` balances only the
       partitions' arms).
     - ``make check-flat`` on signed-off layouts: top run 14b with
       partition run 15 reads 1.590 ns slow and 0.788 ns fast in every mode,
       both edges on the top's own sinks (top run 13: 1.485 and 0.743 ns;
       top run 05: 1.844 and 0.842 ns). The trial balance reads 0.821 and
       0.420 ns in func mode on top run 16b, and misses setup at sign-off
       by 0.174 ns. On top run 17's route the second ECO reads 1.478 and
       0.788 ns balanced (top run 17c) against 1.841 and 0.860 ns with the
       arms alone (top run 17d), see R23. Top run 18b (not signed off), with
       no leaf net made long by the reroute, reads 0.733 ns slow (insertion
       4.068 to 4.801 ns) and 0.368 ns fast in func and shift mode. On top
       run 19's route three ``sg13g2_buf_8`` on detoured free-clock nets
       held the latest top sinks 0.38 ns after any other, and the balance
       pads everything up to the latest sink; the first ECO now sizes up
       the buffers on the latest top sink's path first (``52d5978``: 4.883
       to 4.689 ns, target 4.818 to 4.602 ns). Top run 19 reads 0.784 ns
       slow (insertion 4.193 to 4.977 ns) and 0.433 ns fast in every mode;
       without derates its arrivals spread 0.326 and 0.229 ns, the check's
       figure counting 5% of both insertions on top (``make check-flat``
       reports both since ``e4a8fd9``); open
   * - R17
     - The smoothed power field is flat and its peak falls inside a
       partition, 635 um from the keep-out (top run 05).
     - medium
     - The partitions turn their hot sides to the block centre (u_part0 MY,
       u_part1 R0, u_part2 R180, u_part3 MX, pins on the spine edge). A
       denser partition band and the drain held beside the keep-out brought
       the peak to 77 um at placement, but both overflowed global route
       (partition run 13, top trials 07 and 08) and are reverted.
     - ``make hotspot-top``; a listed miss after three floorplans (560 um
       at the placement of top trial 09, area estimate; 559 um with
       partition run 15's sign-off power on top run 13's placement); see
       the floorplan chapter of the design plan
   * - R18
     - The top's clock tree is balanced on an estimate of Metal2-like wire,
       and routed on any layer: on global route its pins read from 0.15 ns
       earlier to 1.09 ns later than balanced (top trial 11), and the
       partitions' double-width trunk reads 0.5 to 0.7 ns faster than its
       estimate (top run 13), so the partitions' flops clock ahead of the
       top's registers.
     - high
     - Clock nets route on Metal4 and Metal5 and the tree stage estimates
       them there; the ECO measures the partitions' flops against the
       top's clock pins on the extracted route and pads each trunk arm
       until they meet at both corners.
     - ``scripts/cts_flat.tcl`` at global route (top run 13: 1.502 ns
       slow before the pads); the ECO's own report of the arms after the
       pads (0.16 ns slow, 0.05 ns fast); ``make check-flat`` on a
       signed-off top is open
   * - R19
     - The 30 um channels between the west and the east partitions have
       rows, but no horizontal track leaves them: the placer put 39 cells
       there in top run 12, and global route overflowed around them.
     - medium
     - The channels north and south of the spine take no rows.
     - ``make check-floorplan-top`` passes on top run 13's placement;
       global route of top run 13 without overflow
   * - R20
     - With its flops started at random values (sign-off's gate-level runs
       from seeds 2 and 3), the top's synthesized netlist sends wrong data
       from beat 4 of the first result packet on (``dc51186bdc51186b``
       where a result was due), in every test; from zeros and from ones it
       passes, and the RTL bench passes. Top run 05, before the clock
       gates, passed the same runs.
     - high
     - The cause is in the bench, not the design. The bench's resets
       start high and fall at 0.5 ns, and a simulator clears a register
       with an asynchronous reset only on a falling edge of its reset net.
       A synchronized reset that starts at a random 0 never falls, so its
       registers reset only when their clock ticks in reset. The
       partitions' slot sums sit behind clock gates that stay shut in
       reset, and kept their random start; hardware clears them by the
       level. A synchronized reset that starts at a random 1 is worse: the
       simulator leaves a net driven by logic at its start value until an
       input of that logic changes, so the reset stayed high and the
       design's assertions judged random state at the first clock edge
       (the partition's ``drain_overwrite`` from seed 1 on top run 14's
       netlists; the scheduler's ``list_end_spacing`` in the RTL bench
       from Verilator's random start, seed 3). The bench now holds
       ``scan_mode``, which selects the raw reset in place of the
       synchronized one, high for the first 0.5 ns, so that every reset
       net follows the raw reset up and then falls with it, and its
       power-up gives a second reset pulse as well.
     - With the new bench, the RTL bench passes 60 of 60 runs (12 tests
       from zeros, from ones and from Verilator's random starts 1, 2 and
       3), and top
       run 14's synthesized netlist 48 of 48 (from ones and random starts
       1, 2 and 3), both run outside sign-off on sign-off's builds; and
       sign-off's gate-level runs pass 24 of 24 on top runs 14b and 14d
       and on partition run 15 (at ``2bf3641``)
   * - R21
     - The top's synthesis is not repeatable. Seven syntheses of the same
       files gave seven netlists, at four threads and at one, with address
       randomization on and off. They differ only in which of the twelve
       buffers that drive the result buffer's kept ``done_up`` and
       ``done_down`` nets drives which bit. Placement then starts from
       another netlist, so a clean checkout builds a new top layout: the
       release run's top read -1.811 ns of setup before its second ECO and
       -0.087 ns after it, where top run 14d had read -0.926 and +0.002
       ns. The partition's synthesis is repeatable
       (the release run's partition netlist equals partition run 15's).
     - medium
     - Fixed for synthesis: ``flow/top/order_insbuf.py`` runs at the end of
       the top's synthesis stage and gives the buffers made after the last
       tie cell (19 in the top) back to their instance names in the order of
       the nets they drive. It refuses a netlist in which any other cell
       follows the tie cells (``tests/check_selftest.sh`` shows it once).
       Top run 14d's netlist and the release run's, put through it, are the
       same file. The ``keep`` itself does not do what the RTL comment says:
       in every netlist ``done_up`` and ``done_down`` have no load, and
       their buffers are driven from the tie-low cell, because synthesis
       forms the count's next value by its own logic. The RTL is left as
       frozen; the comment's claim is listed here as not met.
     - Release run 1.0 (runs/release-1.0.rst); seven top syntheses
       compared by checksum; top run 14d's and the release run's netlists
       compared after ``order_insbuf.py``; top run 17 and release run 1.1
       (a clean clone): the same netlist, and clock-tree, global-route and
       routed databases equal byte for byte
       (runs/top-17-repeatable-synthesis.rst). The first ECO's reroute of
       its changed nets then differed between the two runs on the same
       inputs, from its track assignment on, so the top is repeatable only
       up to detailed route; open
   * - R22
     - The first ECO's ``repair_design`` split ``bc_data[47]``, a net from
       ``u_bcast`` to all four partitions, with a long-wire buffer; the
       diodes at the west pair's pins went to the east half, and the
       reroute could not reach ``u_part2``'s pin (six shorts with the
       partition's obstruction, top run 17b).
     - high
     - The partitions' signal nets are kept out of the first ECO's
       ``repair_design`` (``flow/top/eco.tcl``). Top run 17c then routes
       clean, but ``scan_mode``'s net to the four partitions reads 3.02 ns
       of slew at its far diodes against 2.507 ns, because nothing repairs
       it now. Top run 18 put a ``sg13g2_buf_2`` beside every partition
       input but the clock at global route, before the diodes, so that each
       partition net was a stub: its route stage stopped converging in the
       second antenna round (966 violations, shorts and spacing in the
       strips below the north partitions' pin clusters, 189 pins in 100 um,
       where the 948 buffers, their diodes and the drain's cells crowd), and
       the buffers were taken out. Since ``980b1d0`` the first ECO repairs
       every net, the partitions' too, and then moves each antenna diode to
       the net that the gate or partition pin it was placed beside (within
       20 um) is on after the repair, which is what went wrong in top run
       17b. Its reroute converged (trial top run 17g: 34 router iterations;
       top run 18b), and top run 18b's sign-off finds no pin over slew,
       load or fanout. In top run 17g, on top run 17c's route,
       ``scan_mode``'s net still read 4.08 ns: ``repair_design`` had left
       it, and the second and third ECO had put a ``sg13g2_buf_4`` after
       its ``sg13g2_buf_16``, which they no longer do (``e164387``).
     - Top runs 17b and 17c (runs/top-17-repeatable-synthesis.rst); top
       runs 18 and 18b and trial top run 17g (runs/top-18-closure.rst):
       electrical passes at top run 18b's sign-off; closed for top run 18b
   * - R23
     - The ECO plans on the extraction of the route and then routes again
       what it changed, and the new routes come back longer: in top run
       17c two pads at one leaf net made it be routed again at 0.595 pF,
       putting two drain registers 0.78 ns past their planned arrival
       (window 1.478 ns against 0.653 ns planned), and after the second
       ECO's reroute of the nets that it resized, sign-off read -0.439 ns
       on list bank B's read path where the stage's estimate had read
       +0.011 ns of worst setup. ``u_mbist.bist_men`` drives every SRAM's
       read path from one register across the die.
     - The march and write flags now have a registered copy beside each
       SRAM (RTL, README's freeze notes), and the FP32 converter's rounding
       takes a prefix carry. The second ECO's sizing runs a second time on
       the extraction of its own reroute (``eco3-top``), and both repair
       hold to 0.1 ns. On top run 17c's route (trial top run 17f, old RTL)
       the second ECO estimated -0.255 ns and its reroute read -0.914 ns;
       the third pass estimated +0.087 ns and sign-off read -0.487 ns on
       the same ``bist_men`` path: the pass recovers part of the drift, not
       all of it. The leaf net's detour is not cured: it came back
       3,013 um long in top run 17f, also when the changed clock nets were
       routed as signals on Metal2 to Metal5 (tried, no gain, taken out).
       Its guides run 1.2 mm west along the spine, though every pin lies
       within 150 um; the cause in the incremental route is open.
     - Top run 17c sign-off: setup -0.439 ns, hold -0.016 ns, six slew and
       two capacitance violators (runs/top-17-repeatable-synthesis.rst);
       trial top run 17f (``signoff run --only timing``): setup -0.487 ns,
       hold -0.010 ns; top run 18b (runs/top-18-closure.rst): the
       ``bist_men`` path and the rounding stage pass, hold +0.078 ns,
       setup -0.236 ns on 5 endpoints in the converter's first stage, which
       the third ECO read at -0.179 ns on its own extraction and, after its
       sizing, reported at +0.109 ns with that path's cells unchanged: the
       ECO's report after repair is not a measure of the layout. The
       third ECO had swapped the inputs of six cells on that path (read
       from the databases before and after it); sign-off read each of them
       0.01 to 0.03 ns slower than before, so the second and third ECO now
       size only, without pin swaps (``49ad6c3``). That stage's two's
       complement now takes a prefix carry (RTL, proved equal to the old
       with Yosys); top run 19 is the first top of that RTL. Its third pass
       first read -0.132 ns from a ``sg13g2_sdfrbpq_2`` on 0.434 pF through
       a ``sg13g2_nor4_2`` at 1.628 ns of slew, neither with a larger size;
       the second and third ECO now put a buffer after such a driver on a
       path under the setup margin (``9d8aa2e``), and top run 19's
       sign-off reads setup +0.125 ns and hold +0.070 ns
       (runs/top-19-closure.rst), the third pass having read +0.124 ns on
       its own extraction. Closed for top run 19's timing; the reroute's
       drift stays open
   * - R24
     - One antenna violation stops top run 19 at sign-off: the net from
       ``place13977`` to the output buffer of ``m_axis_tdata[8]`` runs
       884 um on Metal2 down the channel west of the SRAM column, and at the
       buffer's input the Metal2 ratio is 547 against 200. The third ECO's
       three diode rounds put twelve diodes on it that join it only
       through Metal3, so they guard nothing while Metal2 stands alone, and
       the ECO stage ended with the violation in its own report.
     - medium
     - The final stage reads the antenna check before fill: an output
       buffer whose input breaks a rule goes beside its net's driver and
       takes ``sg13g2_buf_8``, so that the long wire hangs on its output,
       which no gate reads; the old wire's diodes go; up to three diode
       rounds follow; the trunk is routed again from its guides first, as
       in the ECO stages; the stage fails on any violation left
       (``f8eec78`` to ``1f874fa``). A jumper repair on the same database
       left the net and broke a trunk arm net's ratio (tried outside the
       flow, not taken). On a copy of top run 19 the first version broke
       three other nets' Metal2 ratio, the second crashed on the diodes
       that it had destroyed, the third left a trunk arm net over its
       Metal5 ratio, and the fourth left no violation (top run 19b).
     - Top run 19's sign-off: antenna fails on this net alone; top run
       19b's sign-off at ``1f874fa``: SIGNOFF PASS, antenna passes
       (runs/top-19-closure.rst); closed
   * - R25
     - The top's GDS, read with the macros' own wires and gates, breaks
       the antenna rule on three nets of top run 21:
       ``u_part1/bc_data[19]`` (2421 on Metal3), ``u_part2/bc_data[71]``
       (272 on Metal4) and ``u_part2/bc_data[169]`` (268 on Metal4),
       against 200. The partition's abstract has no antenna values, so the
       top's antenna check read its inputs as no gate. The diodes that
       global route puts beside the partition pins can be left on the
       driver's side where repair splits a net, or join the net only above
       the layer at fault (which of the two applied to these nets was not
       read). The kit's deck as shipped passes such
       nets, since it counts a diode that only a higher metal joins, and
       the SRAMs' inputs carry up to 41% of the limit in their own wire,
       which no abstract shows.
     - high
     - The top's flow gives each partition input the cell library's
       smallest input gate area, so that its antenna check and repair
       judge the top metal joined to the pin, and moves each guard diode to
       its pin's net after repair (flow/top/diodes.tcl). A diode beside
       every SRAM input did not serve: placed at global route, the diodes
       pushed the mouth buffers and hold delays up to 300 um away (12.6 ns
       of slew at SRAM inputs after repair, trial outside the runs table);
       placed at the final stage, their 3,500 nets did not route again (top
       run 22). Both levels now read every gate's ratio from the router's
       own check and put a diode beside each gate at 90% of the limit or
       more (flow/common/antenna.tcl; the partition's new stage
       flow/part/antenna.tcl), since the route and ECO stages repaired only
       gates over it; and the top's final stage puts a diode beside each
       SRAM input and each partition input whose top wire and the macro's
       own share (41% for an SRAM, the partition's own reading for each
       input) reach 90% (flow/top/sram_guards.tcl). ``make check-antenna``
       reads the top's GDS with a run-time copy of the kit's deck that
       counts a diode only on the metal that joins it; its selftest fails
       on a diode joined only through Metal2, which the shipped deck
       passes.
     - Partition run 15b (runs/part-15b-antenna-margin.rst) and top run
       22c (runs/top-22c-antenna-closure.rst): ``make check-antenna``
       finds no violation on top run 22c's GDS with partition run 15b's,
       and both are signed off. Top run 22b's GDS
       (runs/top-22b-antenna-margins.rst), without the partition-share
       rule, failed on one gate inside ``u_part0`` (201.6)

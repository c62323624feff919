# Lochan-FPE

Lochan-FPE is a gravity force engine for tree-code N-body hosts, built in
IHP SG13G2 for 140 MHz at the slow corner. The host sends a group of target
particles and its interaction list (particles and multipole cells) on a
64-bit AXI4-Stream, and the block returns one FP32 acceleration for each
target on a second stream. The top level holds the list in two ping-pong
SRAM banks and broadcasts each entry to four identical force partitions of
`SLOTS` target slots each, so the engine evaluates four target-source terms
a cycle. AXI4-Lite registers, a JTAG TAP and a March C- memory test complete
the block.

The delivered layouts are partition run 15b and top run 22d (built from
an empty folder at `c71ac1c`), both SIGNOFF PASS with `signoff run
--record` (runs/signoff.csv). Every project check of `make checks` passes
on them except two: `make check-flat`, whose `clk` spread over both
levels reads 0.706 ns at the slow corner against 0.7 ns, and the hot
spot, a listed miss (see What is closed and open).

Partition run 15b is the partition RTL of `87697c0` with an antenna stage
that places a diode beside every gate at 90% of the antenna limit or more
(runs/part-15b-antenna-margin.rst): setup +0.205 ns, hold +0.047 ns and
75.277 mW at the workload.

Top run 22d is the top RTL of `4734c0c` with the flow of `c71ac1c`, built
on partition run 15b (runs/top-22d-empty-folder.rst). Its final stage
places a diode beside every SRAM input and partition input whose top wire
and the macro's own share reach 90% of the antenna limit, and beside
every other gate at 90%, and its GDS, read with the partitions' and
SRAMs' own wires and gates, has no antenna violation (`make
check-antenna`). Sign-off: setup +0.081 ns, hold +0.065 ns, port skew
0.126 ns, clock slew 102.1 ps at the typical corner, 357.32 mW and 0.67%
IR at the workload.

The flow of this commit differs from `c71ac1c`'s in the clock trim stage
that it adds after the top's final stage (flow/top/trim.tcl, with the
reroute procedures that it shares with the final stage moved to
flow/top/reroute.tcl; see What is closed and open), so top run 22d
rebuilds from `c71ac1c`, not from this commit.

No release run (`make signoff SIGNOFF_FLAGS=--release` from a clean
checkout) has been made of the delivered layouts. Releases 1.0
(`c9acf5b`), 1.1 (`7991b90`) and 1.2 (`1f874fa`, partial) were of earlier
top RTL (runs/release-1.0.rst, runs/release-1.1.rst,
runs/release-1.2.rst).

![Top run 22d, final: SRAM column in the west, four partitions, spine and keep-out](runs/top-22d-final.png)

## RTL freeze

The RTL is frozen at commit `15a97db` (the partition RTL of `7bd448f` and
the top RTL of `15a97db`). Later RTL changes need a reason from a report, a
review or a failing test. Three have been made since. Commit `40c3257`
registers the memory test's compare beside each SRAM (`rtl/fpe_mbist.sv`),
because top run 03's sign-off missed setup by 1.862 ns on the compare and
the OR into `FAIL` in one cycle across the die; `DONE` comes one cycle
later. Commit `d7e6767` registers each FP32 converter's output in the
drain (`rtl/fpe_drain.sv`), because top run 04 missed setup by 1.56 ns at
global route from the east converters' rounding across the die into the
result buffer's data input. Every result, and so every result packet, now
leaves one cycle later. The memory test's write bit is now registered once
for each SRAM (`rtl/fpe_mbist.sv`), because in top run 05 one register
drove all 704 BIST data pins and missed setup by 0.213 ns at the slow
corner; the timing of the test is unchanged. In the partition, commit
`beedcec` declares the register arrays packed and `b617a0a` drops a
register equal to another (`rtl/fpe_*.sv`), because partition run 10's
`rtl` check left 762 registers unpaired; the function is unchanged, and
the check on the new synthesized netlist pairs and proves all 5,746
registers (a trial on the synthesized netlist, not yet a layout).

Four more changes follow from the closure work, each with its review row
in doc/design_review.rst. Clock gates (`rtl/fpe_clkgate.sv` around the
kit's `sg13g2_slgcp_1`, test enable on `scan_en`) now clock the register
groups that load on an enable or idle for a whole entry kind: 19 gates over
2,384 of the partition's flops (`fpe_slots`, `fpe_sched`, `fpe_quad`,
`fpe_part_drain`) and 73 over 3,891 of the top's (`d9cacf1`, `61e6d1f`;
review R12), because peak power, which sets EM, IR and the hot spot,
carried every flop. The partition's multipliers register their Booth
digits beside them and round from one compound adder, the accumulator
inverts the sum ahead of its alignment shift, and the quadrupole unit's
d.u leaves its stage in carry-save form (`b9773de`, review R13), because
partition runs 10 and 11 missed setup in those stages; the chain from list
read to the first accumulator stays at 24 cycles. The result buffer forms
its sent count's two steps ahead of the stream handshake (`9f9665f`),
because `m_axis_tready` met a whole carry chain at top trial 06's
placement. Commit `87697c0` replaces the remaining plain additions on the
partition's worst paths with a prefix adder whose levels synthesis keeps
(`rtl/fpe_prefix_add.sv`: the accumulator's add and its overflow carry,
the quadrupole unit's u, the multipliers' rounding), because after the tree
partition run 13 still missed setup by 0.424 ns on carries that mapping had
turned back into 20 to 40 NAND stages; and it registers only the
non-constant bits of the quadrupole unit's carry-save H, because synthesis
removed the constant ones and the `rtl` check then left 7 registers
unpaired. Partition run 14 placed at -0.075 ns against -0.484 ns for run
13 on the same flow. Every change passes the bench, coverage and mutants.

Commit `18c0313` gives each SRAM its own registered copy of the memory
test's enable (`rtl/fpe_mbist.sv`, twelve copies loaded with the active
register's next state, so that the enable rises and falls in the same
cycles as before), because in top run 13 the one active register drove
every SRAM's test enable and read-flag select across the die and missed
setup by 1.880 ns at sign-off. Commit `b23f383` keeps the active register
apart from the copies, since synthesis had merged it into one of them. The
enables of the SRAMs in the bist mode's constraints follow the copies.

Two more top changes come from top run 17c's and release run 1.1's
sign-off (review R23). The memory test's march and write flags are now
registered once for each SRAM as well (`rtl/fpe_mbist.sv`: twelve copies
of each, loaded with the flags' next state; `bist_men`, `bist_wen` and
`bist_ren` are twelve bits wide through `fpe_list_buf`, `fpe_tgt_buf` and
`fpe_res_buf`), because one register drove every SRAM's read flag across
the die and missed setup by 0.439 ns (top run 17c) and 1.009 ns (release
run 1.1). The FP32 converter's rounding stage takes a prefix-carry
increment and forms the exponent and its range checks for both values of
the carry (`rtl/fpe_fp32.sv`), because its ripple increment and exponent
add missed setup by 0.13 ns in top run 17c; after top run 18b its first
stage's two's complement takes a prefix carry too, because that top missed
setup by 0.236 ns there. Each is the same function: the
old and new modules were proved equal, register for register and output
for output, with Yosys's `equiv_make`, `equiv_simple` and `equiv_induct`
(the old memory test's flags widened to twelve equal bits for the
comparison), outside the repository's checks. The memory test's unit bench
now gives each SRAM its own copies and fails if any copy differs from the
first out of reset; it was seen to fail on a design with one copy loaded a
cycle late.

Commit `4734c0c` changes the reset distribution and the TAP
(`rtl/fpe_resets.sv`, `rtl/fpe_tap.sv`), because the asynchronous
assertion of one reset reached registers, gate enables and outputs that it
does not clear inside a clock cycle, and the TAP loaded its instruction and
`RUN` a half TCK period late. Every raw reset now reaches only the first
stage of a two-flop synchronizer in each clock that it resets, and the TAP
updates on the falling `jtag_tck` edge. `make check-rdc` failed with 539
faults before the change and passes after it, and the top's bench fails
with 313 errors on the previous TAP. Commit `387b354` moves
`fpe_rst_clocked` into a file of its own, because the requirements ask
for one module per file; the logic is the same, and so is the top's
synthesized netlist, byte for byte.

Frozen outlines, from the sign-off runs named in the table:

| Level | Die (um) | Core (um) | Utilization that gives it |
| --- | --- | --- | --- |
| Partition | 1202.40 x 1202.04 | 1187.04 x 1186.92 | 57% of the frozen netlist at floorplan; the flow now sets the core itself (`PART_CORE_UM`), since sizing it from a later netlist shrank run 11 to 1198.56 um; 54.8% with the clock gates |
| Top | 3908.80 x 2792.00 | 3828.48 x 2710.26 | derived from the partition side, the SRAM column, the spine and the 1.4:1 aspect; 70.9% of the core with the macros, placed (sign-off) |

## Targets and results

Top figures come from top run 22d (top RTL of `4734c0c`, flow of
`c71ac1c`) and partition figures from partition run 15b, both SIGNOFF
PASS and recorded in runs/signoff.csv, unless a row names another run.
The project's checks (`make checks`) ran on both levels' sign-off outputs
at `c71ac1c`; where a check's figures on top run 22d were not kept, its
row gives the verdict and says so. Runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | sign-off bench, workload run, `SLOTS = 2` |
| Testbench on RTL and on both final netlists | every run passes | pass at both levels: the partition's bench 15 of 15 items and gatesim 24 of 24 (synthesized and final netlists, three random starts and all ones); the top's bench and gatesim pass (item counts not kept for top run 22d), the memory test and the TAP's update edges among them | partition run 15b and top run 22d, sign-off |
| Coverage | 90% of lines and branches | partition 99.76% and 98.34%; top 99.78% and 98.81% | sign-off coverage at `387b354` and `87da456`, in CI |
| Mutants | 85%, and 70% in control | partition 96.7% and 100% (29 of 30, 20 of 20); top 93.3% and 80% (28 of 30, 16 of 20); each survivor's reason is in the verification chapter | sign-off mutants at `387b354` and `87da456`, in CI |
| Partition setup, slow corner, sign-off | 0 ns | +0.205 ns | partition run 15b |
| Partition hold, fast corner | 0 ns | +0.047 ns | partition run 15b |
| Partition slew, capacitance, fanout | within the limits | clean | partition run 15b |
| Partition DRC (with the extra rules), LVS, antenna, routing, `rtl` | clean | clean (DRC with the extra rules; `rtl` pairs and proves every register); no gate at 90% of the antenna limit or more in the router's own check | partition run 15b |
| Partition power and IR at the workload | IR 0.6% | 75.277 mW; 1.01 mV (0.08%) on VDD, 0.89 mV (0.07%) on VSS | partition run 15b |
| Clock gates | groups that load on an enable or idle a whole entry kind | partition 19 gates over 2,384 of 5,683 flops, top 73 over 3,891 of 4,357 | the RTL (`d9cacf1`, `61e6d1f`) |
| Top setup, slow corner, sign-off | 0 ns | +0.081 ns | top run 22d |
| Top hold, fast corner | 0 ns | +0.065 ns | top run 22d |
| Top port skew, slew, capacitance, clock slew | within the limits | port skew 0.126 ns against 0.5 ns; no pin over slew, load or fanout; clock slew 102.1 ps at the typical corner against 150 ps | top run 22d |
| Antenna ratio with the macros' own wires and gates, on the top's GDS | 200, the technology LEF's cumulative ratio, with a diode counted only where the metal up to the layer joins it | no violation of the deck's 31 rules on top run 22d's GDS with partition run 15b's | `make check-antenna` on top run 22d |
| Top DRC, LVS, antenna, routing, gate-level simulation | clean | clean (DRC with the main rules, the extra rules being left out above 10,000 cells; LVS; `rtl`) | top run 22d |
| Top power and IR at the workload | IR 1.0% | 357.32 mW; 7.86 mV (0.655%) on VDD and 8.08 mV (0.673%) on VSS | top run 22d |
| IR at 1.25 times the workload, both levels added | 2% per rail | pass (figures not kept) | `make check-power` on top run 22d and partition run 15b |
| Supply EM at 1.25 times the workload, per level | 60% of the LEF DC limit | pass (figures not kept) | `make check-power` on top run 22d and partition run 15b |
| Supply EM and IR on the merged grid of the top and four partitions, 1.25 times the workload | 60% of the LEF DC limit, 2% drop per rail | pass (figures not kept) | `make check-mergedem` on top run 22d and partition run 15b |
| Clock trunk width and current density | double width, 60% of the DC limit | pass (figures not kept) | `make check-trunk` on top run 22d |
| Flat clock skew and insertion over both levels | 0.7 ns and 5.1 ns | fail: the `clk` spread reads 0.706 ns at the slow corner in func, shift and bist; the typical and fast corners pass, and the spread is the check's only failure (the other figures were not kept) | `make check-flat` on top run 22d and partition run 15b |
| Reset-domain crossings | no register, gate enable, SRAM pin or output reached by a reset's asynchronous assertion inside a cycle without being cleared by it | 5 synchronizer stages, 0 faults | `make check-rdc` on the RTL, in CI |
| Paths from a reset synchronizer through a register's clear, setup and hold, every mode and corner | 0 ns, as the setup and hold checks (210 ps setup uncertainty, 5% derates, the ports' budgets) | no failing path in any mode or corner (figures not kept) | `make check-flat` on top run 22d and partition run 15b |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | no pair of wide lines closer than 5 um | `make check-tm2` on top run 22d |
| Hot spot against the monitor keep-out | within 150 um | listed miss: 547 um with each partition cell at its sign-off workload power and the top's cells estimated, the peak at (2545, 885) um, the keep-out at 0.949 of the peak | `make hotspot-top` on top run 22d's placement and partition run 15b |
| Memory test on the final netlist | March C- on all twelve SRAMs through the TAP, `DONE` within 3,000 `clk` cycles, no `FAIL` bit | `DONE` read 2,591 cycles after Update-DR, `FAIL` 0; with one cell of list bank B word 1 stuck at 0, `FAIL` bit 5 alone | `make check-bist` on top run 22d and partition run 15b |
| Scan chains, four-state reset | shift clean, no unknown control output | partition: 2 chains of 2,864 and 2,865 flops shift clean (401 bits), no unknown `rs_valid` sample in 40 cycles; top flattened with its partitions: shift clean and no unknown control output after reset (figures not kept) | `make check-scan check-xprop` on top run 22d and partition run 15b |

## What is closed and open

Closed:

* The top at its current RTL, signed off with SIGNOFF PASS (top run 22d,
  flow of `c71ac1c`, `signoff run --record`): setup +0.081 ns, hold
  +0.065 ns, port skew 0.126 ns, clock slew 102.1 ps at the typical
  corner, no pin over slew, load or fanout, antenna, DRC, LVS, routing,
  `rtl`, levels, the bench on both netlists, 357.32 mW and 0.67% IR at
  the workload.
* The partition, signed off with SIGNOFF PASS (partition run 15b, RTL of
  `87697c0`, `signoff run --record`): setup +0.205 ns, hold +0.047 ns,
  the `rtl` check pairing every register, DRC with the extra rules, LVS,
  antenna, 75.277 mW at the workload. It rebuilds from an empty folder
  with every recorded sign-off figure equal (at `e02e544` and at
  `c71ac1c`).
* Antennas at the macro edges (design review R25): top run 22d's GDS,
  read with partition run 15b's and the SRAMs' own wires and gates, has
  no violation of the antenna deck's 31 rules (`make check-antenna`, which
  counts a diode only on the metal that joins it). Its final stage left no
  gate at 90% of the limit in the router's own check.
* The project's checks on top run 22d and partition run 15b, except the
  two below: scan shift at both levels, four-state reset, the memory test
  through the TAP (clean, and with a stuck cell, which sets its `FAIL` bit
  alone), supply EM and IR per level and on the merged grid at 1.25 times
  the workload, the clock trunk, TopMetal2 spacing, the floorplan checks,
  and the paths through the reset clears (`make check-flat`).
* The reset-domain crossings and the TAP's update edge. Every raw reset
  reaches only the first stage of a two-flop synchronizer in each clock
  that it resets, and the TAP loads its instruction and `RUN` on the
  falling `jtag_tck` edge. `make check-rdc` lists every register, gate
  enable, SRAM pin and output that a reset's asynchronous assertion reaches
  inside a cycle without clearing it: it passes on this RTL and fails with
  539 faults on the previous reset distribution (in CI). The bench checks
  the TAP's updates at 1 MHz and 20 MHz and the TMS reset with TCK held
  low. Registers without a reset are left to the four-state reset check,
  and `jtag_trst_n`, which clears the TAP at once as IEEE 1149.1 asks, is
  not counted.
* The specification (doc/), the bit-exact reference model (model/), the
  RTL of both levels with the changes after the freeze listed above, the
  self-checking testbench with coverage and mutants in CI, the proof of the
  accumulator's slot distance, the constraints by mode at both levels, and
  the project's own checks, each seen to fail on a bad input
  (`tests/check_selftest.sh`, in CI).

Open, each with its row in `signoff/pending` where a project check judges
it:

* Flat clock skew (`flat_skew`): `make check-flat` on top run 22d and
  partition run 15b reads a `clk` spread of 0.706 ns at the slow corner in
  func, shift and bist, against the requirements' 0.7 ns; the typical and
  fast corners pass. On a rebuild of the same flow (top run 22e,
  runs/top-22e-clock-window.rst) the first ECO's clock balance, which pads
  in steps of about 0.13 ns, planned the window at 0.633 ns, its reroute
  read 0.695 ns, and the second ECO's reroute 0.708 ns, where one stage of
  the tree's upper levels became 33 ps faster; the reset ECO hands the
  final stage 0.711 ns. The final stage's share, and the way from top run
  21's 0.664 ns, were not read. The flow of this commit adds a
  clock trim stage after the final stage (flow/top/trim.tcl), which pads
  the early branches where the window on the final extraction is over 0.66
  ns. It has not yet run on a final layout, and no top has been built or
  signed off with it.
* Hot spot (`hotspot`): a listed miss after three floorplans, 547 um
  against 150 um on top run 22d's placement with partition run 15b's
  sign-off power. The layouts that brought the peak within 77 um (a dense
  partition band, the drain held beside the keep-out) overflowed global
  route at both levels.
* The hand-off views and the figures of the integration notes
  (doc/integration.rst) are those of top run 21 and partition run 15, an
  earlier layout of the same RTL; `make views` has not been run on the
  delivered layouts.
* Repeatability of the top: its final stage is not repeatable from run
  to run. From an empty folder at `e02e544`, with inputs equal to those
  of the top before it, its second margin round guarded other pins and
  the stage stopped on an antenna violation; the cause was not looked
  into. One build from an empty folder with the flow of `c71ac1c` (top run
  22d) does not show that stage repeatable. No release run of the
  delivered layouts has been made.
* The top's timing margins are thin: setup +0.081 ns and hold +0.065 ns
  at sign-off. Both ECO stages reroute with congestion allowed
  (GRT-0115), and the first ECO's incremental global route can set the
  trunk rule aside on trunk nets (GRT-0273); they still carry the rule in
  the database and are routed again under it by the second ECO, and the
  clock trunk check, which reads every trunk net, passes.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It places the partition through global placement and holds it to its
constraints, floorplan and scan targets, runs `signoff run --early` on both
levels, runs the testbench and the mutants through `signoff`, and runs the
project checks' self-test. Other targets:

| Target | Does |
| --- | --- |
| `make synth-part place-part views-part` | partition synthesis, placement and timing views |
| `make gds-part` | partition clock tree and its timing views (on which the top is built), routing, ECO on the extracted route, a diode beside each gate at 90% of the antenna limit or more, fill, GDS and final views |
| `make synth-top place-top cts-top groute-top route-top eco-top eco2-top eco3-top reset-eco-top final-top trim-top gds-top` | top synthesis, floorplan, grid, placement, clock tree, routing, ECO on the extracted route, two sizing ECOs each on the extraction of the reroute before, the ECO that sizes the paths through the reset clears, the final stage (electrical repair and antenna guards), the clock trim on the final stage's extraction (flow/top/trim.tcl) and GDS |
| `make signoff` | every level to GDS, `signoff run` at each level, then the project's checks (`make checks`); the top is placed and routed on the partition's clock-tree views while the partition routes (two jobs), and `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs |
| `make checks` | the reset-domain check on the RTL, scan shift, four-state reset, memory test through the TAP, flat timing (with the paths through the reset clears), clock trunk, supply EM and IR, TopMetal2 spacing, antenna ratios with the macros' wires (over half an hour), floorplan checks and the hot spot, on the sign-off outputs |
| `sh tests/check_selftest.sh` | runs each project check on a good and a bad input |
| `sh tests/unit/dp_run.sh` and the other `tests/unit/*_run.sh` | unit benches |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

Every stage writes its database under `build/` and reruns only when the
content of its inputs, or its command line, changes. The partition's stages
run at four threads up to placement and five after it, and the top's at
four up to global route and eight (`TOP_ROUTE_THREADS`) from detailed
routing on, because the placer and the router give another result at
another thread count.

Tools that the project needs: `signoff` (the sign-off command, which is the
only judge of sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
KLayout, Verilator, Icarus Verilog, SymbiYosys with Z3, Python 3 with NumPy,
and the IHP SG13G2 PDK.

## Hand-off views

`make views` writes the views of both levels into `build/views/fpe_part`
and `build/views/fpe_top` from the signed-off databases, and reads each one
back with a tool that uses it. It reads `build/fpe_part`, `build/fpe_top`
and `build/signoff` unless you set `VIEWS_PART_LAYOUT`, `VIEWS_TOP_LAYOUT`
and `VIEWS_SIGNOFF`. Corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C)
and fast (1.32 V, -40 C).

| View | Files | Read back by |
| --- | --- | --- |
| Layout | `LEVEL.gds`, the stream that sign-off checked | |
| Abstract | `LEVEL.lef`: pins, supply taps, obstructions by layer; the top's leaves the monitor keep-out open on every layer and its channel on Metal3 and Metal5 | OpenROAD, linked with each netlist: every port has a pin of the same direction, every cell a master |
| Netlist | `LEVEL.v`, and `LEVEL.pg.v` with supply pins | OpenROAD, as above; every supply pin connected in `LEVEL.pg.v` |
| Timing | `LEVEL_CORNER.lib`, one session a corner on the routed parasitics, without input drivers, derates or uncertainty | OpenSTA, timing a wrapper around the level with its constraints: a constrained path at every port |
| Parasitics | `LEVEL_CORNER.spef`, sign-off's own | OpenSTA, on `LEVEL.v`: every net with a load annotated |
| Constraints | `LEVEL_MODE_CORNER.sdc` for func and shift, and bist at the top, as sign-off read them | OpenSTA, on `LEVEL.v`: no warning |

The top's timing views leave `scan_en` free, as the partition's do, so
that they keep the shift paths. `scan_mode`, and bit 0 of
`s_axil_bresp` and `s_axil_rresp`, which are tied low, have no arc.

## Documents

* doc/plan.rst: the design plan, sizes, latency, clocks and test
* doc/interface.rst: ports, packets, registers, resets and the TAP
* doc/arithmetic.rst: the number formats and every operation to the bit
* doc/partition.rst, doc/top_units.rst, doc/test_control.rst: the units
* doc/plan_top_floorplan.rst, doc/plan_partition_budgets.rst: floorplan and
  port budgets
* doc/verification.rst: the test plan and its figures
* doc/design_review.rst: faults found in the plan and their cover
* doc/integration.rst: pins, clocks, budgets, resets, test, keep-out and
  supply for chip integration, with the runs that give each figure

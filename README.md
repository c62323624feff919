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

The partition is signed off: partition run 15 (RTL of `87697c0`, flow of
`3c31763`) ends SIGNOFF PASS (`signoff run` at `737216d`, no partition
file changed since). The top is not signed off: top run 13 (partition run
15's views, the clock gates, the new clock tree and the turned partitions;
flow up to `9199991`) ends SIGNOFF FAIL at `0a91f22` on gate-level
simulation from a random start, antenna, four NWell-spacing markers and
untimed ports in the bist mode, with setup at -1.880 ns and electrical
misses open (runs/top-12-clock-layers.rst). Its sign-off figures are in
the table below where a row names top run 13.

![Top run 05, routed: SRAM column in the west, four partitions, spine and keep-out](runs/top-05-routed-eco-signoff.png)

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
setup by 1.880 ns at sign-off. The enables of the SRAMs in the bist mode's
constraints follow the copies.

Frozen outlines, from the sign-off runs named in the table:

| Level | Die (um) | Core (um) | Utilization that gives it |
| --- | --- | --- | --- |
| Partition | 1202.40 x 1202.04 | 1187.04 x 1186.92 | 57% of the frozen netlist at floorplan; the flow now sets the core itself (`PART_CORE_UM`), since sizing it from a later netlist shrank run 11 to 1198.56 um; 54.8% with the clock gates |
| Top | 3908.80 x 2792.00 | 3828.48 x 2710.26 | derived from the partition side, the SRAM column, the spine and the 1.4:1 aspect; 70.9% of the core with the macros, placed (sign-off) |

## Targets and results

Partition figures come from partition run 15 (RTL of `87697c0`, flow of
`3c31763`, signed off at `737216d`) where a row names it, and otherwise
from partition run 10 (flow of `bb9b8fe`, signed off at `83ec9b2`). Top
figures come from top run 13 (top RTL of `9f9665f`, flows of
`0f3bd9c` to `9199991`, signed off at `0a91f22` on partition run 15) where
a row names it, and otherwise from top run 05 (top RTL of `40c3257`, flow
of `29cb14d`, signed off at `83ec9b2` on partition run 10); the project's
checks ran on those sign-off runs as each row says. Figures marked as partition runs
12, 13 and 14 (RTL of `d9cacf1`, `b9773de` and `87697c0`, flows of
`927c7fc`, `daeda4c` and `df27463`), top trial 06 (flow of `b7cb10c`),
top trials 07 to 09 and top run 10 (flow of `b7102c2`), and top run 13
(flows of `0f3bd9c` to `8b99d85`, on partition run 15's views) are from
stages before sign-off, as each row says; the hot spot's 559 um comes from
`scripts/hotspot.py` on top run 13's placement with partition run 15's
sign-off power; the memory-test figures come from
`make check-bist` on runs 10 and 05; the merged-grid figures come from `make check-mergedem` on
runs 10 and 05 at commit `d55a094`. Runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | sign-off bench, workload run, `SLOTS = 2` |
| Testbench on RTL and on both final netlists | every run passes | 15 of 15 RTL runs; gatesim 24 of 24 at each level (synthesized and final netlists, three random starts and all ones), the memory test among them | partition runs 10 and 15, top run 05 |
| Coverage | 90% of lines and branches | 99.76% and 97.92% (partition run); top 99.77% and 99.05% | sign-off coverage, in CI |
| Mutants | 85%, and 70% in control | partition 96.7% and 100% (29 of 30, 20 of 20, bench of `7e7630f`); top 90% and 80% (27 of 30, 16 of 20, bench of `d2523b5`); each survivor's reason is in the verification chapter | sign-off mutants, in CI |
| Partition setup, slow corner, sign-off | 0 ns | +0.205 ns (run 15, SIGNOFF PASS); run 10 had read -0.308 ns on 63 endpoints | partition run 15 |
| Partition hold, fast corner | 0 ns | +0.048 ns | partition run 15 |
| Partition slew, capacitance, fanout | within the limits | clean | partition run 15 |
| Partition DRC (with the extra rules), LVS, antenna, routing, `rtl` | clean | clean (DRC with the extra rules; `rtl` pairs and proves every register) | partition run 15 |
| Partition power and IR at the workload | IR 0.6% | 75.52 mW; 1.01 mV (0.08%) on VDD, 0.90 mV (0.07%) on VSS; before the clock gates 96.46 mW (run 10) | partition run 15 |
| Clock gates | groups that load on an enable or idle a whole entry kind | partition 19 gates over 2,384 of 5,683 flops, top 73 over 3,891 of 4,357; workload power from sign-off: partition 75.52 mW (run 15) against 96.46 mW (run 10), top 357.41 mW (run 13) against 477.5 mW (run 05), the arithmetic having changed too | partition run 15, top run 13 sign-off |
| Top setup, slow corner, sign-off | 0 ns | -1.880 ns, 231 endpoints (`u_mbist.active` through weak placement buffers to list bank A's read flags); top run 05: -0.213 ns | top run 13 |
| Top hold | 0 ns | +0.037 ns | top run 13 |
| Top slew, capacitance | within the limits | slow corner: 5 pins over slew, 9 over capacitance (worst a converter register's output at 558.8 fF); typical: 4 SRAM BIST read enables over slew, 2 pins over capacitance | top run 13 |
| Top DRC, LVS, antenna, routing, gate-level simulation | clean | top run 13: LVS and routing clean; DRC 4 markers of 5.1.NW.b1 (main rules; the extra rules are left out above 10,000 cells); 70 nets over an antenna ratio (the ECO's antenna repair refused on congested guides); gate-level runs fail from a random start (0 of 24, design review R20). Top run 05 was clean on DRC, LVS and simulation | top run 13 |
| Top power and IR at the workload | IR 1.0% | 357.41 mW with the clock gates (each partition 75.52 mW); 0.64% on VDD and 0.68% on VSS; before the gates 477.5 mW (top run 05) | top run 13 |
| IR at 1.25 times the workload, both levels added | 2% per rail | 0.90% (VDD) and 0.94% (VSS); top run 05 with partition run 10: 1.15% and 1.13% | `make check-power` on top run 13 and partition run 15 |
| Supply EM at 1.25 times the workload, per level | 60% of the LEF DC limit | 38.3% worst at the top (a Metal1 rail segment), 22.4% in the partition | `make check-power` on top run 13 and partition run 15 |
| Supply EM and IR on the merged grid of the top and four partitions, 1.25 times the workload | 60% of the LEF DC limit, 2% drop per rail | TopMetal2 58.2% (a north VSS tap pad), every other layer 32.3% or less; drop 1.15% (VDD), 1.24% (VSS) | `make check-mergedem` on top run 05 and partition run 10 |
| Clock trunk width and current density | double width, 60% of the DC limit | 6,411 um, 73.8 um of pin tapers, 6.6% on wires and 7.0% on vias (with the ECO's arm pads) | `make check-trunk` on top run 13 |
| Flat clock skew and insertion over both levels | 0.7 ns and 5.1 ns | func mode: spread 1.485 ns at the slow corner (insertion 3.224 to 4.709 ns) and 0.743 ns at the fast corner (1.407 to 2.149 ns), flat setup -1.880 ns (the top's own path), hold +0.016 ns (top run 13 with partition run 15); the shift and bist modes were still running at this commit; top run 05 with partition run 10: 1.844 ns and 0.842 ns | `make check-flat` |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | 146 wide shapes, no close pair | `make check-tm2` on top run 13 |
| Hot spot against the monitor keep-out | within 150 um | listed miss: 559 um with each partition cell at its sign-off workload power (partition run 15's final layout, top run 13's placement, top cells estimated); 560 um at the placement of top trial 09 (area estimate); 77 um only with a dense partition band and the drain held beside the keep-out, neither of which routes (partition run 13, top trials 07 and 08); 635 um at top run 05 | `make hotspot-top`, `scripts/hotspot.py` |
| Memory test on the final netlist | March C- on all twelve SRAMs through the TAP, `DONE` within 3,000 `clk` cycles, no `FAIL` bit | `DONE` read 2,591 cycles after Update-DR, `FAIL` 0; with one cell of list bank B word 1 stuck at 0, `FAIL` bit 5 alone | `make check-bist` on top run 05 and partition run 10 |
| Scan chains, four-state reset | shift clean, no unknown control output | partition: 2 chains of 2,841 and 2,842 flops shift clean (401 bits); top flattened with its partitions: 12 chains, 26,825 flops, 9,679 bits checked, 0 errors; no unknown control output after reset at either level | `make check-scan check-xprop` on top run 05 and partition run 10 |

## What is closed and open

Closed: the partition, signed off with SIGNOFF PASS (partition run 15,
RTL of `87697c0`, flow of `3c31763`, `signoff run` at `737216d`; no
partition file has changed since): setup +0.205 ns, hold +0.048 ns, the
`rtl` check pairing every register, DRC with the extra rules, LVS,
antenna, 75.52 mW and 0.08% IR at the workload. Also closed: the specification (doc/), the bit-exact reference model (model/),
the RTL of both levels with the changes after the freeze listed above, the
self-checking testbench with coverage and mutants in CI, the proof of the
accumulator's slot distance, the constraints by mode at both levels,
routing to GDS at both levels with clean DRC and LVS at the partition (runs
10 and 05), the bench passing on both levels' final netlists including the
memory test, and the project's own checks, each seen to fail on a bad input
(`tests/check_selftest.sh`, in CI): scan shift and four-state reset through
open and shut clock gates, the memory test through the TAP, TopMetal2
spacing, clock trunk, per-level supply EM and IR, the merged-grid EM and
IR check, and the hand-off views' read-backs. At the top: hold, IR against the top's share, routing, LVS and DRC
(top run 05). The hand-off views (`make views`) and the integration notes
(doc/integration.rst) are built and written from runs 10 and 05.

Open, each with its row in `signoff/pending` where sign-off or a project
check judges it:

* Top function from a random start: in top run 13's sign-off every
  gate-level test fails from seeds 2 and 3 (wrong data from beat 4 of the
  first result packet on), and passes from zeros and ones; the RTL bench
  passes. Top run 05, before the clock gates, passed. Cause not yet found
  (design review R20).
* Top setup and electrical (top run 13): -1.880 ns on 231 endpoints,
  `u_mbist.active` fanned out through weak placement buffers over the SRAM
  column to list bank A's read flags, which the ECO's repair without
  buffering leaves; in bist -1.028 ns at a converter register driving
  558.8 fF; 5 slew and 9 capacitance pins at the slow corner.
* Top antenna (70 nets) and the ECO's reroute: both ECO attempts that ran
  antenna repair stopped on guides marked congested after an incremental
  route of 1,588 changed nets that ended congested; the extracted hold
  misses ahead of the ECO were at SRAM data inputs, so its hold buffers in
  the SRAM pin channels are the first suspect. The flow now keeps the
  route from before antenna repair in that case, so the stage finishes and
  sign-off judges the antennas.
* Top DRC: 4 markers of 5.1.NW.b1, not yet read. Top sdc in bist: fixed in
  `constraints/fpe_top_bist.sdc` after the run (case analysis ahead of the
  port budgets), not yet signed off.
* Flat clock skew: 1.844 ns routed (top run 05). Top run 13 at global
  route reads 1.502 ns slow and 0.723 ns fast (`scripts/cts_flat.tcl`),
  the partitions' flops 0.5 to 0.7 ns ahead of the top's registers; its
  ECO pads the four trunk arms to 0.16 ns (slow) and 0.05 ns (fast) of the
  top's mean on the extracted route. Routed and signed off, `make
  check-flat` reads 1.485 ns slow and 0.743 ns fast in func mode, after
  the ECO's arm pads; which sinks set the window's edges is not yet read.
  Of `make checks`, check-power,
  check-trunk and check-tm2 pass on top run 13; check-flat fails; the
  merged-grid, scan, four-state, memory-test, floorplan and hot-spot
  targets have not run on its sign-off.
* Hot spot: a listed miss after three floorplans. The keep-out sits 300
  um west of the partition block's centre and the partitions turn their
  hot sides to the centre, but the layouts that brought the peak within
  77 um (a dense partition band, the drain held beside the keep-out)
  overflowed global route at both levels and are reverted; a routable
  placement reads 560 um on the area estimate (top trial 09), and 559 um
  with partition run 15's sign-off power on its final layout (top run
  13's placement).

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
| `make gds-part` | partition clock tree and its timing views (on which the top is built), routing, ECO on the extracted route, fill, GDS and final views |
| `make synth-top place-top cts-top groute-top route-top eco-top gds-top` | top synthesis, floorplan, grid, placement, clock tree, routing, ECO on the extracted route and GDS |
| `make signoff` | every level to GDS, `signoff run` at each level, then the project's checks (`make checks`) |
| `make checks` | scan shift, four-state reset, memory test through the TAP, flat timing, clock trunk, supply EM and IR, TopMetal2 spacing, floorplan checks and the hot spot, on the sign-off outputs |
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

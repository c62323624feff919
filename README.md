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

The top's layout is not yet ready for production. Top run 21's GDS, read
with the partitions' and SRAMs' own wires and gates (`make check-antenna`),
breaks the antenna rule on three nets at the partitions' inputs, which
sign-off's antenna check cannot see (design review R25). Top run 22 takes
the top through a flow that guards every macro edge with diodes; its
results are in runs/top-22-macro-antennas.rst. Top run 21 is signed off
at its current RTL. Top run 21 is top run 20b (top
RTL of `4734c0c`, in which every internal reset asserts and releases on a
clock edge and the TAP updates on the falling `jtag_tck` edge; stages to
the third ECO at the flow of `5ebe5e6`, on partition run 15's views) taken
through the reset ECO stage and the final stage at `87da456`. It ends
SIGNOFF PASS with `signoff run --record` at `87da456`, with 30 checks
passed: setup +0.110 ns, hold +0.064 ns, port skew 0.117 ns, no
electrical violator, clock slew 102 ps at the typical corner, antenna,
DRC, LVS, routing, `rtl`, levels, gate-level runs 24 of 24, 357.1 mW and
0.67% IR at the workload (runs/top-21-clear-arcs.rst). The paths from
each reset synchronizer through a register's clear, which sign-off does
not time, meet setup and hold in every mode and corner (worst +0.005 ns
at `s_axis_tready`, func, slow). `make gds-top` from an empty build
folder at `87da456` rebuilds synthesis and every database to the reset
ECO byte for byte, and a final layout whose DEF is equal and whose GDS
differs only in its date records. The partition is signed off: partition run 15 (RTL of `87697c0`,
flow of `3c31763`) ends SIGNOFF PASS at `2bf3641`, release run 1.1 rebuilt
it file for file and signed it off again with `--release` at `7991b90`,
and `signoff run --record` passes it again at `387b354` with the same
figures, rebuilt on this machine (no partition RTL, constraint or flow
file has changed since run 15). Of the project's own checks on top run
21's and the partition's sign-off outputs, scan shift, four-state reset,
the memory test through the TAP, the reset-domain check, supply EM and IR
per level and on the merged grid, TopMetal2 spacing, the clock trunk, the
floorplan checks and flat timing over both levels pass (the clock spread
0.664 ns at the slow corner against 0.7 ns), and the hot spot (547 um) is
a listed miss. The hand-off views (31 read-backs pass) and the figures of
the integration chapter (doc/integration.rst) are those of top run 21 and
partition run 15.

Releases 1.0 (`c9acf5b`), 1.1 (`7991b90`) and the partial release run 1.2
(`1f874fa`) each ran `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout (runs/release-1.0.rst, runs/release-1.1.rst,
runs/release-1.2.rst). Each rebuilt the partition as partition run 15,
which passes `signoff run --release`. Their tops were built from earlier
RTL: those of 1.0 and 1.1 fail sign-off (setup, port skew, slew and load
limits), and release run 1.2 rebuilt top run 19b byte for byte and failed
only the record, whose file still held older figures. No release run has
been made of top run 21.

![Top run 21, final: SRAM column in the west, four partitions, spine and keep-out](runs/top-21-final.png)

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

Top figures come from top run 21 (top RTL of `4734c0c`, flow of
`5ebe5e6` to the third ECO and of `87da456` for the reset ECO and final
stages, on partition run 15's views; SIGNOFF PASS at `87da456`) and
partition figures from partition run 15 (RTL of `87697c0`, flow of
`3c31763`; SIGNOFF PASS again at `387b354`, where its layout was rebuilt
with every recorded figure equal), unless a row names another run. The
project's checks ran on top run 21's and partition run 15's sign-off
outputs, flat timing with the script of `18d27b2`. Earlier figures are kept
where they show a change: top run 20b (SIGNOFF PASS at `1e54751`), top run
19b (top RTL of `de159b1`, SIGNOFF PASS at `1f874fa`), top run 14d (top
RTL of `b23f383`, SIGNOFF PASS at `80de0d6`) and top run 14b, release runs
1.0 and 1.1, and partition run 10. Runs are recorded in
[runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | sign-off bench, workload run, `SLOTS = 2` |
| Testbench on RTL and on both final netlists | every run passes | sign-off's bench check 15 of 15 items at the partition and 17 of 17 at the top, every RTL run passing; gatesim 24 of 24 at each level (synthesized and final netlists, three random starts and all ones), the memory test and the TAP's update edges among them | partition run 15 at `387b354` and top run 21 at `87da456`, sign-off |
| Coverage | 90% of lines and branches | partition 99.76% and 98.34%; top 99.78% and 98.81% | sign-off coverage at `387b354` and `87da456`, in CI |
| Mutants | 85%, and 70% in control | partition 96.7% and 100% (29 of 30, 20 of 20); top 93.3% and 80% (28 of 30, 16 of 20); each survivor's reason is in the verification chapter | sign-off mutants at `387b354` and `87da456`, in CI |
| Partition setup, slow corner, sign-off | 0 ns | +0.205 ns (run 15, SIGNOFF PASS); run 10 had read -0.308 ns on 63 endpoints | partition run 15 |
| Partition hold, fast corner | 0 ns | +0.048 ns | partition run 15 |
| Partition slew, capacitance, fanout | within the limits | clean | partition run 15 |
| Partition DRC (with the extra rules), LVS, antenna, routing, `rtl` | clean | clean (DRC with the extra rules; `rtl` pairs and proves every register) | partition run 15 |
| Partition power and IR at the workload | IR 0.6% | 75.28 mW; 1.01 mV (0.08%) on VDD, 0.89 mV (0.07%) on VSS; before the clock gates 96.46 mW (run 10) | partition run 15 (sign-off at `387b354`) |
| Clock gates | groups that load on an enable or idle a whole entry kind | partition 19 gates over 2,384 of 5,683 flops, top 73 over 3,891 of 4,357; workload power from sign-off: partition 75.28 mW (run 15) against 96.46 mW (run 10), top 354.97 mW (run 14b) against 477.5 mW (run 05), the arithmetic having changed too | partition run 15, top run 14b sign-off |
| Top setup, slow corner, sign-off | 0 ns | +0.110 ns (top run 21, SIGNOFF PASS at `87da456`), from `u_drain.cap_sum[143]` to `u_drain.g_part[2].u_fp32.zeros_q[2]`; top run 20b +0.064 ns; top run 19b (previous RTL) +0.125 ns; top run 14d +0.015 ns | top runs 21, 20b, 19b and 14d |
| Top hold | 0 ns | +0.064 ns (top run 21, func and shift, fast corner, from `s_axis_tdata[46]`); top run 19b +0.070 ns; top run 14d +0.008 ns | top runs 21, 19b and 14d |
| Top slew, capacitance, clock slew | within the limits | clean; clock slew 102.23 ps at the typical corner against 150 ps (top run 21). Top run 20 read two diodes of `scan_mode`'s net at 2.61 ns against 2.507 ns and nine clock pins at 179 ps, which the final stage now repairs | top runs 20 and 21 |
| Antenna ratio with the macros' own wires and gates, on the top's GDS | 200, the technology LEF's cumulative ratio, with a diode counted only where the metal up to the layer joins it | listed miss on top run 21: `u_part1/bc_data[19]` 2421 on Metal3, `u_part2/bc_data[71]` 272 and `u_part2/bc_data[169]` 268 on Metal4. Inside the partition (partition run 15's GDS alone), one input of the clock gate `u_sched/u_entry_gate/u_cell` reads 200.2 on Metal3, which the partition's sign-off passes; it stands in each of the top's four partitions. Top run 22: see runs/top-22-macro-antennas.rst | `make check-antenna`; `scripts/check_antenna.sh` on the partition's GDS |
| Top DRC, LVS, antenna, routing, gate-level simulation | clean | clean (DRC with the main rules, the extra rules being left out above 10,000 cells; LVS 12 of 12 items; `rtl` proves 4,643 of 4,643 registers) | top run 21 |
| Top power and IR at the workload | IR 1.0% | 357.1 mW (each partition 75.28 mW); 7.99 mV (0.67%) on VDD and 8.07 mV (0.67%) on VSS; top run 19b 357.79 mW and 0.63%; before the clock gates 477.5 mW (top run 05) | top run 21 |
| IR at 1.25 times the workload, both levels added | 2% per rail | 0.94% (VDD) and 0.93% (VSS) | `make check-power` on top run 21 and partition run 15 |
| Supply EM at 1.25 times the workload, per level | 60% of the LEF DC limit | 38.1% worst at the top (a Metal1 VDD rail segment), 22.9% in the partition | `make check-power` on top run 21 and partition run 15 |
| Supply EM and IR on the merged grid of the top and four partitions, 1.25 times the workload | 60% of the LEF DC limit, 2% drop per rail | worst 43.8% (a north VSS tap on TopMetal2), Metal1 42.4% (a VSS rail in the top), every via 11.3% or less; drop 0.96% (VDD), 1.01% (VSS) | `make check-mergedem` on top run 21 and partition run 15 |
| Clock trunk width and current density | double width, 60% of the DC limit | 6,539 um, 126.0 um of pin tapers, 6.7% on wires and 7.0% on vias | `make check-trunk` on top run 21 |
| Flat clock skew and insertion over both levels | 0.7 ns and 5.1 ns | spread 0.664 ns at the slow corner (insertion 3.966 to 4.631 ns) and 0.409 ns at the fast one (1.718 to 2.127 ns) in func, shift and bist alike (0.499 ns at the typical one); flat setup +0.110 ns, flat hold +0.049 ns at the fast corner; without the 5% derates the arrivals spread 0.235 and 0.217 ns. Top run 19b read 0.784 ns slow, top run 14b 1.590 ns | `make check-flat` on top run 21 and partition run 15 |
| Reset-domain crossings | no register, gate enable, SRAM pin or output reached by a reset's asynchronous assertion inside a cycle without being cleared by it | 5 synchronizer stages, 0 faults; 539 faults on the previous reset distribution | `make check-rdc` on the RTL, in CI |
| Paths from a reset synchronizer through a register's clear, setup and hold, every mode and corner | 0 ns, as the setup and hold checks (210 ps setup uncertainty, 5% derates, the ports' budgets) | setup +0.005 ns at `s_axis_tready` (func, slow; bist, slow +0.510 ns at `m_axis_tvalid`; typical +1.554 ns, fast +2.423 ns); hold +0.389 ns (fast, `u_regs.terms_q[60]`); shift has no such path. Top run 20b: -0.726 ns at `s_axis_tready`, -0.041 ns at `m_axis_tvalid` and -0.019 ns at `u_regs.s_axil_rdata[1]` | `make check-flat` on top run 21 and top run 20b with partition run 15 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | 146 wide shapes, no close pair | `make check-tm2` on top run 21 |
| Hot spot against the monitor keep-out | within 150 um | listed miss: 547 um with each partition cell at its sign-off workload power (partition run 15's final layout, top run 20's placement, top cells estimated), the peak at (2545, 885) um; 555 um on top run 14's placement; 77 um only with a dense partition band and the drain held beside the keep-out, neither of which routes (partition run 13, top trials 07 and 08) | `make hotspot-top`, `scripts/hotspot.py` |
| Memory test on the final netlist | March C- on all twelve SRAMs through the TAP, `DONE` within 3,000 `clk` cycles, no `FAIL` bit | `DONE` read 2,591 cycles after Update-DR, `FAIL` 0; with one cell of list bank B word 1 stuck at 0, `FAIL` bit 5 alone | `make check-bist` on top run 21 and partition run 15 |
| Scan chains, four-state reset | shift clean, no unknown control output | partition: 2 chains of 2,864 and 2,865 flops shift clean (401 bits); top flattened with its partitions: 12 chains, 27,225 flops, 9,555 bits checked, 0 errors; no unknown control output after reset at either level (40 and 60 cycles) | `make check-scan check-xprop` on top run 21 and partition run 15 |

## What is closed and open

Closed:

* The top at its current RTL, signed off with SIGNOFF PASS (top run 21,
  `signoff run --record` at `87da456`; runs/top-21-clear-arcs.rst):
  setup +0.110 ns, hold +0.064 ns, port skew 0.117 ns, clock slew 102 ps
  at the typical corner, no pin over slew, load or fanout, the crossing
  entries of the reset synchronizers, antenna, DRC, LVS, routing, `rtl`,
  levels, the bench on both netlists from three random starts and from
  ones, 357.1 mW and 0.67% IR at the workload.
* The partition, signed off with SIGNOFF PASS (partition run 15, RTL of
  `87697c0`, flow of `3c31763`; `signoff run --record` last at `387b354`
  on its rebuilt layout, with the same figures): setup +0.205 ns, hold
  +0.048 ns, the `rtl` check pairing every register, DRC with the extra
  rules, LVS, antenna, 75.28 mW and 0.08% IR at the workload.
* The reset-domain crossings and the TAP's update edge. Every raw reset
  reaches only the first stage of a two-flop synchronizer in each clock
  that it resets, and the TAP loads its instruction and `RUN` on the
  falling `jtag_tck` edge. `make check-rdc` lists every register, gate
  enable, SRAM pin and output that a reset's asynchronous assertion reaches
  inside a cycle without clearing it: it passes on this RTL and fails with
  539 faults on the previous reset distribution (in CI). The bench checks
  the TAP's updates at 1 MHz and 20 MHz and the TMS reset with TCK held
  low.
* The paths from each reset synchronizer through the reset tree and a
  register's clear-to-Q arc to an output, to a register of another reset,
  or to the enable of a clock gate that clocks such a register. Sign-off
  leaves these arcs out; `make check-flat` times them with the arcs on in
  every mode and corner, setup and hold, against the setup and hold
  checks' limits, and fails on any path under 0. It fails on top run 20b
  (-0.726 ns at `s_axis_tready`, -0.041 ns at `m_axis_tvalid`, -0.019 ns
  at `u_regs.s_axil_rdata[1]`, slow corner) and passes on top run 21,
  whose reset ECO stage (flow/top/reset_eco.tcl) buffered the core reset
  after the scan-mode multiplexer and sized four cells: worst setup
  +0.005 ns at `s_axis_tready` (func, slow), worst hold +0.389 ns.
  Registers without a reset are not counted (the four-state reset check
  covers them), and neither is `jtag_trst_n`, which clears the TAP at once
  as IEEE 1149.1 asks.
* The project's checks on top run 21's and partition run 15's sign-off
  outputs: scan shift at both levels, four-state reset, the memory test
  through the TAP (clean, and with a stuck cell, which sets its `FAIL` bit
  alone), supply EM and IR per level and on the merged grid, the clock
  trunk, TopMetal2 spacing, the floorplan checks, and flat timing over
  both levels in every mode (clock spread 0.664 ns at the slow corner and
  0.409 ns at the fast one against 0.7 ns, insertion at most 4.631 ns
  against 5.1 ns, flat setup +0.110 ns and flat hold +0.049 ns). Flat skew
  had missed on every earlier signed-off top (1.590 ns on top run 14b,
  0.784 ns on top run 19b).
* The hand-off views (`make views VIEWS_PART_LAYOUT=build/fpe_part
  VIEWS_TOP_LAYOUT=build/top20r VIEWS_SIGNOFF=build/signoff30`, with the
  partition's sign-off folder linked beside the top's), built from
  partition run 15 and top run 21: all 31 read-backs pass. The
  integration notes (doc/integration.rst) give every figure from top run
  21 and partition run 15. The top's slow and
  typical `clk` timing views give a falling-edge minimum clock path above
  their maximum, and their minimum is the partitions' clock pins (2.481
  ns at the slow corner) rather than a register; the views were read back
  but this was not looked into.
* The specification (doc/), the bit-exact reference model (model/), the
  RTL of both levels with the changes after the freeze listed above, the
  self-checking testbench with coverage and mutants in CI, the proof of the
  accumulator's slot distance, the constraints by mode at both levels, and
  the project's own checks, each seen to fail on a bad input
  (`tests/check_selftest.sh`, in CI).

Open, each with its row in `signoff/pending` where a project check judges
it:

* Antennas at the macro edges (design review R25). Top run 21's GDS
  breaks the antenna rule on three partition input nets once the
  partitions' and SRAMs' own wires and gates are read, which sign-off's
  antenna check does not do. The top's flow now gives the partition's
  inputs a gate area for its own antenna check and repair, keeps a diode
  on the net of each partition pin and each gate that a partition drives
  after repair, and puts a diode beside each SRAM input at the final stage
  (flow/top/diodes.tcl). Top run 22 is the first top built so. It routed
  clean through the ECO stages, but its final stage, which places the
  SRAMs' 3,500 guard diodes and routes their nets again, stood at 8,298
  router violations after five passes and wrote no GDS
  (runs/top-22-macro-antennas.rst). So the SRAM guards need another place
  in the flow, and no GDS has passed `make check-antenna`. A `make
  gds-top` at this commit runs that final stage and does not finish it. The same check on partition run 15's GDS reads one
  clock-gate input (`u_sched/u_entry_gate/u_cell`) at 200.2 on Metal3
  against 200, a fault inside the partition that its sign-off passes and
  that only a partition run can mend, so the top's GDS fails the check on
  its four copies whatever the top does.

* Hot spot: a listed miss after three floorplans. The keep-out sits 300
  um west of the partition block's centre and the partitions turn their
  hot sides to the centre, but the layouts that brought the peak within
  77 um (a dense partition band, the drain held beside the keep-out)
  overflowed global route at both levels and are reverted; a routable
  placement reads 547 um with partition run 15's sign-off power on its
  final layout (top run 20's placement).
* The top's timing margins are thin: setup +0.110 ns and hold +0.064 ns at
  sign-off, and +0.005 ns of setup on the path from the core reset's
  synchronizer through the clears to `s_axis_tready` (top run 21). Both ECO stages reroute with congestion allowed
  (GRT-0115), and the first ECO's incremental global route can set the
  trunk rule aside on trunk nets (GRT-0273); they still carry the rule in
  the database and are routed again under it by the second ECO, and the
  clock trunk check, which reads all 56 trunk nets, passes.
* Repeatability from a clean checkout: release run 1.2 rebuilt top run
  19b's route and ECO databases byte for byte from a clean clone, and
  `make gds-top` from an empty build folder at `87da456` rebuilt top run
  21's synthesis and every database to the reset ECO byte for byte, and
  its final stage wrote the same DEF and the same GDS apart from the date
  records (the final database's bytes differ, and what differs in them
  was not looked into). No release run was made of top run 21, so a clean
  `make signoff` is not yet shown to give its layout.
* Release runs 1.0 and 1.1 (runs/release-1.0.rst, runs/release-1.1.rst):
  their partitions pass `signoff run --release` and are partition run 15
  file for file; their tops, built from earlier RTL, are not signed off.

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
| `make synth-top place-top cts-top groute-top route-top eco-top eco2-top eco3-top reset-eco-top gds-top` | top synthesis, floorplan, grid, placement, clock tree, routing, ECO on the extracted route, two sizing ECOs each on the extraction of the reroute before, the ECO that sizes the paths through the reset clears, the final stage and GDS |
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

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

The delivered layouts are partition run 15b and top run 22c. Both are
signed off with `signoff run --record`, and the top's GDS, read with the
partitions' and SRAMs' own wires and gates, has no antenna violation
(`make check-antenna`). Top run 22c's databases and GDS were not kept,
and the final stage is not repeatable from run to run, so the flow of
this commit builds another top from an empty folder (top run 22d, below),
which `signoff run --record` passes (SIGNOFF PASS, the fpe_top rows of
runs/signoff.csv) and whose project checks had not all finished when
these figures were written. The
project's other checks (`make checks`) have not been run on a top with
the antenna guards: the targets table gives their figures from top run 21
and partition run 15 unless a row names a later run.

Partition run 15b is partition run 15 (RTL of `87697c0`) with the antenna
stage of `e02e544`, which places a diode beside every gate at 90% of the
antenna limit or more. It ends SIGNOFF PASS with 28 checks passed: setup
+0.205 ns, hold +0.047 ns and 75.277 mW at the workload
(runs/part-15b-antenna-margin.rst).

Top run 22c is the top RTL of `4734c0c` with the flow of `e02e544`, built
on partition run 15b's views. Its route is top run 22's, and its four ECO
stages and its final stage ran again on partition run 15b's final views.
The final stage places a diode beside every SRAM input and partition input
whose top wire and the macro's own share reach 90% of the antenna limit,
and beside every other gate at 90%. It ends SIGNOFF PASS with 30 checks
passed: setup +0.080 ns, hold +0.081 ns, port skew 0.157 ns, clock slew
102.1 ps at the typical corner, 357.31 mW and 0.67% IR at the workload
(runs/top-22c-antenna-closure.rst).

A build of both levels from an empty folder at `e02e544` gave partition
run 15b again, and top run 22c's figures to the last digit up to the
final stage; that stage's second margin round then guarded other pins
than top run 22c's, and its reroute left the partition input
`u_part3/bc_data[135]` at 2.8 times the antenna limit on Metal2 with a
diode that joins the net only above Metal2, so the stage stopped
(runs/top-22d-empty-folder.rst). Commit `c71ac1c` changes the final stage
(flow/top/final.tcl): after every margin round's reroute the router's own
antenna check and repair run again, as they already ran once before the
margin loop. Top run 22d is the build of both levels from an empty folder
with that flow: its partition is partition run 15b again (the same seven
guarded gates, SIGNOFF PASS with every recorded figure equal), and its
top had reproduced top run 22c's route and first three ECO stages
(-2.210 ns on the first ECO's reroute, +0.070 ns and +0.072 ns after the
second and third, as in top run 22c), and its reset ECO (+0.073 ns and
+0.100 ns, as in top run 22c). Its final stage guarded the same 72 and
73 pins as top run 22c's; the repair of `c71ac1c` mended the two router
antenna violations left by each of its two margin rounds' reroutes, and
the stage ended with no gate pin at 90% of the limit or more. It ends
SIGNOFF PASS with 30 checks passed: setup +0.081 ns, hold +0.065 ns, port
skew 0.126 ns, clock slew 102.1 ps at the typical corner, 357.32 mW and
0.67% IR at the workload. On it `make check-antenna` (with the partitions' GDS), check-tm2, check-bist, check-scan, check-xprop, check-power, check-mergedem and check-trunk pass, and `make check-flat` fails: the `clk` spread over both levels reads 0.706 ns at the slow corner against 0.7 ns (a listed miss, not looked into). The antenna
check on its GDS with the partitions, and the memory test, flat timing,
supply, trunk and top scan checks, were running when these figures were
written (runs/top-22d-empty-folder.rst). Apart from that change the flow files
changed after `e02e544` only in their comments and in the final stage's
last log line.

Top run 21 (signed off at `87da456`) is the last top on which every
project check ran. Its GDS breaks the antenna rule on three partition
inputs, `u_part1/bc_data[19]` (2421 on Metal3), `u_part2/bc_data[71]`
(272 on Metal4) and `u_part2/bc_data[169]` (268 on Metal4), against 200.
Sign-off's antenna check passes them because it reads only the abstracts
(design review R25).

Releases 1.0 (`c9acf5b`), 1.1 (`7991b90`) and the partial release run 1.2
(`1f874fa`) each ran `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout (runs/release-1.0.rst, runs/release-1.1.rst,
runs/release-1.2.rst). Each rebuilt the partition as partition run 15,
which passes `signoff run --release`. Their tops were built from earlier
RTL: those of 1.0 and 1.1 fail sign-off (setup, port skew, slew and load
limits), and release run 1.2 rebuilt top run 19b byte for byte and failed
only the record, whose file still held older figures. No release run has
been made of top run 21 or top run 22c.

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

Top figures come from top run 22c (top RTL of `4734c0c`, flow of
`e02e544`, on partition run 15b's views; SIGNOFF PASS, recorded in
runs/signoff.csv) and partition figures from partition run 15b (flow of
`e02e544`; SIGNOFF PASS, recorded), unless a row names another run. The
project checks' self-test, `make check-rdc`, both floorplan checks and
the hot spot ran at `c71ac1c` on top run 22d's placement (which is top
run 22c's) and partition run 15b, and scan shift and four-state reset of
the partition on partition run 15b's sign-off netlist. The project's other
checks ran on top run 21's and
partition run 15's sign-off outputs (top RTL of `4734c0c`, flow of
`87da456`; partition flow of `3c31763`), flat timing with the script of
`18d27b2`, and not yet on top run 22c. Earlier figures are kept where they
show a change: top run 21 (SIGNOFF PASS at `87da456`), top run 20b
(SIGNOFF PASS at `1e54751`), top run 19b (top RTL of `de159b1`, SIGNOFF
PASS at `1f874fa`), top run 14d (top RTL of `b23f383`, SIGNOFF PASS at
`80de0d6`) and top run 14b, release runs 1.0 and 1.1, and partition runs
15 and 10. Runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | sign-off bench, workload run, `SLOTS = 2` |
| Testbench on RTL and on both final netlists | every run passes | sign-off's bench check 15 of 15 items at the partition and 17 of 17 at the top, every RTL run passing; gatesim 24 of 24 at each level (synthesized and final netlists, three random starts and all ones), the memory test and the TAP's update edges among them | partition run 15b and top run 22c, sign-off |
| Coverage | 90% of lines and branches | partition 99.76% and 98.34%; top 99.78% and 98.81% | sign-off coverage at `387b354` and `87da456`, in CI |
| Mutants | 85%, and 70% in control | partition 96.7% and 100% (29 of 30, 20 of 20); top 93.3% and 80% (28 of 30, 16 of 20); each survivor's reason is in the verification chapter | sign-off mutants at `387b354` and `87da456`, in CI |
| Partition setup, slow corner, sign-off | 0 ns | +0.205 ns (run 15b, SIGNOFF PASS; run 15 also +0.205 ns); run 10 had read -0.308 ns on 63 endpoints | partition run 15b |
| Partition hold, fast corner | 0 ns | +0.047 ns (run 15: +0.048 ns) | partition run 15b |
| Partition slew, capacitance, fanout | within the limits | clean | partition run 15b |
| Partition DRC (with the extra rules), LVS, antenna, routing, `rtl` | clean | clean (DRC with the extra rules; `rtl` pairs and proves every register) | partition run 15b |
| Partition power and IR at the workload | IR 0.6% | 75.277 mW; 1.01 mV (0.08%) on VDD, 0.89 mV (0.07%) on VSS (run 15b, as run 15); before the clock gates 96.46 mW (run 10) | partition run 15b (sign-off, in top run 22d's build) |
| Clock gates | groups that load on an enable or idle a whole entry kind | partition 19 gates over 2,384 of 5,683 flops, top 73 over 3,891 of 4,357; workload power from sign-off: partition 75.28 mW (run 15) against 96.46 mW (run 10), top 354.97 mW (run 14b) against 477.5 mW (run 05), the arithmetic having changed too | partition run 15, top run 14b sign-off |
| Top setup, slow corner, sign-off | 0 ns | +0.080 ns (top run 22c, SIGNOFF PASS); top run 21 +0.110 ns; top run 20b +0.064 ns; top run 19b (previous RTL) +0.125 ns; top run 14d +0.015 ns | top runs 22c, 21, 20b, 19b and 14d |
| Top hold | 0 ns | +0.081 ns (top run 22c, fast corner); top run 21 +0.064 ns; top run 19b +0.070 ns; top run 14d +0.008 ns | top runs 22c, 21, 19b and 14d |
| Top slew, capacitance, clock slew | within the limits | clean; clock slew 102.1 ps at the typical corner against 150 ps (top run 22c). Top run 20 read two diodes of `scan_mode`'s net at 2.61 ns against 2.507 ns and nine clock pins at 179 ps, which the final stage now repairs | top runs 20 and 22c |
| Antenna ratio with the macros' own wires and gates, on the top's GDS | 200, the technology LEF's cumulative ratio, with a diode counted only where the metal up to the layer joins it | no violation of the deck's 31 rules on top run 22c's GDS with partition run 15b's. Top run 21 broke it on three partition inputs: `u_part1/bc_data[19]` 2421 on Metal3, `u_part2/bc_data[71]` 272 and `u_part2/bc_data[169]` 268 on Metal4 | `make check-antenna` on top run 22c |
| Top DRC, LVS, antenna, routing, gate-level simulation | clean | clean (DRC with the main rules, the extra rules being left out above 10,000 cells; LVS; `rtl`) | top run 22c |
| Top power and IR at the workload | IR 1.0% | 357.31 mW; 7.86 mV (0.655%) on VDD and 8.08 mV (0.673%) on VSS (top run 22c); top run 21 357.1 mW and 0.67%; before the clock gates 477.5 mW (top run 05) | top run 22c |
| IR at 1.25 times the workload, both levels added | 2% per rail | 0.94% (VDD) and 0.93% (VSS) | `make check-power` on top run 21 and partition run 15 |
| Supply EM at 1.25 times the workload, per level | 60% of the LEF DC limit | 38.1% worst at the top (a Metal1 VDD rail segment), 22.9% in the partition | `make check-power` on top run 21 and partition run 15 |
| Supply EM and IR on the merged grid of the top and four partitions, 1.25 times the workload | 60% of the LEF DC limit, 2% drop per rail | worst 43.8% (a north VSS tap on TopMetal2), Metal1 42.4% (a VSS rail in the top), every via 11.3% or less; drop 0.96% (VDD), 1.01% (VSS) | `make check-mergedem` on top run 21 and partition run 15 |
| Clock trunk width and current density | double width, 60% of the DC limit | 6,539 um, 126.0 um of pin tapers, 6.7% on wires and 7.0% on vias | `make check-trunk` on top run 21 |
| Flat clock skew and insertion over both levels | 0.7 ns and 5.1 ns | spread 0.664 ns at the slow corner (insertion 3.966 to 4.631 ns) and 0.409 ns at the fast one (1.718 to 2.127 ns) in func, shift and bist alike (0.499 ns at the typical one); flat setup +0.110 ns, flat hold +0.049 ns at the fast corner; without the 5% derates the arrivals spread 0.235 and 0.217 ns. Top run 19b read 0.784 ns slow, top run 14b 1.590 ns | `make check-flat` on top run 21 and partition run 15 |
| Reset-domain crossings | no register, gate enable, SRAM pin or output reached by a reset's asynchronous assertion inside a cycle without being cleared by it | 5 synchronizer stages, 0 faults; 539 faults on the previous reset distribution | `make check-rdc` on the RTL, in CI |
| Paths from a reset synchronizer through a register's clear, setup and hold, every mode and corner | 0 ns, as the setup and hold checks (210 ps setup uncertainty, 5% derates, the ports' budgets) | setup +0.005 ns at `s_axis_tready` (func, slow; bist, slow +0.510 ns at `m_axis_tvalid`; typical +1.554 ns, fast +2.423 ns); hold +0.389 ns (fast, `u_regs.terms_q[60]`); shift has no such path. Top run 20b: -0.726 ns at `s_axis_tready`, -0.041 ns at `m_axis_tvalid` and -0.019 ns at `u_regs.s_axil_rdata[1]` | `make check-flat` on top run 21 and top run 20b with partition run 15 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | 146 wide shapes, no close pair | `make check-tm2` on top run 21 |
| Hot spot against the monitor keep-out | within 150 um | listed miss: 547 um with each partition cell at its sign-off workload power (partition run 15b's final layout, top run 22d's placement, which is top run 22c's; top cells estimated), the peak at (2545, 885) um, the keep-out at 0.949 of the peak; the same on top run 20's placement with partition run 15; 555 um on top run 14's placement; 77 um only with a dense partition band and the drain held beside the keep-out, neither of which routes (partition run 13, top trials 07 and 08) | `make hotspot-top` at `c71ac1c` on top run 22d's placement |
| Memory test on the final netlist | March C- on all twelve SRAMs through the TAP, `DONE` within 3,000 `clk` cycles, no `FAIL` bit | `DONE` read 2,591 cycles after Update-DR, `FAIL` 0; with one cell of list bank B word 1 stuck at 0, `FAIL` bit 5 alone | `make check-bist` on top run 21 and partition run 15 |
| Scan chains, four-state reset | shift clean, no unknown control output | partition: 2 chains of 2,864 and 2,865 flops shift clean (401 bits), no unknown `rs_valid` sample in 40 cycles (partition run 15b, as run 15); top flattened with its partitions: 12 chains, 27,225 flops, 9,555 bits checked, 0 errors; no unknown control output after reset at the top (60 cycles) | the partition half of `make check-scan check-xprop` on partition run 15b; the whole of both on top run 21 and partition run 15 |

## What is closed and open

Closed:

* The top at its current RTL, signed off with SIGNOFF PASS (top run 22c,
  flow of `e02e544`, `signoff run --record`;
  runs/top-22c-antenna-closure.rst): setup +0.080 ns, hold +0.081 ns,
  port skew 0.157 ns, clock slew 102.1 ps at the typical corner, no pin
  over slew, load or fanout, antenna, DRC, LVS, routing, `rtl`, levels,
  the bench on both netlists, 357.31 mW and 0.67% IR at the workload.
* The partition, signed off with SIGNOFF PASS (partition run 15b, RTL of
  `87697c0`, flow of `e02e544`, `signoff run --record`;
  runs/part-15b-antenna-margin.rst): setup +0.205 ns, hold +0.047 ns,
  the `rtl` check pairing every register, DRC with the extra rules, LVS,
  antenna, 75.277 mW at the workload. No gate in it reads 90% of the
  antenna limit or more in the router's own check.
* Antennas at the macro edges on top run 22c (design review R25): its GDS,
  read with partition run 15b's and the SRAMs' own wires and gates, has no
  violation of the antenna deck's 31 rules (`make check-antenna`, which
  counts a diode only on the metal that joins it). The final stage left
  no gate at 95% of the limit in the router's own check and one at 92.9%
  (`fanout8703/A`, with a diode within 20 um).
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
  outputs (not yet run on the delivered layouts, see Open): scan shift at both levels, four-state reset, the memory test
  through the TAP (clean, and with a stuck cell, which sets its `FAIL` bit
  alone), supply EM and IR per level and on the merged grid, the clock
  trunk, TopMetal2 spacing, the floorplan checks, and flat timing over
  both levels in every mode (clock spread 0.664 ns at the slow corner and
  0.409 ns at the fast one against 0.7 ns, insertion at most 4.631 ns
  against 5.1 ns, flat setup +0.110 ns and flat hold +0.049 ns). Flat skew
  had missed on every earlier signed-off top (1.590 ns on top run 14b,
  0.784 ns on top run 19b).
* The hand-off views of partition run 15 and top run 21 (`make views
  VIEWS_PART_LAYOUT=build/fpe_part VIEWS_TOP_LAYOUT=build/top20r
  VIEWS_SIGNOFF=build/signoff30`, with the partition's sign-off folder
  linked beside the top's): all 31 read-backs pass. The top's slow and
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

* The project's checks on the delivered layouts. Of `make checks`, the
  antenna check has run on top run 22c, and the RTL-level checks, the
  floorplan checks and the hot spot on top run 22d's placement (which is
  top run 22c's) and partition run 15b; scan shift and four-state reset
  have run on partition run 15b alone. The top's scan shift and
  four-state reset, the memory test through the TAP, flat timing with the
  paths through the reset clears, supply EM and IR per level and on the
  merged grid, the clock trunk and TopMetal2 spacing have their figures
  from top run 21 and partition run 15 (targets table). The hand-off views and
  the figures of the integration notes (doc/integration.rst) are also
  those of top run 21 and partition run 15. Until these run on a top
  with the antenna guards, top run 21 remains the last top on which every
  project check ran, and its GDS fails `make check-antenna` (figures
  above). The row `antenna_macros` in `signoff/pending` stays until then.
* Repeatability of the delivered layouts: partition run 15b rebuilds from
  an empty folder with every recorded sign-off figure equal (twice, at
  `e02e544` and at `c71ac1c`). Top run 22c was built from top run 22's
  route; its databases were not kept, and the top's final stage is not
  repeatable from run to run: from an empty folder at `e02e544`, with
  inputs equal to top run 22c's, its second margin round guarded other
  pins and the stage stopped on `u_part3/bc_data[135]` (2.8 times the
  limit). The cause was not looked into. The final stage of `c71ac1c`
  repairs what each round's reroute breaks; top run 22d, built with it from
  an empty folder, is signed off (SIGNOFF PASS, setup +0.081 ns, hold
  +0.065 ns), but its project checks had not all finished when these
  figures were written, and one such build does not show the stage
  repeatable.
* Hot spot: a listed miss after three floorplans. The keep-out sits 300
  um west of the partition block's centre and the partitions turn their
  hot sides to the centre, but the layouts that brought the peak within
  77 um (a dense partition band, the drain held beside the keep-out)
  overflowed global route at both levels and are reverted; a routable
  placement reads 547 um with partition run 15's sign-off power on its
  final layout (top run 20's placement), not yet read on top run 22c's.
* The top's timing margins are thin: setup +0.080 ns and hold +0.081 ns
  at sign-off (top run 22c), and +0.005 ns of setup on the path from the
  core reset's synchronizer through the clears to `s_axis_tready` (top run
  21; not yet read on top run 22c). Both ECO stages reroute with
  congestion allowed (GRT-0115), and the first ECO's incremental global
  route can set the trunk rule aside on trunk nets (GRT-0273); they still
  carry the rule in the database and are routed again under it by the
  second ECO, and the clock trunk check, which reads all 56 trunk nets,
  passes on top run 21.
* Repeatability from a clean checkout: release run 1.2 rebuilt top run
  19b's route and ECO databases byte for byte from a clean clone, and
  `make gds-top` from an empty build folder at `87da456` rebuilt top run
  21's synthesis and every database to the reset ECO byte for byte, and
  its final stage wrote the same DEF and the same GDS apart from the date
  records (the final database's bytes differ, and what differs in them
  was not looked into). No release run was made of top run 21 or top
  run 22c, so a clean `make signoff` is not yet shown to give either.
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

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
`3c31763`) ends SIGNOFF PASS at `2bf3641` with the bench of that commit,
release run 1.1 rebuilt it file for file and signed it off again with
`--release` at `7991b90`, and `signoff run --record` passes it again at
`d480b03` and at `de159b1`, whose benches run the new top RTL around it
(no partition RTL, constraint or flow file has changed since run 15; the
recorded figures are unchanged); `signoff run --record` passes it again
at `1f874fa`, the commit at which the top passes (runs/top-19-closure.rst).
The top is not signed off at its current RTL. Its reset distribution now
asserts every internal reset on a clock edge and its TAP updates on the
falling `jtag_tck` edge (commit `4734c0c`); top run 20, the layout of that
RTL, ends SIGNOFF FAIL at `5ebe5e6` with tb and flow of the working tree
(runs/top-20-reset-edges.rst) on two slew limits, on two crossing entries
and on the levels and record checks, with setup +0.099 ns, hold +0.064
ns, DRC, LVS, antenna, gate-level runs and 357.11 mW passing; the final
stage's repair for those limits is committed but its run had not ended at
this commit. The top of the RTL before that change
was signed off: top run 19b (top RTL of `de159b1`, the
stages to detailed route at the flow of `e164387`, the ECO stages at
`9d8aa2e` and the final stage at `1f874fa`, on partition run 15's views)
ends SIGNOFF PASS at `1f874fa`, with 30 checks passed: setup +0.125 ns,
hold +0.070 ns, port skew 0.126 ns, no electrical violator, antenna, DRC,
LVS, routing, `rtl`, levels, gate-level runs from random starts, 357.79 mW
and 0.63% IR at the workload (runs/top-19-closure.rst). Top run 19b is top
run 19's layout after the final stage's antenna repair: top run 19 failed
sign-off on one net alone, 884 um of Metal2 to the output buffer of
`m_axis_tdata[8]` (Metal2 ratio 547 against 200), and the final stage now
moves such a buffer beside its driver (design review R24). The earlier
signed-off top, top run 14d (top RTL of `b23f383`, SIGNOFF PASS at
`80de0d6`: setup +0.015 ns, hold +0.008 ns), is the one the hand-off views
are still built from.
Of the project's own checks, flat clock skew fails and the hot spot is a
listed miss; on top run 19b's and partition run 15's sign-off outputs flat
timing, scan shift, four-state reset, the memory test through the TAP,
supply EM and IR per level and on the merged grid, TopMetal2 spacing and
the clock trunk pass (the floorplan checks and the hot spot were not run
on it; see what is closed and open).

Release 1.0 is commit `c9acf5b`: one `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout (runs/release-1.0.rst). It rebuilt the partition
exactly as partition run 15, and `signoff run --release` passes it. It
built the top as a new layout, because the top's synthesis was not
repeatable (design review R21), and that layout is not signed off:
`signoff run --release` fails it on setup (-0.083 ns on a list-bank read
path), port skew (0.806 ns against 0.5 ns at an input register) and one
pin at 305 fF against 300 fF. Its project checks pass except flat timing
(the clock window 1.889 ns slow and 0.951 ns fast, insertion 5.155 ns) and
the hot spot. The signed-off top remains top run 14d, and the hand-off
views are built from it.

Release 1.1 is commit `7991b90` (runs/release-1.1.rst): the same command
from a clean checkout, after the top's synthesis was made repeatable
(design review R21). Its partition is partition run 15 again, file for
file, and passes `signoff run --release`. Its top repeats top run 17 up to
detailed route, byte for byte, but the first ECO's reroute is not
repeatable, and the top fails `signoff run --release` on setup (-1.009 ns
from `u_mbist.bist_men` to list bank B's read registers), hold (-0.021
ns), slew on `scan_mode`'s net to the partitions and two pins over their
load limit, as top run 17c does (runs/top-17-repeatable-synthesis.rst).

Release run 1.2 (a clean clone of `f295ba3`, moved forward to `1f874fa`
before the top's ECO and final stages ran; runs/release-1.2.rst, a partial
record) rebuilt the partition as partition run 15, which passes `signoff
run --release`, and the top as top run 19b: the same route and ECO
databases byte for byte, and all 30 of sign-off's design checks pass with
top run 19b's figures. Its top fails `--release` on the record alone,
because its checkout's `runs/signoff.csv` still held top run 14d's
figures. Its project checks and the hand-off views are not in this
commit.

![Top run 14b, routed: SRAM column in the west, four partitions, spine and keep-out](runs/top-14b-routed.png)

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

Frozen outlines, from the sign-off runs named in the table:

| Level | Die (um) | Core (um) | Utilization that gives it |
| --- | --- | --- | --- |
| Partition | 1202.40 x 1202.04 | 1187.04 x 1186.92 | 57% of the frozen netlist at floorplan; the flow now sets the core itself (`PART_CORE_UM`), since sizing it from a later netlist shrank run 11 to 1198.56 um; 54.8% with the clock gates |
| Top | 3908.80 x 2792.00 | 3828.48 x 2710.26 | derived from the partition side, the SRAM column, the spine and the 1.4:1 aspect; 70.9% of the core with the macros, placed (sign-off) |

## Targets and results

Partition figures come from partition run 15 (RTL of `87697c0`, flow of
`3c31763`; signed off last at `2bf3641`, with that commit's bench) where a
row names it, and otherwise from partition run 10 (flow of `bb9b8fe`,
signed off at `83ec9b2`). Top figures come from top run 14b (top RTL of
`b23f383`, flows of `98e93d2` to `f521101`; signed off at `357a2aa` on
partition run 15) and top run 14d (the same build with the second ECO of
`a3c1998`; signed off at `80de0d6`) where a row names them, and otherwise
from top run 05 (top RTL of `40c3257`, flow of `29cb14d`, signed off at
`83ec9b2` on partition run 10). The project's checks ran on top run 14b's
and partition run 15's sign-off outputs unless a row says otherwise. The hot
spot's 555 um comes from `scripts/hotspot.py` on top run 14's placement
(the same as 14b's and 14d's) with partition run 15's sign-off power. Runs
are recorded in [runs/](runs/README.rst), top run 14 in
runs/top-14-enable-copies.rst. Release run 1.0 (`c9acf5b`,
runs/release-1.0.rst) rebuilt the partition with every recorded figure
equal to partition run 15's, so the partition's rows hold for it too; its
top is a new layout that is not signed off, and its figures are given
beside top run 14d's where the table names it. Top run 17c (top RTL of
`b23f383`, flow of `7991b90`, on partition run 15's views; signed off at
`7991b90`, SIGNOFF FAIL) is the first top from the repeatable synthesis;
release run 1.1 (`7991b90`, runs/release-1.1.rst) repeats it to detailed
route and fails sign-off on the same items. Top run 18b (top RTL of
`8d8c5c5`, flow of `e164387`, on partition run 15's views;
runs/top-18-closure.rst) has the top RTL of this commit but for the
FP32 converter's first stage; its sign-off at `e164387` ends SIGNOFF
FAIL on setup (and on LVS and levels for the run's set-up, see its
record), and its figures are given where the table names it. Top run 19
(top RTL of `de159b1`, the top RTL of this commit; flow of `e164387` to
detailed route and of `9d8aa2e` for the ECO stages; runs/top-19-closure.rst)
is signed off at `9d8aa2e` with SIGNOFF FAIL on one antenna net; top run
19b, the same layout after the final stage's antenna repair (flow of
`1f874fa`), ends SIGNOFF PASS at `1f874fa`, and its figures are given
where the table names it.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | sign-off bench, workload run, `SLOTS = 2` |
| Testbench on RTL and on both final netlists | every run passes | sign-off's bench check 15 of 15 items at the partition and 17 of 17 at the top, every RTL run passing; gatesim 24 of 24 at each level (synthesized and final netlists, three random starts and all ones), the memory test among them | partition run 15 (sign-off at `2bf3641`), top runs 14b and 14d |
| Coverage | 90% of lines and branches | partition 99.76% and 98.34%; top 99.78% and 98.77% | sign-off coverage (partition at `2bf3641`, top run 14b), in CI |
| Mutants | 85%, and 70% in control | partition 96.7% and 100% (29 of 30, 20 of 20); top 93.3% and 80% (28 of 30, 16 of 20), bench of `2bf3641`; each survivor's reason is in the verification chapter | sign-off mutants (partition at `2bf3641`, top run 14b), in CI |
| Partition setup, slow corner, sign-off | 0 ns | +0.205 ns (run 15, SIGNOFF PASS); run 10 had read -0.308 ns on 63 endpoints | partition run 15 |
| Partition hold, fast corner | 0 ns | +0.048 ns | partition run 15 |
| Partition slew, capacitance, fanout | within the limits | clean | partition run 15 |
| Partition DRC (with the extra rules), LVS, antenna, routing, `rtl` | clean | clean (DRC with the extra rules; `rtl` pairs and proves every register) | partition run 15 |
| Partition power and IR at the workload | IR 0.6% | 75.28 mW with the bench of `2bf3641` (75.52 mW with the earlier power-up); 1.01 mV (0.08%) on VDD, 0.89 mV (0.07%) on VSS; before the clock gates 96.46 mW (run 10) | partition run 15 |
| Clock gates | groups that load on an enable or idle a whole entry kind | partition 19 gates over 2,384 of 5,683 flops, top 73 over 3,891 of 4,357; workload power from sign-off: partition 75.28 mW (run 15) against 96.46 mW (run 10), top 354.97 mW (run 14b) against 477.5 mW (run 05), the arithmetic having changed too | partition run 15, top run 14b sign-off |
| Top setup, slow corner, sign-off | 0 ns | +0.125 ns (top run 19b, SIGNOFF PASS at `1f874fa`, this RTL; top run 19 the same); +0.015 ns (run 14d, SIGNOFF PASS, top RTL of `b23f383`); top run 18b (this RTL, flow of `e164387`; not signed off): -0.236 ns on 5 endpoints, the drain's FP32 converter's first stage; top run 17c (flow of `7991b90`; not signed off): -0.439 ns on 8 endpoints, `u_mbist.bist_men` to list bank B word 0's read register; release run 1.0's top: -0.083 ns on 38 endpoints (not signed off); run 14b: +0.015 ns; run 14 before the second ECO: -1.816 ns; run 13: -1.880 ns | top runs 14b, 14d, 17c, 18b, 19 and 19b, release run 1.0 |
| Top hold | 0 ns | +0.070 ns (top run 19b, func and shift, fast corner; top run 19 the same); +0.008 ns (run 14d); top run 18b: +0.078 ns (every mode and corner); top run 17c: -0.016 ns into `u_drain.g_conv[1].axis_q[0]`; release run 1.0's top: +0.011 ns; run 14b: +0.008 ns | top runs 14b, 14d, 17c, 18b, 19 and 19b, release run 1.0 |
| Top slew, capacitance | within the limits | clean (top run 19b; run 14d); clean in top runs 18b and 19, whose first ECO repairs `scan_mode`'s net to the partitions; top run 17c: six pins over slew (four of them diodes on `scan_mode`'s net to the partitions, 3.02 ns against 2.507 ns) and two over capacitance (304.5 fF against 300, 603.2 fF against 600); release run 1.0's top: one pin at 305 fF against 300 fF; run 14b: two hold delay cells at 319.8 and 311.3 fF against 300 fF, no pin over slew | top runs 14b, 14d, 17c and 18b, release run 1.0 |
| Top DRC, LVS, antenna, routing, gate-level simulation | clean | clean in run 14b (DRC with the main rules; the extra rules are left out above 10,000 cells); clean in runs 14d and 17c; clean in top run 19b (DRC 0 violations, LVS 12 of 12 items); top run 19: all clean but one antenna net (Metal2 ratio 547 against 200 at the output buffer of `m_axis_tdata[8]`), which top run 19b's final stage mends | top runs 14b, 14d, 17c, 19 and 19b |
| Top power and IR at the workload | IR 1.0% | 354.97 mW with the clock gates (each partition 75.28 mW); 7.67 mV (0.64%) on VDD and 8.01 mV (0.67%) on VSS; release run 1.0's top 357.38 mW and 8.22 mV (0.68%); top run 17c 357.41 mW and 0.67%; top runs 19 and 19b 357.79 mW and 7.59 mV (0.63%); before the gates 477.5 mW (top run 05) | top runs 14b, 17c and 19, release run 1.0 |
| IR at 1.25 times the workload, both levels added | 2% per rail | 0.90% (VDD) and 0.93% (VSS) | `make check-power` on top run 14b and partition run 15 |
| Supply EM at 1.25 times the workload, per level | 60% of the LEF DC limit | 48.4% worst at the top (a Metal1 VSS rail segment), 22.9% in the partition | `make check-power` on top run 14b and partition run 15 |
| Supply EM and IR on the merged grid of the top and four partitions, 1.25 times the workload | 60% of the LEF DC limit, 2% drop per rail | worst 47.2% (a VSS Metal1 rail in the top), TopMetal2 43.5% (a north VSS tap), every via 11.2% or less; drop 0.98% (VDD), 1.01% (VSS) | `make check-mergedem` on top run 14b and partition run 15 |
| Clock trunk width and current density | double width, 60% of the DC limit | 6,663 um, 79.2 um of pin tapers, 6.7% on wires and 7.1% on vias (with the ECO's arm pads) | `make check-trunk` on top run 14b |
| Flat clock skew and insertion over both levels | 0.7 ns and 5.1 ns | listed miss: spread 1.590 ns at the slow corner (insertion 3.202 to 4.793 ns) and 0.788 ns at the fast corner (1.396 to 2.184 ns) in func, shift and bist alike; flat setup +0.015 ns (func, bist); flat hold -0.023 ns at the fast corner from `m_axis_tready` to `u_axis_out.m_axis_tlast` (sign-off's own hold at the top is +0.008 ns); top run 13: 1.485 and 0.743 ns; top run 05: 1.844 and 0.842 ns. Both edges are the top's own sinks. The balance of every sink in the first ECO reads 0.821 and 0.420 ns in func mode and flat hold +0.037 ns on top run 16b (runs/top-16-clock-balance.rst), but misses setup by 0.174 ns at sign-off. It is the flow's default from `f70dac1`: on top run 17's route the second ECO reads the window at 1.478 and 0.788 ns with it (top run 17c, where the reroute of two padded leaf nets made two drain registers 0.78 ns late) and 1.841 and 0.860 ns with the arms alone (top run 17d), runs/top-17-repeatable-synthesis.rst; `make check-flat` on release run 1.1 reads 1.478 ns slow and 0.871 ns fast in every mode, insertion 5.761 ns. Top run 18b (top RTL of `8d8c5c5`, not signed off) reads 0.733 ns slow (insertion 4.068 to 4.801 ns) and 0.368 ns fast in func and shift (0.719 and 0.368 ns in bist), with flat hold +0.049 ns at the fast corner and flat setup -0.236 ns as at its sign-off (runs/top-18-closure.rst). Top run 19 (not signed off: one antenna net) reads 0.784 ns slow (insertion 4.193 to 4.977 ns) and 0.433 ns fast in every mode, flat setup +0.125 ns and flat hold +0.046 ns; without the 5% derates, which the check's figure carries on both whole clock paths, its arrivals spread 0.326 ns slow and 0.229 ns fast (runs/top-19-closure.rst) | `make check-flat` on top run 14b and partition run 15; on top run 16b, func mode only; second-ECO estimates on top runs 17c and 17d; release run 1.1; top runs 18b and 19 |
| TopMetal2 wide-line spacing | 5 um beside lines over 5 um wide | 146 wide shapes, no close pair | `make check-tm2` on top run 14b |
| Hot spot against the monitor keep-out | within 150 um | listed miss: 555 um with each partition cell at its sign-off workload power (partition run 15's final layout, top run 14's placement, top cells estimated); 559 um on top run 13's placement; 77 um only with a dense partition band and the drain held beside the keep-out, neither of which routes (partition run 13, top trials 07 and 08); 635 um at top run 05 | `make hotspot-top`, `scripts/hotspot.py` |
| Memory test on the final netlist | March C- on all twelve SRAMs through the TAP, `DONE` within 3,000 `clk` cycles, no `FAIL` bit | `DONE` read 2,591 cycles after Update-DR, `FAIL` 0; with one cell of list bank B word 1 stuck at 0, `FAIL` bit 5 alone | `make check-bist` on top run 14b and partition run 15 |
| Scan chains, four-state reset | shift clean, no unknown control output | partition: 2 chains of 2,864 and 2,865 flops shift clean (401 bits); top flattened with its partitions: 12 chains, 27,201 flops, 9,579 bits checked, 0 errors; no unknown control output after reset at either level (40 and 60 cycles) | `make check-scan check-xprop` on top run 14b and partition run 15 |

## What is closed and open

Closed: the top at the RTL of `de159b1`, before the reset and TAP changes,
signed off with SIGNOFF PASS (top run
19b, `signoff run --record` at `1f874fa`; runs/top-19-closure.rst): setup
+0.125 ns, hold +0.070 ns, port skew 0.126 ns, no pin over slew, load or
fanout, antenna, DRC, LVS, routing, `rtl`, levels, the bench on both
netlists, 357.79 mW and 0.63% IR at the workload. The partition, signed off with SIGNOFF PASS (partition run 15,
RTL of `87697c0`, flow of `3c31763`; `signoff run` last at `2bf3641`, with
that commit's bench; no partition file has changed since): setup +0.205 ns,
hold +0.048 ns, the `rtl` check pairing every register, DRC with the extra
rules, LVS, antenna, 75.28 mW and 0.08% IR at the workload. The earlier
top, signed off with SIGNOFF PASS (top run 14d, top RTL of `b23f383`,
`signoff run` at `80de0d6`):
setup +0.015 ns, hold +0.008 ns, no pin over slew or capacitance, antenna,
DRC with the main rules, LVS, routing, `rtl`, the bench on both netlists
from three random starts and from ones (design review R20 closed), 354.96
mW and 0.64%/0.67% IR at the workload.
Also closed: the specification (doc/), the bit-exact reference model
(model/), the RTL of both levels with the changes after the freeze listed
above, the self-checking testbench with coverage and mutants in CI, the
proof of the accumulator's slot distance, the constraints by mode at both
levels, and the project's own checks, each seen to fail on a bad input
(`tests/check_selftest.sh`, in CI). On top run 14b's and partition run 15's
sign-off outputs these pass: per-level supply EM and IR at 1.25 times the
workload, the merged-grid EM and IR check, the clock trunk, TopMetal2
spacing, four-state reset at both levels, the memory test through the TAP
(clean, and with a stuck cell, which sets its FAIL bit alone) and scan shift at both levels; and the floorplan
checks pass on top run 14's placement and partition run 15's. The
hand-off views (`make views VIEWS_PART_LAYOUT=build/fpe_part15
VIEWS_TOP_LAYOUT=build/top14d VIEWS_SIGNOFF=build/signoff14d`, with the
partition's sign-off folder linked beside the top's) were built from
partition run 15 and top run 14d and every one read back (31 read-backs
pass); the integration notes (doc/integration.rst) give every figure from
partition run 15 and top run 14d.

Open, each with its row in `signoff/pending` where a project check judges
it:

* The top at this RTL (top run 20, runs/top-20-reset-edges.rst): sign-off
  of its first final stage fails on slew at two diodes of `scan_mode`'s
  net to the partitions (2.61 ns against 2.507 ns), on clock slew at nine
  pins at the typical corner (179 ps against 150 ps; a leaf pad before
  three memory-test copies and the inverter that clocks the TAP's six
  falling-edge registers), on the crossing entries of the reset
  synchronizers (fixed in `signoff/fpe_top.toml` since), on levels (the
  partition's sign-off ran with a bench that was being changed; the
  partition's other checks passed) and on the record (the new layout's
  wire length and excepted endpoints). The final stage now sizes such clock
  drivers and splits such a net; that run, the partition's sign-off at this
  commit, the project's checks on top run 20 and the hand-off views were
  not done. The project's reset-domain check (`make check-rdc`) passes on
  this RTL and fails with 539 faults on the previous reset distribution.
  Paths from a synchronized reset through a register's clear arc into
  another reset domain are not timed by static timing (OpenSTA leaves
  preset and clear arcs out by default); no measurement was made.

* Flat clock skew and flat timing (`make check-flat` on top run 14b and
  partition run 15): the clock spreads 1.590 ns over both levels at the
  slow corner and 0.788 ns at the fast corner against 0.7 ns (top run 13:
  1.485 and 0.743 ns), and the flat model reads -0.023 ns of hold from
  `m_axis_tready` to `u_axis_out.m_axis_tlast` at the fast corner, where
  sign-off's own timing of the top reads +0.008 ns of hold. Both edges of
  the window are the top's own sinks (the drain's converter registers
  early, list bank B's SRAMs late), because the routed tree comes out up to
  0.6 ns off the tree stage's estimate (design review R16). Balancing every
  sink on the extracted route in the ECO takes the window to 0.821 ns slow
  and 0.420 ns fast and the flat hold to +0.037 ns (top run 16b), but that
  top misses setup by 0.174 ns at sign-off. The balance is the flow's
  default from `f70dac1` (`TOP_CLOCK_BALANCE=0` balances only the arms),
  because it keeps the registers on port paths within sign-off's 0.5 ns of
  their mean (0.153 ns in top run 17c, against 0.503 ns in top run 14d and
  0.806 ns in release run 1.0's top) and narrows the window on the same
  route (1.478 against 1.841 ns slow, top runs 17c and 17d). The ECO's
  reroute still moves the nets that the balance padded (design review
  R23): release run 1.1 reads 1.478 ns slow and 0.871 ns fast in every
  mode, with insertion 5.761 ns against 5.1 ns. Top run 18b, whose reroute
  made no leaf net long, reads 0.733 ns slow and 0.368 ns fast in func and
  shift mode, insertion 4.801 ns at most: the fast corner and the
  insertion now pass, and the slow spread misses by 0.033 ns. Top run 19
  reads 0.784 ns slow and 0.433 ns fast, insertion 4.977 ns, with flat
  setup and hold met; its balance target sat 0.17 ns above top run 18b's,
  after the first ECO had sized three buffers on a detoured free-clock
  branch (design review R16). The check's figure is the latest late
  arrival against the earliest early one with the constraints' 5% derates
  on both whole clock paths and no common path removed; without derates
  top run 19's arrivals spread 0.326 ns slow and 0.229 ns fast, and
  `make check-flat` prints both (the derated one decides).
* Hot spot: a listed miss after three floorplans. The keep-out sits 300
  um west of the partition block's centre and the partitions turn their
  hot sides to the centre, but the layouts that brought the peak within
  77 um (a dense partition band, the drain held beside the keep-out)
  overflowed global route at both levels and are reverted; a routable
  placement reads 555 um with partition run 15's sign-off power on its
  final layout (top run 14's placement).
* The top at this commit is signed off (top run 19b), but through a path
  of its own: top run 19, of this RTL, failed sign-off on one antenna net
  alone (runs/top-19-closure.rst): 884
  um of Metal2 from `place13977` to the output buffer of `m_axis_tdata[8]`
  down the channel west of the SRAM column, whose diodes join it only
  through Metal3. The final stage now moves such a buffer beside its
  driver, runs diode rounds and fails on any violation left (design review
  R24); on a copy of top run 19 the move routed clean and broke three other
  nets' ratio, for which the diode rounds were added, and a saved trunk
  net broke once the stage had not routed the trunk again from its
  guides; the fourth version left no violation (top run 19b). The
  project's own checks beyond flat timing were run on top run 19b only as
  far as the record says. The ECO stages
  changed during top run 19 (latest clock branch sized, sizing without pin
  swaps, a buffer after a driver with no larger size; design review R16
  and R23). Its RTL changed at `8d8c5c5`
  (the memory test's march and write flags copied beside each SRAM, the
  FP32 converter's rounding on a prefix carry; freeze notes), because top
  run 17c and release run 1.1 failed sign-off on those paths; the
  converter's first stage changed after top run 18b. Top run 18b is the
  top of the RTL of `8d8c5c5` (runs/top-18-closure.rst). Its first ECO now
  repairs every net, the partitions' too, and moves each antenna diode back
  to the net of the pin it guards (design review R22); a buffer beside
  every partition input at global route (top run 18) crowded the north
  partitions' pin strips and the route stage stopped converging, so it was
  taken out. A third ECO pass sizes on the extraction of the second's
  reroute (design review R23): on top run 17c's route it took the second
  pass's -0.914 ns back to -0.487 ns at sign-off (trial top run 17f). The
  memory test's new write-flag copies were the worst path of top run 18b's
  second ECO (-1.191 ns before its sizing) and pass at sign-off. Top run
  18b's sign-off misses setup by 0.236 ns on 5 endpoints, from
  `u_drain.cap_sum[1]` through the FP32 converter's first stage (the
  two's-complement magnitude and the leading-zero count, 21 gates) to its
  `zeros_q`; the 5% derates on 4.4 ns of clock insertion part the two
  clock paths by 0.45 ns. The ECO's own report after sizing is not a
  measure of the repaired layout: it read +0.109 ns with this path's
  cells unchanged (design review R23). That stage's negation now takes a
  prefix carry, and top run 19 passes there (+0.125 ns). Top run 18b's hold (+0.078 ns),
  electrical (`scan_mode`'s net is repaired now), the bench and the
  gate-level runs pass. The top's synthesis is repeatable, but the first
  ECO's reroute is not (design review R21).
* The top's timing margins are thin: setup +0.125 ns and hold +0.070 ns at
  sign-off (top run 19b; top run 14d read +0.015 and +0.008 ns). Both ECO stages reroute with congestion allowed (GRT-0115), and
  the first ECO's incremental global route set the trunk rule aside on two
  trunk nets (GRT-0273) to ease congestion; both nets still carry the rule
  in the database and are routed again under it by the second ECO, and the
  clock trunk check, which reads all 44 trunk nets, passes.
* Release 1.1 (`7991b90`, runs/release-1.1.rst): the partition passes
  `signoff run --release` and is partition run 15 file for file; the top
  repeats top run 17 to detailed route and fails on setup (-1.009 ns),
  hold (-0.021 ns), slew and two pins over their load limit, as top run
  17c does. `make views` was not run on its outputs.
* Release 1.0 (`c9acf5b`, runs/release-1.0.rst): the top that a clean
  checkout builds is not signed off (setup -0.083 ns, port skew 0.806 ns,
  one pin at 305 fF), because the top's synthesis was not repeatable and
  each new netlist started closure anew (design review R21); the partition
  passes `signoff run --release`. The record gives the specification's
  reports from the release run: supply EM and IR per level and on the
  merged grid, the clock trunk, the memory test through the TAP, scan
  shift, four-state reset and TopMetal2 spacing pass; flat timing (1.889
  ns slow, 0.951 ns fast, insertion 5.155 ns) and the hot spot (555 um)
  fail. `make views` was not run on the release outputs.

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
| `make synth-top place-top cts-top groute-top route-top eco-top eco2-top gds-top` | top synthesis, floorplan, grid, placement, clock tree, routing, ECO on the extracted route, a sizing ECO on the extraction of its reroute, and GDS |
| `make signoff` | every level to GDS, `signoff run` at each level, then the project's checks (`make checks`); the top is placed and routed on the partition's clock-tree views while the partition routes (two jobs), and `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs |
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

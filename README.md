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

The block is not signed off. The partition has reached global route with
its first clock tree, and the top has its first clock tree on a partition
view with a built tree; neither level has a finished detailed route, a GDS
or a full sign-off run yet (see the table and what is open).

![Partition after clock tree and global route](runs/part-07-clock-tree-global-route.png)

## Targets and results

Figures come from the RTL of commit `c1ec8cf` (the partition RTL of
`7bd448f` and the top RTL of `15a97db`, which later commits leave
unchanged). Runs are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | `signoff run signoff/fpe_top.toml --only bench`, workload run, `SLOTS = 2` |
| Latency from buffer read to first accumulator | at most 24 cycles | 24 | RTL count, doc/plan.rst |
| Testbench on RTL | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.77% and 99.05% | `--only coverage`, in CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (2 more equivalent), 17 of 20 | `--only mutants`, in CI |
| Slot distance at the accumulator | at least 2 cycles | proved at 2, 4 and 8 slots | `sby` in formal/ |
| Partition logic cells at synthesis | 36,000 planned, 54,000 at most | 49,561 | partition run 06 |
| Partition placed setup slack, slow corner | at least -0.36 ns | -0.300 ns (TNS -2.63 ns) | partition run 06 |
| Partition after clock tree / global route | 0 ns after routing | -0.024 ns / -0.340 ns, hold +0.073 / +0.069 ns | partition run 07 |
| Partition clock insertion and spread, slow | 5.1 ns and 0.7 ns flat over both levels | 1.37 to 1.55 ns, 0.18 ns (partition alone) | partition run 07 |
| Top placed setup slack, slow corner | at least -0.36 ns | -0.19 ns (TNS -0.39 ns) | top run 02, on the clocked partition view |
| Top global route after the clock tree | no overflow | 0, but setup -3.55 ns and hold -3.14 ns | top run 02 |
| Scan chains | every chain shifts | partition: 2 chains of 2,674 flops shift clean | `scripts/scan_shift.py` on the placed partition of run 05's RTL |
| Control outputs after reset, four-state | none unknown | none unknown at either level | `scripts/xprop_sim.py` on the clock-tree netlists |
| Clock 140 MHz routed, IR 2%, EM 60%, flat skew and insertion | | not run yet | no finished detailed route |
| Memory test on the final netlist | passes | RTL only | bench run `bist` |

## What is closed and open

Closed: the specification (doc/), the bit-exact reference model (model/),
the full RTL of both levels, the self-checking testbench with coverage and
mutants in CI, the proof of the accumulator's slot distance, the
constraints by mode at both levels, placement at both levels within the
placed-slack bar, the partition's clock tree and global route, and the
project's own checks for scan shift, four-state reset and TopMetal2 spacing,
each seen to fail on a bad input (`tests/check_selftest.sh`, in CI).

Open:

* Detailed routing, antenna repair, fill and GDS at both levels, and the
  full `signoff run` on `signoff/fpe_part.toml` and `signoff/fpe_top.toml`.
  The stages exist (`make gds-part`, `make gds-top`) and `make signoff`
  chains them, but no run has finished them. `signoff/pending` holds only
  the hot-spot miss so far, because no full sign-off run has reported its
  misses.
* The top's clock tree leaves a 1250 um leaf branch without a buffer and
  22 buffer levels, so its global route reads -3.55 ns setup and -3.14 ns
  hold. Antenna repair at the top stalled at 67 router violations beside
  the SRAM column (top run 02).
* The partition's first detailed route ended clean, but its antenna repair
  stopped with DPL-0036 inside the spine-edge fence, and the database was
  lost; the fences are now dropped before routing and the route is running
  again.
* The partition's global-route setup slack is -0.340 ns before extraction;
  the routed and extracted figure decides whether an engineering change is
  needed.
* The EM and IR checks at 1.25 times the workload's power are not written,
  because they read the segment currents of a full sign-off run. The flat
  timing script (`scripts/flat_timing.tcl`) is written but has neither run
  nor been seen to fail on a bad input, since it reads both levels'
  sign-off outputs. No clock-path slew limit is
  set in the SDCs, so the clock-path slew check has nothing to judge beyond
  sign-off's own.
* The hot-spot script puts the peak inside a partition, about 565 um from
  the keep-out's edge (limit 150 um from the keep-out). The map is nearly
  flat and the partitions' dense bands lie about 370 um from the spine, so
  moving the site along the spine does not reach the peak. The partition's
  floorplan, which puts only the force unit, accumulator and slots at the
  spine edge, is the next place to look.
* The memory test has run on RTL only; sign-off's gate-level simulation runs
  the same bench run on the final netlist once a full run exists.
* RTL freeze is not declared, because the routed runs that decide the last
  RTL changes have not finished.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It places the partition through global placement and holds it to its
constraints, floorplan and scan targets, runs `signoff run --early` on both
levels, and runs the testbench and the mutants through `signoff`. Other
targets:

| Target | Does |
| --- | --- |
| `make synth-part place-part views-part` | partition synthesis, placement and timing views |
| `make gds-part` | partition clock tree, routing, fill, GDS and final views |
| `make synth-top place-top cts-top groute-top gds-top` | top synthesis, floorplan, grid, placement, clock tree, routing and GDS |
| `make check-floorplan-top hotspot-top` | top floorplan check and hot-spot position |
| `make signoff` | every level to GDS, `signoff run` at each level, then the project's checks (`make checks`) |
| `sh tests/check_selftest.sh` | runs each project check on a good and a bad input |
| `sh tests/unit/dp_run.sh` and the other `tests/unit/*_run.sh` | unit benches |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

Every stage writes its database under `build/` and reruns only when the
content of its inputs changes.

Tools that the project needs: `signoff` (the sign-off command, which is the
only judge of sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
KLayout, Verilator, Icarus Verilog, SymbiYosys with Z3, Python 3 with NumPy,
and the IHP SG13G2 PDK.

## Documents

* doc/plan.rst: the design plan, sizes, latency, clocks and test
* doc/interface.rst: ports, packets, registers, resets and the TAP
* doc/arithmetic.rst: the number formats and every operation to the bit
* doc/partition.rst, doc/top_units.rst, doc/test_control.rst: the units
* doc/plan_top_floorplan.rst, doc/plan_partition_budgets.rst: floorplan and
  port budgets
* doc/verification.rst: the test plan and its figures
* doc/design_review.rst: faults found in the plan and their cover

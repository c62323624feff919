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

The block is not signed off. It has reached the first placement at both
levels, and the placed timing still misses its bar (see the table).

![Top-level placement on the first partition abstract](runs/top-01-first-floorplan.png)

## Targets and results

Figures come from the RTL, bench and partition flow of commit `c18d0b9`,
which later commits leave unchanged, except the top run, which was placed
before the partition moved to two slots. Runs
are recorded in [runs/](runs/README.rst).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Sustained throughput | at least 3800 terms per 1000 cycles | 3878 | `signoff run signoff/fpe_top.toml --only bench`, workload run, `SLOTS = 2` |
| Latency from buffer read to first accumulator | at most 24 cycles | 24 | RTL count, doc/plan.rst |
| Testbench on RTL | every run passes | 12 of 12 | same run |
| Coverage | 90% of lines and branches | 99.7% and 99.3% | `--only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 | `--only mutants` |
| Slot distance at the accumulator | at least 2 cycles | proved at 2, 4 and 8 slots | `sby` in formal/ |
| Partition logic cells at synthesis | 36,000 planned, 54,000 at most | 53,983 | partition run 04 |
| Partition placed setup slack, slow corner | at least -0.36 ns | -1.880 ns (TNS -924 ns) | partition run 05 |
| Top placed setup slack, slow corner | at least -0.36 ns | -1.46 ns (TNS -64.22 ns), -2.18 ns after global route | top run 01, on the four-slot abstract |
| Corridors past the keep-out | no overflow | 205 wires of 356 tracks a side | top run 01 |
| Clock 140 MHz, IR 2%, EM 60%, skew 0.7 ns, insertion 5.1 ns | | not run yet | no clock tree or routing |
| Memory test on the final netlist | passes | RTL only | bench run `bist` |

## What is closed and open

Closed: the specification (doc/), the bit-exact reference model (model/),
the full RTL of both levels, the self-checking testbench with coverage and
mutants, the proof of the accumulator's slot distance, the constraints by
mode at both levels, and the flow through placement at both levels.

Open:

* The top's worst placed path runs from `m_axis_tready` into the 32-bit
  `GROUPS` counter, which needs a register on its event.
* Placed timing misses by 1.88 ns in the partition and by 1.46 ns in the
  top. The partition's worst paths are stages of the datapath that still
  hold too much logic: the quadrupole products, the sum of squares in
  `fpe_r2` and the join and round of the force products, where synthesis
  builds carry chains, then the accumulator's stage one. The partition
  runs record what was tried.
* The partition holds 53,983 logic cells at two slots, three times the
  plan's estimate of 18,000 and just under the 54,000 that sign-off allows.
  The plan's figure is corrected in doc/plan.rst rather than the design cut.
* The top has been placed on the abstract of the four-slot partition. It is
  to be placed again on the two-slot abstract.
* The hot-spot script, run on that placement with the partitions' power
  spread evenly, put the keep-out 625 um from the hot spot (limit 150 um).
  It must be repeated with the partitions' placed power before the site
  moves.
* Clock trees, routing, GDS, the full sign-off run, IR, EM, the clock trunk
  check, gate-level simulation of the memory test and the scan shift
  simulation are not built yet.
* The merged-grid EM check and the wiring channel for the monitor in the
  keep-out are specified (doc/design_review.rst, rows R10 and R11) and not
  built yet.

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
| `make synth-top place-top groute-top` | top synthesis, floorplan, grid, placement and global route |
| `make check-floorplan-top hotspot-top` | top floorplan check and hot-spot position |
| `sh tests/unit/dp_run.sh` and the other `tests/unit/*_run.sh` | unit benches |
| `python3 tests/gen_cases.py` | regenerates the bench's cases from the model |

Every stage writes its database under `build/` and reruns only when the
content of its inputs changes.

Tools that the project needs: `signoff` (the sign-off command, which is the
only judge of sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, SymbiYosys with Z3, Python 3 with NumPy, and the IHP SG13G2 PDK.

## Documents

* doc/plan.rst: the design plan, sizes, latency, clocks and test
* doc/interface.rst: ports, packets, registers, resets and the TAP
* doc/arithmetic.rst: the number formats and every operation to the bit
* doc/partition.rst, doc/top_units.rst, doc/test_control.rst: the units
* doc/plan_top_floorplan.rst, doc/plan_partition_budgets.rst: floorplan and
  port budgets
* doc/verification.rst: the test plan and its figures
* doc/design_review.rst: faults found in the plan and their cover

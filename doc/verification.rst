Verification
============

The top-level testbench ``fpe_tb`` drives ``fpe_top`` through its ports
only, as a host, an AXI4-Lite master and a JTAG controller would. Every
result bit is compared with the reference model. The expected results come
from case files that ``tests/gen_cases.py`` writes with the model, so the
bench itself contains no arithmetic. Each run is selected by plusargs, prints
its progress and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first
error.

Testbench
---------

The bench generates ``clk`` from ``+period_ns`` and ``axil_clk`` from
``clk`` in the same process, so that every ``axil_clk`` rising edge falls in
the same time step as a ``clk`` rising edge. ``+phase`` selects which of the
two ``clk`` edges is aligned. ``jtag_tck`` runs at 50 ns, unrelated to the
other two, except in the ``tap`` run, which also runs it at 1 us and holds it
low.

The stream driver plays the input beats of a case segment and inserts idle
cycles at a chosen percentage. The result monitor drops ``m_axis_tready`` at
another percentage, or holds it low, checks that a stalled beat is held, and
compares every beat with the expected one in order. The TAP driver changes
``jtag_tms`` and ``jtag_tdi`` on the falling edge and reads ``jtag_tdo`` on
the rising edge. A copy of the TAP state machine in the bench checks that
``jtag_tdo`` is 0 outside Shift-IR and Shift-DR, and takes the falling edge
of ``jtag_tck`` in Update-DR as the time of an update.

The stream driver and the result monitor are clocked processes, and their
outputs change as register outputs do. To avoid a race between the bench and
the design in zero-delay simulation, every other bench process changes
inputs and resets only on ``clk`` falling edges (``jtag_tck`` falling edges
for the TAP), and reads handshakes just after the falling edge before the
rising edge that takes them. A reset held for N cycles is therefore seen low
at exactly N rising edges of its own clock.

The bench keeps its own count of ``GROUPS``, ``TERMS`` and ``ERRORS`` and
compares the registers with it after each step. A run stops with
``BENCH FAIL`` when its watchdog expires.

Checks in every run
-------------------

Monitors check the following rules in every cycle of every run. Edges after
a reset are counted as in the interface specification, "Clocks and resets":
the first is the first rising edge of the clock that samples the reset
high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Interface
     - Rule
   * - Input stream
     - ``s_axis_tready`` is low while ``rst_n`` is asserted and in cycles 1
       to 3 after its release. A header beat offered with ``CTRL.ENABLE``
       known to be 1 is taken in the cycle it is offered, from cycle 4 after
       ``rst_n`` and outside a memory test. A header offered after the
       response of a write that cleared ``CTRL.ENABLE`` is not taken.
       ``s_axis_tready`` is low in the cycle after a header beat is taken,
       and while the memory test holds the SRAMs.
   * - Result stream
     - ``m_axis_tvalid`` is low in reset, a stalled beat is held unchanged,
       and every beat equals the expected one.
   * - AXI4-Lite
     - ``awready`` and ``wready`` are equal, and neither channel is taken
       without the other. A write is accepted exactly one cycle after
       ``awvalid`` and ``wvalid`` are first seen high together, unless a
       write is outstanding. No address is accepted before the third rising
       ``axil_clk`` edge after the later release. Each response comes in the cycle after
       acceptance and is held until taken. ``SLVERR`` carries read data 0,
       and bits that the register table does not name read 0 (``CLEAR``
       included).
   * - JTAG
     - ``jtag_tdo`` is 0 outside Shift-IR and Shift-DR.
   * - Scan
     - ``scan_out`` is 0 in normal operation.

The bench follows ``CTRL.ENABLE`` from the write traffic. The value is
unknown from the cycle a ``CTRL`` write is offered until its response is
taken, and after ``axil_aresetn`` until the next ``CTRL`` write, so the two
header rules are not applied then.

Case files
----------

Each case has three files in ``tests/cases/fpe_top``, which ``$readmemh``
reads. Their first line names the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``CASE_stim.hex``
     - input beats, 17 hex digits each: ``s_axis_tlast`` and 64 data bits
   * - ``CASE_expect.hex``
     - result beats in the same format
   * - ``CASE_index.hex``
     - 16 words for each segment: first beat and count of stimulus and of
       results, terms, result packets, malformed packets, last error code,
       ``EPS2`` and the length of the first list

The generator reads ``SLOTS`` from the package, so the cases follow the
group size. It is seeded and writes the same files on every run. To
regenerate every case after a change of ``SLOTS`` or of the model, run::

    python3 tests/gen_cases.py

Running
-------

Sign-off builds the bench with Verilator and runs all thirteen runs, with the
plusargs that the bench entry of ``designs/fpe_top.json`` lists::

    signoff run signoff/fpe_top.toml --only design,bench

To run one case by hand, build with Verilator (``--binary --timing
--timescale 1ns/1ps -DFUNCTIONAL``, top ``fpe_tb``, the package first, the
other RTL, the two SRAM macro models and their behavioral core from the
PDK's ``sg13g2_sram/verilog`` folder, then ``tb/fpe_tb.sv``), and start the
binary from the repository root with the plusargs of the run and
``+period_ns=7.142``.

Runs
----

The cases are generated for ``SLOTS = 2`` (8 targets a group, 32 target
groups in the target buffer and 32 result packets in the result buffer).
Times are the simulated length and the wall time of each run on RTL with
Verilator 5.046. All thirteen take 0.63 ms of simulated time and about 4 s
together on the current machine (the wall times in the table come from an
earlier one), and the build takes several minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 52 16 12

   * - Run
     - Checks
     - Covers
     - Time
   * - ``+test=workload``
     - Six groups of 256 particles sent back to back, with
       ``m_axis_tready`` high. Every result bit, the counters, and the
       throughput figure.
     - peak workload, R4
     - 27 us, 0.07 s
   * - ``+test=cells``
     - Particles mixed with cells and quadrupoles, lists of up to 256
       entries, targets two groups ahead. Special inputs: a source on a
       target, NaN, infinite, subnormal and negative masses and quadrupole
       components, and masses that saturate the terms and the FP32 results.
       Terms of equal mass in one direction, whose x sums overflow and are
       halved, and saturated terms in one direction, which clamp the x and y
       sums at exponent 255 with opposite signs. Components 2^-16 to 2^-30 of the
       largest one in their term, and remainders 2^-32 to 2^-40 of a large
       term, so that the result conversion sees every position of the
       leading one in every partition. Then, with an ``EPS2`` of full
       significand, r2 sums that fill each rounding slice of ``fpe_r2``
       with ones but one bit, or with all ones, and round it up, each in
       the same slot of all four partitions. Then massless cells that give
       each lane of u every count of leading zeros from 0 to 20, and 5 H
       every count from 0 to 23 and zero, one cell to a group. Last, single
       sources, one to a group, with targets from one position step to
       about 0.9 away: masses of exponent field 1, 2, 254 and 255,
       with fractions that tie, round up and carry into the exponent, under
       an ``EPS2`` of 2^-126, and subnormal masses under a subnormal
       ``EPS2``. A mass of exponent field 1 must give a normal result at
       every target but the farthest, where the term flushes to zero, and a
       subnormal mass must give none, also where its fraction would round up
       into exponent 1. An ``EPS2`` with exponent field 0 or 1 cannot change
       a result, because r2 drops it in the alignment below the smallest
       non-zero square of d (2^-62), so that part shows only that it is
       harmless.
     - arithmetic chapter
     - 73 us, 1.1 s on the current machine
   * - ``+test=random +seed=1`` and ``+seed=2``
     - Random lists with a random target lead, random gaps on both streams
       and random ``bready`` and ``rready``, ignored header bits set, and
       ``GROUPS`` polled while results flow. Each run contains a
       256-particle list followed directly by two one-particle lists, and a
       second one followed directly by an empty list, with the targets of
       all of them loaded before the first.
     - R8
     - 24 us and 28 us, 0.06 s each
   * - ``+test=idle_host``
     - One group, then no further input. The results must come out.
     - R1
     - 2 us, 0.01 s
   * - ``+test=stall``
     - Thirty-six groups with ``m_axis_tready`` low. The input must stop
       just after the header of the list behind the two banked lists,
       ``STATUS`` must show 32 packets waiting and both banks in use, and
       after the release every result arrives in order. Then, with the
       result buffer two groups short of full, a 256-particle list, a
       one-particle list and an empty list back to back, with 32 packets
       waiting before the release. Then 32 target groups ahead of their
       lists (``STATUS`` shows 32 waiting), a target packet with a bad count
       that must load nothing, and the 32 lists. Last, 33 target packets:
       the input must stop just after the 33rd header, and ``rst_n``
       recovers it.
     - R1, R8, target lead limit
     - 58 us, 0.13 s
   * - ``+test=errors``
     - An empty list, then each error code 1 to 6 with the counters after
       each packet: all beats of a dropped packet are taken, a dropped
       target packet loads nothing, a dropped list returns a zero result
       with ``DROPPED`` set, codes 5 and 6 return nothing, and a group whose
       list had the wrong tag still runs with the right one. The header
       check order: code 2 before 3 on a header with ``s_axis_tlast``, 1
       before 2, 2 before 5, 6 before 3 and 5 before 4. Code 2 replaces the
       list only when its tag is the oldest waiting group's. A list header
       with ``s_axis_tlast`` (code 3) and an empty list with payload beats
       (code 4) are both replaced.
     - R1, malformed packets
     - 28 us, 0.06 s
   * - ``+test=axil +phase=0`` and ``+phase=1``
     - Reset values, ``SLVERR`` on unlisted and unaligned addresses and on
       writes to read-only registers, with nothing changed, byte strobes,
       ones written to the unnamed ``CTRL`` bits, ``awvalid`` and
       ``wvalid`` raised up to three cycles apart, ``CLEAR``, ``TERMS``,
       ``GROUPS``, ``STATUS`` fields, a read and a write of one register in
       the same cycle, seven ``EPS2`` values (zero, negative and exponents
       253 to 255 included), an ``EPS2`` write while a list arrives, a
       header held off by ``CTRL.ENABLE``, and ``CTRL.ENABLE`` falling
       inside a packet.
     - R7, registers
     - 25 us, 0.07 s
   * - ``+test=reset_cross +phase=0 +seed=1`` and ``+phase=1 +seed=2``
     - Each reset alone in mid-traffic, with a stream beat, an AXI4-Lite
       read and write, or a TAP scan offered in the first cycle after it
       ends, and the read and write accepted at the third rising ``axil_clk``
       edge. Eight rounds of
       minimum-length resets, alone and together, from random traffic on
       all three interfaces. A ``CLEAR`` write with resets at each offset
       from its acceptance: a completed ``CLEAR`` has acted, a refused one
       has not, one whose response ``axil_aresetn`` dropped has cleared
       every counter or none, and the next ``CLEAR`` acts once. Error and
       packet events at each offset from ``axil_aresetn``, none created,
       repeated or lost.
     - R9, resets
     - 110 us, 0.24 s
   * - ``+test=bist``
     - ``IDCODE`` after reset, instruction capture, scans through the pause
       states, ``BYPASS`` and unlisted instructions. ``RUN`` set with a
       header offered 8 ``clk`` cycles after Update-DR, which must not be
       taken, ``ACTIVE`` without ``DONE`` or ``FAIL`` while the test runs,
       and ``rst_n`` that aborts the test with ``RUN`` still 1, after which
       the header is taken and its group runs. ``RUN`` then set to 0 and to
       1: ``s_axis_tready`` low from 8 cycles after Update-DR,
       ``STATUS.BIST``, no ``FAIL`` bit in any capture, ``DONE`` in no
       capture before 2,560 ``clk`` cycles and with ``ACTIVE`` by a capture
       placed at most one ``jtag_tck`` cycle after 3,000 ``clk`` cycles,
       both still 1 100 cycles later, the SRAMs held until ``RUN`` falls,
       then the test aborted by ``jtag_trst_n`` and by five TMS cycles, and
       ``rst_n`` and a group.
     - memory test
     - 57 us, 0.12 s
   * - ``+test=tap``
     - ``RUN`` set and cleared with ``jtag_tck`` at 1 MHz and at 20 MHz:
       ``s_axis_tready`` low from 8 ``clk`` cycles after the falling edge in
       Update-DR and high again 8 cycles after ``RUN`` is cleared, with
       ``STATUS.BIST`` and ``STATUS.READY``. Five TMS-high cycles from
       Pause-DR, Shift-DR, Pause-IR and Shift-IR during a test, then
       ``jtag_tck`` held low: the SRAMs back and ``STATUS`` at ``READY`` 1,
       ``BIST`` 0 from 8 cycles after the falling edge in Test-Logic-Reset.
       ``jtag_tck`` held low in Pause-DR during a test, and ``jtag_trst_n``
       with ``jtag_tck`` low. Then ``rst_n`` and a group.
     - TAP update edges
     - 68 us, 0.36 s

Throughput
----------

The workload run prints ``FIGURE terms_per_kcycle``. It counts the terms of
groups 2 to 6 and divides them by the ``clk`` cycles between the last beat
of the first result packet and the last beat of the sixth, so that the fill
of the first group is left out. With two slots the input stream sets the
rate, and the RTL reaches 3878 terms per 1000 cycles against the goal of
3800.

Coverage and mutants
--------------------

The figures below come from this command, on the RTL with ``SLOTS = 2``,
after ``make part-placeholder`` has written the partition's placeholder
views::

    signoff run signoff/fpe_top.toml --only design,bench,coverage,mutants -D part_views=build/flowtop/placeholder

The RTL of the memory test controller, the SRAM wrappers and the list
buffer has changed since the previous list of survivors, and the draw now
holds three mutants that it did not hold then. The second column is the
bench before it checked ``MBIST_STATUS`` during the march, and the third is
the bench with those checks. Both runs drew the same mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the march checks
     - With them
     - Bar
   * - Lines
     - 99.8 % (1813 of 1817)
     - 99.8 % (1813 of 1817)
     - 90 %
   * - Branches
     - 98.6 % (637 of 646)
     - 98.6 % (637 of 646)
     - 90 %
   * - Mutants, all modules
     - 26 of 30 caught, 1 proved equivalent
     - 27 of 30 caught, 1 proved equivalent
     - 26 of 30
   * - Mutants, control logic
     - 16 of 20 caught, 1 set aside
     - 16 of 20 caught, 1 set aside
     - 14 of 20

The bist run now catches mutant 21, the condition that sets ``DONE``
inverted. That mutant sets ``DONE`` at the edge that starts the march and
holds it to the end. The run used to poll until ``DONE`` rose and did not
check when it rose. It now fails when ``DONE`` is 1 about 300 cycles into
the test that ``rst_n`` aborts, and when a capture shows ``DONE`` less
than 2,560 ``clk`` cycles after Update-DR, which is the length of the march
at one access per cycle. It also requires ``FAIL`` to be 0 in every
capture during the march, and ``MBIST_STATUS`` to read 0x0003 100 cycles
after ``DONE``.

Mutant 24, bit 1 of the accumulator's write slot stuck at 0, is proved
equivalent, because that bit is always 0 with two slots. Mutant 109, the
march condition of the next write bit stuck at 1 in the memory test
controller, is set aside by sign-off's rule for RAM pins. It changes the
write bit only outside the march, where no SRAM is written and no compare
is counted.

Sign-off of top run 14b (RTL of ``b23f383``, with the memory test's
enable copies, and the bench of ``2bf3641``, with its new power-up)
caught 28 of 30 mutants in all modules, with 2 proved equivalent (mutant
24 and mutant 9 below, which the proof now decides), and 16 of 20 in
control logic, with 1 set aside (mutant 109). Its six survivors are the
other six listed here, under the same numbers and changes. The figures in
the table above are from the earlier bench.

Seven mutants survive, and no test at the ports can show them. Four are
drawn from the control logic:

* Mutant 96, ``entry_in`` stuck at 1 in the scheduler's ``swap``. The
  broadcast sets its first flag only on an entry, so the two terms differ
  only while the partition is in reset. A swap in reset copies the next
  targets into the active ones, and every list after the reset swaps again
  before it uses them.
* Mutant 99, the memory-test term of ``read_q`` in the 256x64 wrapper of
  bank A word 2 stuck at 1. The capture register then loads in every cycle
  of the memory test instead of in the cycle after each read. The macro's
  output changes only at an edge where its memory enable and read enable
  are both 1, a write included. The wrapper drives the functional read
  enable with the inverse of the write enable, and the controller's
  ``bist_ren`` is ``bist_men`` without ``bist_wen``, so no write ever
  reaches the output. ``read_q`` is 1 after exactly the edges that change
  the output, so the capture register already holds the macro's output in
  every other cycle, and the extra loads take the value it holds. The proof
  cuts the macro out and cannot use this.
* Mutant 104, ``bank_read[1]`` inverted in the enable of bank B. Every entry
  read is preceded by at least one cycle in which the read address already
  points at that entry, so bank B reads the same word one cycle early and
  holds it. Only the read power changes.
* Mutant 105, the reset of ``last_q`` in the accumulator removed. The flag
  is read only together with ``valid_q``, which keeps its reset.

Three are drawn from all modules:

* Mutant 5, the reset of ``group_sent_q`` in the register block removed.
  The flag copies ``group_sent`` at every ``clk`` edge, and ``group_sent``
  is low in reset because ``m_axis_tvalid`` is. A core reset lasts at least
  8 cycles, so the flag is 0 from the first edge in reset on, and
  ``GROUPS``, its only reader, is held in reset at that edge.
* Mutant 9, ``owned[1]`` in the list buffer set to 1, instead of held,
  when a close or an abort finishes bank 1. Bank 1 is always owned at that
  edge, so the held value is already 1. A close or an abort from the list
  state follows the header that took the bank. The broadcast releases only
  a complete bank, which the fill side has left, and a header takes a bank
  only once it is free. A header with an error takes and closes its bank in
  the same cycle, where the allocation branch wins.
* Mutant 22, the reset of ``capture_q`` in the reset synchronizer of
  partition 2 removed. Its input is a constant 1, so the flop holds 1 from
  the first ``clk`` edge on, and the partition leaves reset at the third
  rising ``clk`` edge after the release of ``rst_n`` instead of the fourth.
  Nothing is broadcast before a header is taken at the fourth edge and its
  data beats follow, and the partition's
  reset state does not change under idle inputs, so the extra cycle leaves
  no trace at the ports.

The rounding carry of the top slice in ``fpe_r2`` never occurs. A square
has a significand of at most 0xFFFE and ``EPS2`` one of at most 0xFFFF, so
the largest sum fills that slice with 0xFFFE and rounds down. A mutant of
that carry is therefore equivalent, and the cells run covers the carries of
the other two slices.

The lines and branches left uncovered are the carry of ``TERMS`` above
bit 15, the saturation of ``ERRORS.COUNT``, an exponent overflow in the
quadrupole unit's pack, which only the quadrupole products could reach, a
rounding carry out of that pack's significand, and the scan-mode bypass of
the reset synchronizer. The first two need more than 65,535 terms or
malformed packets in one run without a reset or ``CLEAR``, and the runs
are kept too short for that. Three more are the idle arms of stream-input
registers whose clock gate opens only when their enable is set, so they
can be reached only with ``scan_en`` high.

Partition mutants
~~~~~~~~~~~~~~~~~

Sign-off tests the partition where it stands, in ``fpe_tb``. Its mutants
are drawn from ``fpe_part`` and its submodules, and the figures below come
from this command on the RTL with ``SLOTS = 2``::

    signoff run signoff/fpe_part.toml --only bench,coverage,mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the quadrupole and ``EPS2`` cases
     - With them
     - Bar
   * - Mutants, all modules
     - 28 of 30 caught
     - 29 of 30 caught
     - 26 of 30
   * - Mutants, control logic
     - 15 of 20 caught
     - 20 of 20 caught
     - 14 of 20
   * - Lines
     - 99.8 % (834 of 836)
     - 99.8 % (834 of 836)
     - 90 %
   * - Branches
     - 97.8 % (177 of 181)
     - 97.8 % (177 of 181)
     - 90 %

Six survivors were caught by the new cases:

* Five mutants of the leading-zero counts in ``fpe_quad``: a bit of
  ``u_magnitude`` inverted or stuck at 1 as a condition of the count (lanes
  1 and 2), bit 1 of lane 2's count inverted, bit 4 of lane 2's registered
  count stuck at 0, and bit 4 of ``dot5_magnitude`` stuck at 0 as a
  condition. Each acts only when ``|u|`` or ``|5 H|`` is below 32,
  which random quadrupoles almost never give. The cells run now ends with a
  segment of massless cells that gives each lane of u every count from 0 to
  20 and 5 H every count from 0 to 23, and zero. A multiple of 5 cannot
  have 24 or 25 leading zeros in 26 bits. Where the width allows, the
  difference component of the lane under test is 0, or the row and column
  of Q for one axis are 0 while that axis of the difference is not. That
  axis of the result then holds only the u pass or only the 5/2 d.Q.d
  pass, so a wrong count changes the result exponent.
* Bit 1 of the constant 0xFF inverted in the ``EPS2`` conversion of
  ``fpe_pipe``, which then reads exponent 253 as zero and 255 as a number.
  No list had run with an ``EPS2`` exponent above 121. The axil run now sets
  0x7F800000, which reads as zero, and 0x7F7FFFFF and 0x7E800000, whose r2
  is so large that every term flushes to zero.

One survivor remains, the reset of ``stable_q`` in the partition's reset
synchronizer removed. The partition then enters reset at the first ``clk``
edge after ``rst_n`` falls instead of at once, and its outputs, such as
``rs_valid``, hold for that cycle. This shows at the partition's own ports
but not at the top's. The partition's ``rst_n`` is the top's core reset,
which holds the broadcast and the result drain in reset through the same
edge, so the broadcast is idle and nothing that the partition sends is
taken. The extra step changes only registers that the reset clears after
the edge, and registers without reset (the held entry, target positions,
softening, drain copies, and the top's capture of ``rs_sum``) that are
loaded again before anything reads them after the release. The release
itself is unchanged, because ``capture_q`` is 0 at that edge and the core
reset lasts far longer than one cycle. Only a bench at the partition's
ports could catch it.

Open points
-----------

Every run passes, and ``tb/pending`` has no rows. The bench does not yet
check ``MBIST_STATUS`` after ``rst_n`` has aborted a test with ``RUN`` still
1, nor ``STATUS.BIST`` after ``DONE`` while ``RUN`` is still 1, which the
interface chapter now settles. The stall run accepts either value of
``STATUS`` bits [15:8] while a list waits for a bank, as the chapter allows.

Project checks on the layouts
-----------------------------

Each check reads the sign-off outputs of a full run (``make checks``) and
is held to a good and a bad input in ``tests/check_selftest.sh``, in CI,
except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
     - Last result
   * - ``scripts/scan_shift.py``
     - Every chain traces from its ``scan_in`` to its ``scan_out`` through
       buffers, inverters, lockup latches and the ``scan_en`` gate at the
       port, and shifts random bits in simulation, through clock gates
       that ``scan_en`` opens; the top is flattened with its partitions.
     - top run 05 with partition run 10: PASS, 12 chains, 26,825 flops,
       9,679 bits checked; partition: 2 chains, 5,683 flops, 401 bits;
       the clock-gate trial build at the clock tree, with 2,384 gated flops: PASS,
       401 bits
   * - ``scripts/xprop_sim.py``
     - No control output is unknown after reset in a four-state Icarus
       simulation with the kit's cell models, clock gates included.
     - top run 05 with partition run 10: PASS at both levels; the
       clock-gate trial build at the clock tree: PASS
   * - ``scripts/bist_sim.py``
     - March C- started and read through the TAP on the top's final
       netlist with the partition's: ``DONE`` within 3,000 ``clk`` cycles
       of Update-DR, no ``FAIL`` bit and no unknown status bit. A second
       run with one cell of list bank B word 1 stuck at 0 reads ``FAIL``
       bit 5 alone. The self-test case holds only the TAP, the controller
       and the SRAMs.
     - top run 05 with partition run 10: PASS, ``DONE`` read 2,591
       ``clk`` cycles after Update-DR (0 at 2,444), ``FAIL`` 0, and 0x020
       with the stuck cell; 4 minutes of simulation a run
   * - ``scripts/check_trunk.tcl``
     - Every clock trunk segment at least twice its layer's width, tapers
       at pins aside; average current C*V*f times 1.25 within 60% of the
       LEF DC limit on every wire and via.
     - top run 05: PASS, 4,605 um, 6.3% of the limit
   * - ``scripts/check_power.py``
     - Each level's supply segments and vias at 1.25 times the workload's
       current within 60% of the LEF DC limit, and the two levels' worst
       drops, added, times 1.25, within 2% of the supply.
     - top run 05 with partition run 10: PASS, 45.4% worst (a TopMetal2
       strap at a tap), 1.15% (VDD) and 1.13% (VSS)
   * - ``scripts/check_merged_grid.py``
     - One grid of the top and all four partitions at their placed
       orientations, fed only at the twelve TopMetal2 taps: every strap
       segment and via within 60% of the LEF DC limit and each rail's
       drop within 2% of the supply, at 1.25 times the workload's power.
     - top run 05 with partition run 10: PASS, 58.2% worst (VSS TopMetal2
       in a north tap's pad), drop 1.15% (VDD) and 1.24% (VSS)
   * - ``scripts/check_tm2_spacing.py``
     - TopMetal2 lines over 5 um wide that run side by side for over 50 um
       keep 5 um apart.
     - top run 05: PASS, 146 wide shapes
   * - ``scripts/flat_timing.tcl``
     - Both levels' final netlists and extracted parasitics linked as one
       design, every mode at the slow and fast corners: setup at slow and
       hold at fast not negative, insertion at most 5.1 ns and spread at
       most 0.7 ns on every clock. Its only bad inputs so far are missing
       files; no self-test case of a whole design exists.
     - top run 05 with partition run 10: FAIL in every mode, clk spread
       1.844 ns (slow) and 0.842 ns (fast), setup -0.308 ns (the
       partition's own path); hold +0.081 ns, passing
   * - ``scripts/hotspot.py``
     - The smoothed power peak lies within 150 um of the keep-out's centre,
       each cell at its workload power from both levels' sign-off runs.
       No self-test case.
     - FAIL, 644 um (top run 03, each cell at its workload power); the
       make target on top run 05's placement, with each partition's power
       spread evenly over its cells, reads 635 um
   * - Clock-path slew
     - Not built: the constraints set no clock-path slew limit, so there is
       nothing beyond sign-off's own clock slew check to judge.
     -

Merged supply grid
------------------

``make check-mergedem`` reads the final layout and the per-instance power of
sign-off's runs at both levels. It copies each partition's special wires and
vias into the top at the instance's orientation and origin, joins them to
the top's grid where the top's TopVia1 arrays land on the partition's Metal5
straps, and solves each rail as one resistive network with the sparse
direct solver of SciPy. Resistances are the technology LEF's sheet and cut
values. Every cell draws its workload power times 1.25, divided by 1.2 V,
at the centre of its supply pin on the Metal1 rail under it, and each
partition draws the partition run's power cell by cell. The twelve taps of
``[power]`` in the top's sign-off configuration are the only sources, and
each must lie on a TopMetal2 pin of its net.

The model simplifies the layout in the following ways. Each either leaves
out a parallel path or makes current travel further before it leaves a
shape, so the figures can only rise, except for the SRAMs, which are
bounded separately:

* Straps and rails are lines along their centres. A segment carries the
  current between two neighbouring nodes and is judged at the narrow side
  of its shape. A shape inside another shape of its net is dropped, so
  that no metal is counted twice.
* A via array is cut into pieces no longer than 5 um or the array's width.
  The cuts of a piece share its current evenly.
* A tap is a point at the centre that sign-off's ir check is given, so the
  current of a tap spreads sideways through its pad from that point.
* An SRAM's current is shared evenly by the grid vias that land on its
  supply pins, and the pins themselves carry no current between those
  vias. Their own EM belongs to the SRAM's view. The real share is not
  known, but an SRAM draws at most 3.4 mA at 1.25 times the workload, and
  even through a single 36-cut Via4 or one 3 um Metal5 strap that is 23%
  or 56% of the DC limit.

The tap pads are the elements most sensitive to the via pieces, because
shorter pieces let the current leave the pad closer to the tap. With pieces
of 2, 5 and 10 um, the worst TopMetal2 segment read 54.8%, 58.2% and 60.6%
(VSS, north tap at x = 1938.54 um) and the worst TopMetal1 segment 18.8%,
18.9% and 17.2%. No other figure moved by more than 0.6 points. Decoupling
capacitance, the package and dynamic current are outside the model.

The check fails on any segment or via over 60%, a drop over 2%, a missing
database or power report, an unreadable report line, a cell without a
workload power or without a rail under its supply pin, an SRAM without a
grid via on its pins, a level that draws no current, shapes of one net
that overlap side by side over more than their width, a tap count other
than six a rail, an island that draws current without a tap, and a solve
whose residual exceeds 1e-9 or whose tap current differs from the load.
On top run 05 with partition run 10 it took 69 s and 1.2 GB, with about
426,000 nodes a rail.

.. list-table:: Merged grid at 1.25 times the workload, top run 05 and partition run 10
   :header-rows: 1

   * - Layer
     - VDD worst
     - VSS worst
     - Where
   * - Metal1
     - 27.0%
     - 32.3%
     - top rails in the channel between two list-buffer SRAMs, near
       (1100, 740) um
   * - Via1 to Via4
     - 5.5%
     - 7.9%
     - top stacks under the 2.2 um TopMetal1 straps
   * - Metal4
     - 8.3%
     - 12.0%
     - partition straps at the north edge of ``u_part1`` and the south
       edge of ``u_part2``
   * - Metal5
     - 14.8%
     - 21.3%
     - partition straps under the TopMetal1 joints nearest a tap
   * - TopVia1
     - 3.9%
     - 5.6%
     - top stacks
   * - TopMetal1
     - 18.0%
     - 18.9%
     - north tap pads
   * - TopVia2
     - 13.8%
     - 15.0%
     - north tap pads
   * - TopMetal2
     - 54.0%
     - 58.2%
     - north tap pads, beside the tap
   * - Static drop
     - 1.15%
     - 1.24%
     - top cells in the channel between the partitions, south-west of
       the keep-out, near (2670, 1300) um

Layout checks still to build
----------------------------

These checks are specified and not written yet. Each will fail on a bad
input before it is trusted.

.. list-table::
   :header-rows: 1

   * - Check
     - Holds
   * - Monitor channel
     - The 20 um channel from the keep-out to the east edge stays free of
       wires and obstructions on Metal2 to Metal5, in the layout and in the
       abstract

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
other two.

The stream driver plays the input beats of a case segment and inserts idle
cycles at a chosen percentage. The result monitor drops ``m_axis_tready`` at
another percentage, or holds it low, checks that a stalled beat is held, and
compares every beat with the expected one in order. The AXI4-Lite master
checks that ``awready`` and ``wready`` rise together, that each response
comes in the cycle after acceptance and is held until taken, and that no
address is accepted in reset or in the first ``axil_clk`` cycle after it.
The TAP driver changes ``jtag_tms`` and ``jtag_tdi`` on the falling edge and
reads ``jtag_tdo`` on the rising edge. A copy of the TAP state machine in the
bench checks that ``jtag_tdo`` is 0 outside Shift-IR and Shift-DR.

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
       results, terms, result packets, malformed packets, last error code
       and ``EPS2``

The generator reads ``SLOTS`` from the package, so the cases follow the
group size. It is seeded and writes the same files on every run. To
regenerate every case, run::

    python3 tests/gen_cases.py

Running
-------

Sign-off builds the bench with Verilator and runs all twelve runs::

    signoff run signoff/fpe_top.toml --only design,bench

To run one case by hand, build with Verilator (``--binary --timing
--timescale 1ns/1ps -DFUNCTIONAL``, top ``fpe_tb``, the package first, the
other RTL, the two SRAM macro models and their behavioral core from the
PDK's ``sg13g2_sram/verilog`` folder, then ``tb/fpe_tb.sv``), and start the
binary from the repository root with the plusargs of the run and
``+period_ns=7.142``.

Runs
----

Times are the simulated length and the wall time of each run on RTL with
Verilator 5.046. All twelve take about 1 s together, and the build about
one minute.

.. list-table::
   :header-rows: 1
   :widths: 22 48 18 12

   * - Run
     - Checks
     - Covers
     - Time
   * - ``+test=workload``
     - Six groups of 16 targets and 256 particles sent back to back, with
       ``m_axis_tready`` high. Every result bit, the counters, and the
       throughput figure.
     - peak workload, R4
     - 49 us, 0.08 s
   * - ``+test=cells``
     - Particles mixed with cells and quadrupoles, lists of up to 256
       entries, targets two groups ahead. Special inputs: a source on a
       target, NaN, infinite, subnormal and negative masses and
       quadrupole components, and masses that saturate the terms, the sums
       at exponent 255 and the FP32 results.
     - arithmetic chapter
     - 56 us, 0.08 s
   * - ``+test=random +seed=1`` and ``+seed=2``
     - Thirteen random lists with a random target lead, one empty list, and
       a 256-particle list followed by one-particle lists, with random gaps
       on both streams and random ``bready`` and ``rready``. Ignored header
       bits are set. ``GROUPS`` is polled while results flow.
     - R8
     - 25 us, 0.05 s
   * - ``+test=idle_host``
     - One group, then no further input. The results must come out.
     - R1
     - 3 us, 0.01 s
   * - ``+test=stall``
     - Twenty groups with ``m_axis_tready`` low. The input must stop at the
       header of the list after the two banked lists, ``STATUS`` must show
       16 packets waiting, both banks full and one group waiting, and after
       the release every result arrives in order.
     - R1
     - 17 us, 0.04 s
   * - ``+test=errors``
     - An empty list, then each error code 1 to 6 with the counters after
       each packet: all beats of a dropped packet are taken, a dropped
       target packet loads nothing, a dropped list returns a zero result
       with ``DROPPED`` set, codes 5 and 6 return nothing, and a group whose
       list had the wrong tag still runs with the right one.
     - R1
     - 24 us, 0.05 s
   * - ``+test=axil +phase=0`` and ``+phase=1``
     - Reset values, ``SLVERR`` on unlisted addresses and on writes to
       read-only registers, byte strobes, ``CLEAR``, ``TERMS``,
       ``GROUPS``, ``STATUS`` fields, a read and a write of one register in
       the same cycle, four ``EPS2`` values (zero and negative included), an
       ``EPS2`` write while a list arrives, and ``CTRL.ENABLE`` falling
       inside a packet.
     - R7
     - 24 us, 0.05 s
   * - ``+test=reset_cross +phase=0 +seed=1`` and ``+phase=1 +seed=2``
     - Each reset alone in mid-traffic, with a stream beat, an AXI4-Lite read
       or a TAP scan offered in the first cycle after it ends. Eight rounds
       of minimum-length resets, alone and together, from random traffic on
       all three interfaces. A ``CLEAR`` write with resets at each offset
       from its acceptance, and error and packet events at each offset from
       ``axil_aresetn``, none created, repeated or lost.
     - R9, resets
     - 90 us, 0.13 s
   * - ``+test=bist``
     - ``IDCODE`` after reset, instruction capture, scans through the pause
       states, ``BYPASS`` and unlisted instructions, March C- started with
       ``RUN``, ``STATUS.BIST``, ``s_axis_tready`` low during the test,
       ``DONE`` within 3,000 cycles with no ``FAIL`` bit, ``RUN`` cleared,
       the test aborted by ``jtag_trst_n`` and by five TMS cycles, then
       ``rst_n`` and a group.
     - memory test
     - 50 us, 0.08 s

Throughput
----------

The workload run prints ``FIGURE terms_per_kcycle``. It counts the terms of
groups 2 to 6 and divides them by the ``clk`` cycles between the last beat
of the first result packet and the last beat of the sixth, so that the fill
of the first group is left out. With four slots the RTL reaches 4000, the
full rate of four terms per cycle.

Open results
------------

Three checks fail against the current RTL and are listed as open items:

* The list header that finds both banks full is accepted, and the input
  stops on its first payload beat. The flow-control rule says that
  ``s_axis_tready`` is low for the header itself.
* The AXI4-Lite slave first accepts an address in the third ``axil_clk``
  cycle after the resets end, where the reset rules give the second.
* A ``CLEAR`` write that is accepted and whose response ``axil_aresetn``
  then drops does not clear the counters, where no reset may lose a
  register command.

Resets, clock crossings and test control
========================================

The top level has three reset inputs and three clocks. ``clk`` and
``axil_clk`` are related, because ``axil_clk`` is ``clk`` divided by two
outside the block, and every path between them is timed. ``jtag_tck`` is
asynchronous, and only the TAP and two synchronizers run on it.

Resets
------

``fpe_resets`` brings each functional reset into each of the two clocks
through a two-flop synchronizer without a reset of its own, and derives
four resets from them. A raw reset port reaches only the first stage of
these synchronizers, so every internal reset asserts and releases on a
rising edge of its clock. It falls at the second rising edge after the port
falls (the third if the first stage resolves late), and rises at the second
rising edge that samples the port high. Both clocks must run while a reset
is asserted.

.. list-table::
   :header-rows: 1

   * - Output
     - Source
     - Clock
     - Resets
   * - ``core_rst_n``
     - ``rst_n``
     - ``clk``
     - All core state, the counters in ``fpe_regs`` and ``fpe_mbist``
   * - ``axil_rst_n``
     - ``axil_aresetn``
     - ``axil_clk``
     - The AXI4-Lite handshake, ``CTRL`` and ``EPS2``
   * - ``cross_clk_rst_n``
     - ``rst_n`` or ``axil_aresetn``
     - ``clk``
     - The ``clk`` half of the ``CLEAR`` crossing
   * - ``cross_axil_rst_n``
     - ``rst_n`` or ``axil_aresetn``
     - ``axil_clk``
     - The ``axil_clk`` half of the ``CLEAR`` crossing, the latched
       ``TERMS_HI`` word, and the address acceptance of the slave

A reset's assertion therefore reaches the registers, clock-gate enables
and outputs of the other reset domains only at a clock edge, as a timed
path, and none of them can take part of a change. Such a path runs from the
synchronizer through the reset tree and a register's clear-to-Q arc, and
the flat timing check (``make check-flat``) times it with those arcs
switched on, in every mode and at every corner, against the setup and hold
limits. A clock-gate enable belongs to the domains of the registers with a
reset that its gate clocks. Registers without a reset belong to no domain:
the four-state reset check runs the block out of reset with all of them
unknown and finds no unknown valid, ready, ``m_axis_tlast`` or
``jtag_tdo``. The TAP is the exception,
because ``jtag_trst_n`` clears its registers at once, and its one signal
into the core, ``RUN``, passes a synchronizer. The reset-domain check
(``make check-rdc``) lists every register, gate enable and output whose
input depends combinationally on the asynchronous assertion of a reset that
does not clear it, and fails on any.

A synchronized reset rises after the second rising edge of its clock that
samples the reset input high. The AXI4-Lite slave therefore first accepts an
address at the third rising ``axil_clk`` edge after the later of the two
releases, as the interface specification gives in "Clocks and resets", and
a request offered before that edge is held off and accepted at it.

The slave raises ``awready`` and ``wready`` together in the cycle after it
first sees both valids high, and ``arready`` whenever no read response is
pending. No ready depends combinationally on a valid, because the 7 ns
input and output budgets leave no time for such a path. The register that
samples the two write valids has no reset, so that a write offered at the
first edge after the release is already seen when the slave opens.

``jtag_trst_n`` resets the TAP directly, as IEEE 1149.1 expects. Hold
``jtag_tms`` high while you release it, so that a release near a
``jtag_tck`` edge leaves the TAP in Test-Logic-Reset.

When ``scan_mode`` is 1, every reset synchronizer passes its raw reset input
straight through, so the tester controls the resets of all scan flops
directly.

Crossings between clk and axil_clk
----------------------------------

Multi-bit values cross as timed paths, because the rising edges of
``axil_clk`` are rising edges of ``clk``. ``CTRL.ENABLE`` and ``EPS2`` are
read by the core directly from their ``axil_clk`` registers, which a write
or ``axil_rst_n`` changes only at an ``axil_clk`` edge. Counters and
status bits are read from their ``clk`` registers into the read data
register at the ``axil_clk`` edge that accepts the read, so a read of
``TERMS_LO`` and the ``TERMS_HI`` word that it latches come from one
``clk`` cycle.

No single-cycle pulse crosses. ``CLEAR`` crosses as a level request that is
held until the ``clk`` half acknowledges it.

#. The write that sets ``CLEAR`` raises ``clear_request_q`` (``axil_clk``)
   and clears the latched ``TERMS_HI`` word.
#. ``clear_seen_q`` (``clk``) registers the request at the next ``clk``
   edge, which lies in the middle of the ``axil_clk`` cycle.
#. An edge detector against ``clear_done_q`` clears ``GROUPS``, ``TERMS``
   and ``ERRORS`` for exactly one ``clk`` cycle, at the second ``clk`` edge
   after the accepting edge. A counter event in that cycle is not counted.
#. ``clear_seen_q`` acknowledges the request, which falls one
   ``axil_clk`` cycle after it rose. The handshake is idle again before the
   slave can accept the next write.

The write response is given in the cycle after the write is accepted, as
for any write. Its earliest handshake is at the edge where the counters
are cleared, so a read accepted after the response returns the cleared
value or a count of later events only. This holds at both divider phases,
because the clear is counted in ``clk`` edges from an ``axil_clk`` edge.

Either reset clears both halves of the ``CLEAR`` crossing, each at an edge
of its own clock. The ``clk`` half is always released first, and the request stays 0 until the
``axil_clk`` half is released, so the detector sees no event until both
halves are out of reset. The request is registered in ``clk`` before it
reaches the counters, and ``clear_done_q`` resets to 1. A reset can
therefore end a ``CLEAR`` in flight but never start or repeat one, and
because the pulse and the counters' gate enables change only at ``clk``
edges, a ``CLEAR`` clears every counter or none. A ``CLEAR`` write whose
response is dropped by ``axil_aresetn`` has acted if ``cross_clk_rst_n``
fell after the edge that clears the counters, and has not acted otherwise.

After the edge at which ``cross_axil_rst_n`` falls, the second or third
rising ``axil_clk`` edge after ``rst_n`` falls, the slave accepts no new
address, but keeps and completes a write or read response that it has
already started. A write accepted up to and at that edge is taken whole,
with its response.

TAP
---

The TAP is the only logic on ``jtag_tck``. Its instructions and data
registers are listed in the interface specification, section "TAP and
memory test". The instruction register and ``RUN`` load on the falling
edge in Update-IR or Update-DR, as IEEE 1149.1 gives, and the falling edge
in Test-Logic-Reset selects ``IDCODE`` and clears ``RUN``. The shift
registers change on the rising edge, and ``jtag_tdo`` is registered on the
falling edge.

The TAP's registers stay out of the scan chains. They hold ``RUN`` and the
selected instruction while the test runs, and scan shifting would
overwrite that setup. They are also clocked by ``jtag_tck``, which is not a
scan clock, so scan patterns could not control them in any case.

.. list-table:: Crossings to and from ``jtag_tck``
   :header-rows: 1

   * - Signal
     - Direction
     - Synchronizer
   * - ``mbist_run`` (``u_tap`` register ``run_q``)
     - ``jtag_tck`` to ``clk``
     - ``fpe_sync`` in ``fpe_mbist``, reset by ``core_rst_n``
   * - ``mbist_done``, ``mbist_active``, ``mbist_fail``
     - ``clk`` to ``jtag_tck``
     - one 14-bit ``fpe_sync`` in ``fpe_tap``, reset by ``jtag_trst_n``

Every signal that enters a synchronizer comes straight from a flip-flop, so
no glitch can be sampled. The status bits cross as separate bits, which is
safe because they are static while you need them. ``DONE`` rises one
``clk`` cycle after the last update of ``FAIL``, and ``ACTIVE`` and
``FAIL`` do not change again until ``RUN`` falls. A Capture-DR of
``MBIST_STATUS`` that shows ``DONE`` set therefore shows the final
``FAIL`` bits. While the test runs, a capture can mix bits of different
cycles, which only delays a ``FAIL`` bit to a later capture.

Scan chains
-----------

Every flip-flop outside the TAP is replaced by a scan flip-flop before the
power grid is built, and the chains are stitched by location after global
placement. Each partition has two chains on ``clk``. The top has three
chains on ``clk`` and one on ``axil_clk``, stitched in horizontal bands
because vertical scan wiring cannot cross the SRAM column or the monitor
channel. No chain crosses between clocks, so no lockup latch is needed.
At the top no chain ends on the first stage of a synchronizer, which the
clock-domain crossing check would reject. The twelve
``scan_in`` and ``scan_out`` ports carry the eight partition chains and the
four top chains. Each chain's last flip-flop drives its ``scan_out`` port
through an AND gate with ``scan_en``, beside the port, so that the port is
0 in normal operation, as the interface specification states, and holds
still outside shift.

``scripts/scan_shift.py`` traces every chain of a netlist from its
``scan_in`` to its ``scan_out`` port and shifts random bits through all of
them in simulation. It passes a chain through an AND gate only where the
gate's other input carries ``scan_en``. Liberty gives a clock gate's latch
only as a state table, which the simulation cannot read, so the script
models ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` itself. A flop behind a
partition clock gate shifts because ``scan_en`` holds the gate open, and it
stays on the chain of the clock that feeds the gate. At the top the script
first flattens the netlist with the partitions' netlists, so that the
partition chains are shifted through the top's wiring.

Memory test
-----------

``fpe_mbist`` drives the BIST ports of all twelve SRAM wrappers with one set
of controls (``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren`` and
``bist_addr``) and gives each SRAM its own copy of the write bit in
``bist_bit``, which the list, target and result buffers replicate onto
every data bit of that SRAM. The SRAMs run on ``clk`` during the test, so no clock
switch or clock gate is involved.

.. list-table:: Write bit copies
   :header-rows: 1

   * - ``bist_bit``
     - SRAMs
   * - 0 to 3
     - ``u_list_buf`` bank A, words 0 to 3
   * - 4 to 7
     - ``u_list_buf`` bank B, words 0 to 3
   * - 8 and 9
     - ``u_tgt_buf``, low and high halves
   * - 10 and 11
     - ``u_res_buf``, low and high halves

The twelve copies and the sequencer's own ``bit_q`` load the same next
state in the same cycle, so each SRAM sees the bit exactly when a single
register would have driven it. Each copy sits in its own ``always_ff``
block marked ``(* keep *)``. Synthesis merges registers with equal next
states, even bits of one kept vector, and only separate kept registers come
through it as twelve flip-flops that placement can put beside their SRAMs.
The copies were added after top run 05, where one register drove all 704
BIST data pins through a 14-level buffer tree along the SRAM column and
missed setup by 0.213 ns at the slow corner. The BIST address, write,
read and memory enable pins had at least 0.467 ns of slack in that run,
so each of them still comes from one register.

A test starts when the synchronized ``RUN`` is 1 and the controller is
idle. ``active_q`` rises and stays high until ``RUN`` falls, and it drives
``bist_en`` directly. The bist mode constraints apply their case analysis
to this register, so keep its name. The controller then performs one
access in every cycle, 2,560 in all.

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations
   * - 0
     - 0 to 255
     - write 0
   * - 1
     - 0 to 255
     - read 0, write 1
   * - 2
     - 0 to 255
     - read 1, write 0
   * - 3
     - 255 to 0
     - read 0, write 1
   * - 4
     - 255 to 0
     - read 1, write 0
   * - 5
     - 0 to 255
     - read 0

The read and the write of one address take two consecutive cycles. Read
data reaches the wrappers' capture registers two cycles after the read is
driven, so the expected value travels through a two-stage pipeline beside
it. Each of the eight list words and four buffer words is compared with the
solid expected word, and the compare is registered beside the SRAM before
a mismatch sets that SRAM's ``FAIL`` bit, which holds until ``RUN`` falls.
The compare register was added after top run 03, where the compare and the
OR into ``FAIL`` in one cycle missed setup by 1.86 ns across the die.
``DONE`` rises 2,565 ``clk`` cycles after the synchronized ``RUN`` rises,
well within the 3,000 that the specification allows.

Setting ``RUN`` to 0 ends or aborts the test at the first ``clk`` edge
after the synchronized ``RUN`` falls. ``bist_en`` falls, and ``DONE`` and
``FAIL`` are cleared.

``rst_n`` aborts a running test as soon as ``core_rst_n`` falls. A ``RUN`` that is still 1 after
the reset does not start a new test. The controller first has to see
``RUN`` at 0, so you must set ``RUN`` to 0 and then to 1 again. This keeps
the SRAMs with the core after a reset that was meant to end the test.

``make check-bist`` runs the test on the final netlists of both levels in
Icarus, with the PDK's cell models and the SRAMs' functional models.
``scripts/bist_sim.py`` builds the simulation around
``tests/unit/bist_gate_tb.sv``, which drives the block only through its
TAP. It reads ``IDCODE``, sets ``RUN`` through ``MBIST_CTRL``, reads
``MBIST_STATUS`` until ``DONE`` is 1, and then sets ``RUN`` to 0 and reads
the status once more. A run passes when ``DONE`` and ``ACTIVE`` read 1 no
later than a capture 3,022 ``clk`` cycles after Update-DR (the 3,000 of
the specification plus three ``jtag_tck`` cycles through the status
synchronizer), the ``FAIL`` bits equal the expected ones, no status bit is
unknown, and the status reads 0 after ``RUN`` falls. The ``FAIL`` bits
follow the order of the write-bit copies in the table above. The second
run holds bit 17 of word 77 of list bank B word 1
(``u_list_buf.u_bank_b_word1.u_sram``) at 0 after every write and expects
``FAIL`` bit 5 alone. As in the four-state check, every register output in
the cell models is given 0.1 ns, because with zero delays a register
behind a deeper clock buffer takes its neighbour's new value.

Unit tests
----------

The unit tests run on Verilator from the repository root with
``sh tests/unit/ctrl_run.sh``. The memory test uses the PDK's behavioral
SRAM models with ``FUNCTIONAL`` defined. Outputs go to
``build/topctrl/unit``.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``ctrl_resets_tb``
     - Assertion at the second or third rising edge of each clock at four
       points of the cycle, release after two edges, either reset alone,
       and the ``scan_mode`` bypass
   * - ``ctrl_tap_tb``
     - IDCODE after reset, IR capture, BYPASS for listed and unlisted
       codes, ``MBIST_CTRL`` and ``MBIST_STATUS``, reset by five TMS-high
       cycles and by ``jtag_trst_n`` during a scan, Pause-DR, ``jtag_tdo``
       changing only on the falling edge, and the instruction and ``RUN``
       loading on the falling edge in Update-IR, Update-DR and
       Test-Logic-Reset at 1 MHz and 20 MHz, with ``jtag_tck`` then held low
   * - ``ctrl_regs_tb``, at each divider phase
     - Reset values, ``wstrb``, ``SLVERR`` cases, read and write in one
       cycle, ``TERMS`` carries and its latch, ``ERRORS`` saturation,
       ``CLEAR`` under events and against an event in the same cycle, the
       first access after each reset, a pending response through each
       reset, and each reset at eight points of a ``CLEAR`` in flight
   * - ``ctrl_mbist_tb``
     - The full sequence on the SRAM pins, a clean pass through the TAP
       with asynchronous ``jtag_tck``, stuck data bits and a cell upset
       flagged on the right SRAM only, abort by ``rst_n``, by ``RUN`` and
       by ``jtag_trst_n``

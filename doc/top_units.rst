Top-level data path
===================

The top level takes packets from the input stream, keeps lists and targets
in SRAM, broadcasts one list entry at a time to the four partitions and
turns their sums into result packets. Lists flow through two ping-pong banks,
targets through a FIFO of groups, and results through a ring of groups. Every
unit below takes ``SLOTS`` from ``fpe_pkg``, and ``S`` stands for it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fpe_axis_in``
     - Header checks, error codes, pairing of lists with target groups, and
       the writes into the list banks and the target buffer
   * - ``fpe_list_buf``
     - Two list banks of four 256 x 64 SRAMs with their list descriptors
   * - ``fpe_tgt_buf``
     - Target buffer of two 256 x 48 SRAMs and the tags of waiting groups
   * - ``fpe_bcast``
     - Entry sequencer, target and softening loads, stage A and stage B
   * - ``fpe_drain``
     - Result capture, FP32 conversion (one ``fpe_fp32`` per partition),
       assembly and staging
   * - ``fpe_res_buf``
     - Result buffer of two 256 x 48 SRAMs and the headers of reserved groups
   * - ``fpe_axis_out``
     - Result packets on the output stream
   * - ``fpe_sram_256x64``, ``fpe_sram_256x48``
     - SRAM wrappers with a capture register on the macro output

Buffers
-------

Each SRAM wrapper registers the macro output with no logic in front of the
register. Read data is therefore on the wrapper's ``dout`` two cycles after
the cycle in which the read is presented. The register is clock-gated to the
cycle after each read, because the macro holds its output between reads, and
``dout`` then keeps the last data read. The memory test
drives the same wrappers through the macros' own BIST ports.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Organization
     - SRAM instances
   * - List bank A
     - Entry i at address i. Word w holds bits ``64w`` to ``64w + 63`` of
       the 224-bit entry, and the top 32 bits of word 3 are unused.
     - ``u_list_buf.u_bank_a_word0.u_sram`` to
       ``u_list_buf.u_bank_a_word3.u_sram``
   * - List bank B
     - As bank A
     - ``u_list_buf.u_bank_b_word0.u_sram`` to
       ``u_list_buf.u_bank_b_word3.u_sram``
   * - Targets
     - Ring of 256 targets, one 96-bit target a word. The low SRAM holds
       bits 47 to 0.
     - ``u_tgt_buf.u_low.u_sram``, ``u_tgt_buf.u_high.u_sram``
   * - Results
     - Ring of 256 results, one 96-bit result a word. The low SRAM holds
       bits 47 to 0.
     - ``u_res_buf.u_low.u_sram``, ``u_res_buf.u_high.u_sram``

Beat k of a list entry is written straight into word k of its bank, so the
64-to-224 gearbox needs no register. A particle writes words 0 and 1 only,
and its reads leave words 2 and 3 disabled. Stage A selects no quadrupole
word for a particle, which gives the zero quadrupole that the partitions
expect. Targets are assembled from the current and the previous beat and
written on beats 1 and 2 of each three-beat pair.

The list, target and result buffers have one port each. A list bank is
written only while it is filled and read only while its list runs, so its
port never sees both. In the target buffer a stream write wins and the
target load tries again in a later cycle. In the result buffer a drain write
wins, because the drain has no back-pressure, and the output side reads the
beat again.

Input packets
-------------

``fpe_axis_in`` registers every accepted beat. A header beat is decoded in
the cycle after it is accepted, and ``s_axis_tready`` is low during that
cycle. ``EPS2`` is sampled in the cycle in which the header is accepted.
The header checks run in this order, and the first one that fails gives the
error code:

1. ``MAGIC`` and ``KIND`` (code 1).
2. A target header's ``COUNT`` must be ``4S`` (code 2), and the header
   must not carry ``s_axis_tlast`` (code 3); a header that passes both
   waits for room for a whole group.
3. A list waits for a free bank before any other check. Then N + M above
   256 gives code 2, no waiting group gives code 5, and a tag other than the
   oldest waiting group's gives code 6.

A list that passes its header checks is paired with the oldest waiting
group and takes a bank. Codes 3 and 4 are found on the payload beats, by
comparing ``s_axis_tlast`` with the last beat that the header implies. A
list with code 2, 3 or 4 whose tag matches the oldest waiting group keeps
its bank, which then holds an empty list with the dropped flag set. A
target packet with code 3 or 4 is rolled back, so it loads nothing. Each
dropped packet gives one ``err_valid`` pulse with its ``err_code``.

A target group waits for its list from the end of its packet. Because the
target buffer holds 256 targets, at most ``256 / 4S`` groups (16 at
``S = 4``) can wait, and you must not send more target packets ahead of their
lists than that, or the stream stops.

Sequencing
----------

``fpe_bcast`` issues at most one item a cycle to the spine: a list entry, a
target or the softening value. Entries take priority. A particle entry is
followed by the next entry exactly ``S`` cycles later and a cell entry
``3S`` cycles later, across list boundaries as well, so back-to-back lists
run without a bubble.

While a list runs, the cycles between its entries load the next list's
``4S`` targets (target t goes to partition ``t / S``, slot ``t % S``) and
send its softening value as a config item to all four partitions. This
starts once the running list has issued its first entry and the next list
has been paired, even while the next list is still being written.

A list starts with its first entry when all of these hold:

* its bank is complete;
* its targets and its config have been issued;
* the result buffer has room for one more group, which is reserved at that
  moment together with the group's tag and dropped flag;
* the entry spacing allows it, and the list end spacing below allows its
  last entry if it has only one.

An empty or dropped list runs as one particle of zero data with
``bc_first`` and ``bc_last`` set. Each entry gives a ``terms_valid`` pulse
with ``terms_add`` equal to ``4S`` for a particle and ``12S`` for a cell.

List ends
---------

The last entry of a list waits until at least ``4S + 4`` cycles have passed
since the previous last entry. When the previous list ended with a cell and
this one ends with a particle, it waits ``6S + 4`` cycles instead. A cell's
drain starts ``2S`` cycles later than a particle's, so this keeps the drain
bursts of two groups at least ``4S + 4`` cycles apart, which the partitions'
drain copies and the drain staging below rely on. The rule only slows down
lists shorter than about ``2S`` entries.

Stalls
------

.. list-table::
   :header-rows: 1

   * - Condition
     - Effect
   * - Core reset, memory test, or ``CTRL.ENABLE`` low between packets
     - ``s_axis_tready`` low
   * - List header and no free bank
     - ``s_axis_tready`` low until the running list has read its last entry
   * - Target header and fewer than ``4S`` free targets
     - ``s_axis_tready`` low until loads free the room
   * - Result buffer holds ``256 / 4S`` groups
     - The next list does not start
   * - ``m_axis_tready`` low
     - Results wait in the result buffer, and once it is full the lists and
       then the input stop

``s_axis_tready`` first rises in the cycle after the third ``clk`` edge that
follows the release of ``rst_n``, because the core reset has two
synchronizer stages and the ready flag one register.

Latency
-------

The count starts at the ``clk`` edge at which the SRAM samples the read.
The read command is registered one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - SRAM read and capture register beside the macro
     - 1
   * - Bank select and stage A, in the SRAM column at the spine
     - 1
   * - Stage B, one register cluster per partition pair
     - 1
   * - Partition input register
     - 1
   * - Partition scheduler, pipeline and accumulator to the first
       accumulator write
     - 20
   * - Total
     - 24

Stage B for the west pair drives ``u_part0`` and ``u_part2``, and stage B
for the east pair drives ``u_part1`` and ``u_part3``. The total equals the
specification's limit of 24 cycles, so no stage can be added on this path
without removing another.

Result drain
------------

Each partition's ``rs_`` port is captured at the top and converted by its
own ``fpe_fp32`` (three cycles). A further register follows each converter.
The east partitions' converters are placed beside their result ports and the
result buffer stands in the west, so this register gives the wire across the
die a cycle of its own. The components are then assembled into a 96-bit
result from a two-stage delay line, because x, y and z of one slot arrive in
consecutive cycles. The drain writes one result a cycle into the word that
the group reserved, at ``base + p * S + s`` for partition p and slot s.

All four partitions see each entry in the same cycle, so their results
finish together, four every three cycles for ``3S`` cycles. The drain serves
them in fixed priority:

.. list-table::
   :header-rows: 1

   * - Partition
     - Staging
     - Written
   * - 0
     - none
     - in the cycle its result finishes
   * - 1
     - one result
     - one cycle later
   * - 2
     - one result
     - two cycles later
   * - 3
     - ``S`` results, one per slot
     - after the burst, slot s in cycle ``3S + 7 + s``

Cycles are counted from the one in which the first x component of the burst
is on ``rs_``. A result finishes five cycles after its z component, so slot s
of partition 0 is written in cycle ``3s + 7``, and the group's last write is
in cycle ``4S + 6``. With ``m_axis_tready`` high and no packet ahead of it,
the group's header beat is valid six cycles after that write.

The staging is empty before the next burst can start, because bursts are at
least ``4S + 4`` cycles apart. The assertions ``hold1_free``, ``hold2_free``
and ``last_free`` check that no staged result is overwritten.

Result packets
--------------

``fpe_axis_out`` starts a packet when a whole group has been written. Every
beat of a result pair uses one 48-bit word from each result SRAM, as the
table shows, so each beat is a single read and the 96-to-64 gearbox has no
storage. Results r0 and r1 are the pair's even and odd results.

.. list-table::
   :header-rows: 1

   * - Beat
     - Low SRAM word
     - High SRAM word
   * - 0
     - r0
     - r0
   * - 1
     - r1
     - r0
   * - 2
     - r1
     - r1

Reads are issued one beat a cycle ahead of the output register. A beat that
cannot enter the output register, because ``m_axis_tready`` held it or a
drain write took the port, is read again, and the reads already in flight
behind it are discarded. ``group_sent`` pulses when the last beat of a
packet leaves, and the group's room is then free.

Status
------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``core_ready``
     - Core out of reset and no memory test running
   * - ``busy``
     - A complete list waits or runs, or a group is reserved and its packet
       has not left
   * - ``bank_full[1:0]``
     - The bank holds a list, from its header until its last entry is read
   * - ``tgt_groups``
     - Target groups waiting for a list
   * - ``res_groups``
     - Groups written to the result buffer whose packet has not left

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Assertion
     - Invariant
   * - ``fpe_bcast``
     - ``entry_gap``, ``last_gap``
     - Spacing of entries and list ends at the partition ports
   * - ``fpe_bcast``
     - ``start_prepared``, ``start_room``, ``one_command``
     - A list starts only when loaded and reserved, one item a cycle
   * - ``fpe_list_buf``
     - ``fill_owned``, ``read_owned``, ``bank_exclusive``, ``alloc_free``
     - Bank ownership
   * - ``fpe_tgt_buf``
     - ``target_overflow``, ``target_committed``, ``group_overflow``,
       ``group_underflow``
     - Target ring and tag queue bounds
   * - ``fpe_res_buf``
     - ``reserve_room``, ``done_reserved``, ``header_ready``
     - Reserved room and group counts
   * - ``fpe_drain``
     - ``hold1_free``, ``hold2_free``, ``last_free``, ``component_order``
     - Staging and the order of x, y and z
   * - ``fpe_axis_out``
     - ``beat_active``
     - Beats belong to the group being sent

Unit test
---------

``tests/unit/top_run.sh`` builds ``fpe_top`` with the SRAM models and runs
``top_datapath_tb`` for two seeds. The test forces a partition model onto
the drain inputs that returns one burst of random sums for each list, and
converts the same sums with its own ``fpe_fp32`` to predict the results. It
checks every broadcast entry, target and softening value, the spacing rules,
the error codes, the cycle in which each group's last result is written, and
every result packet. It covers one group, an empty
list, targets sent ahead, all six error codes, short lists with stalls on
both streams, a full result buffer, and six lists of 256 particles, for
which it prints the throughput (4000 terms per 1000 cycles at ``S = 4``).
For the first entry of the first list it counts the cycles from the edge at
which the list SRAM samples the read to the edge at which ``u_part0`` writes
its first accumulator, prints them and fails above 24.

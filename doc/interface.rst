Lochan-FPE interface
====================

Lochan-FPE computes the gravitational acceleration on groups of target
particles. You send a group of targets and then its interaction list on the
input stream, and the block returns one FP32 acceleration vector for each
target on the output stream. Control and status registers sit on an AXI4-Lite
slave, and the memory built-in self-test is run through a JTAG TAP.

The engine has four partitions of ``SLOTS`` target slots each, so a group
holds exactly ``4 * SLOTS`` targets. The released configuration has
``SLOTS = 2`` (8 targets a group). The arithmetic of every term is given in
the arithmetic chapter of this specification, and the reference model
reproduces every result bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 140 MHz (7.142 ns). Every stream port is sampled on its
       rising edge.
   * - ``axil_clk``
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising
       edges in phase with rising edges of ``clk``. The block cannot tell
       which ``clk`` edge is aligned, and works at both phases.
   * - ``jtag_tck``
     - TAP clock, up to 20 MHz, asynchronous to the others. ``jtag_tdo``
       changes on the falling edge.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released
       synchronously to ``clk``.
   * - ``axil_aresetn``
     - AXI4-Lite reset, active low. Asserted asynchronously, released
       synchronously to ``axil_clk``.
   * - ``jtag_trst_n``
     - TAP reset, active low, asynchronous.

Each reset acts alone as the table below gives. No reset creates or repeats a
register command, and no port accepts a transfer while the logic behind it is
in reset. A ``CLEAR`` write whose response a reset drops may or may not have
acted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears all core state: both list banks, waiting target groups, the
       partitions, the result buffer, the counters ``GROUPS``, ``TERMS``,
       ``ERRORS`` and the memory BIST controller (a running test is
       aborted). A packet in progress on either stream is lost, and
       ``m_axis_tvalid`` falls even without ``m_axis_tlast``. ``CTRL`` and
       ``EPS2`` keep their values. The AXI4-Lite slave accepts no new
       address after the second or third rising ``axil_clk`` edge after
       ``rst_n`` falls (an address taken at that edge completes) until the
       release has reached both clock domains, and completes a response
       that it has already started.
   * - ``axil_aresetn``
     - 4 ``axil_clk`` cycles
     - Returns the AXI4-Lite slave to idle (a pending response is dropped)
       and ``CTRL`` and ``EPS2`` to their reset values. The core goes on
       computing and streaming. Lists whose header is accepted after the
       release use the reset value of ``EPS2``.
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` cycles
     - Puts the TAP into Test-Logic-Reset with ``IDCODE`` selected and
       clears ``MBIST_CTRL.RUN``, which aborts a running memory test.
       Five ``jtag_tck`` cycles with ``jtag_tms`` high do the same at the
       falling edge in Test-Logic-Reset.

Inside the block, ``rst_n`` and ``axil_aresetn`` act at a clock edge, the
second rising edge after they fall (or the third, where the first sample
comes too close to the edge). ``rst_n`` reaches the core at a ``clk`` edge
and the slave at an ``axil_clk`` edge, and ``axil_aresetn`` reaches the
slave, ``CTRL`` and ``EPS2`` at an ``axil_clk`` edge and the ``clk`` half of
the ``CLEAR`` request at a ``clk`` edge. Both clocks must run while a reset
is asserted, and at power-up the outputs are defined only from the third
rising edge of their clock with the reset low. A signal that crosses between ``clk`` and ``axil_clk``
therefore changes only at a clock edge, in a reset too: a write is accepted
whole, with its response, or not at all, a list uses one ``EPS2`` value
whole, and a ``CLEAR`` clears every counter or none. Either reset clears
both halves of the ``CLEAR`` request and the latched ``TERMS_HI`` word.

The AXI4-Lite slave first accepts an address at the third rising
``axil_clk`` edge after the later of the two releases, and
``s_axis_tready`` first rises after the third rising ``clk`` edge after the
release of ``rst_n``, so the first beat moves at the fourth. A transfer
offered in the first cycle after a reset ends is held off by the handshake
and is never lost.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - Input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Result stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a result packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     - 
     - 
     - ``axil_clk``
     - AXI4-Lite slave without PROT: 12-bit ``awaddr`` and ``araddr``,
       32-bit ``wdata`` and ``rdata``, 4-bit ``wstrb``, 2-bit ``bresp`` and
       ``rresp``
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - ``jtag_tck``
     - TAP inputs, sampled on the rising edge
   * - ``jtag_tdo``
     - out
     - 1
     - ``jtag_tck``
     - TAP output, driven on the falling edge; 0 outside Shift-IR and
       Shift-DR. ``jtag_trst_n`` sets it to 0 at once.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; hold at 0 in normal operation
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode (bypasses the reset synchronizers); hold at 0 in normal
       operation. The clock gates are held open by ``scan_en``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - 
     - Scan chains. Chains 0 to 2 hold ``clk`` registers of the top level,
       chain 3 the ``axil_clk`` registers, and chain ``4 + 2p + c`` is chain
       ``c`` of partition ``p``. ``scan_out`` is 0 in normal operation.

Both streams follow the AXI4-Stream handshake: a beat moves in a cycle where
``tvalid`` and ``tready`` are both high, and ``m_axis`` holds its data
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.

Input packets
-------------

Every packet on ``s_axis`` starts with a header beat and ends with a beat
that has ``s_axis_tlast`` set. A group is sent as one target packet followed,
at any later time, by one list packet with the same group tag. Target packets
may run ahead of their lists by several groups.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:56]
     - ``MAGIC``
     - 8'hA5
   * - [51:48]
     - ``KIND``
     - 1 for targets, 2 for a list
   * - [39:32]
     - ``TAG``
     - Group tag, returned in the result header
   * - [24:16]
     - ``CELLS``
     - Number of cell entries M (lists only)
   * - [8:0]
     - ``COUNT``
     - Number of targets (must be ``4 * SLOTS``), or of particle entries N
   * - other
     -
     - Ignored

A target packet carries ``4 * SLOTS`` targets, two in three beats, so it has
``1 + 6 * SLOTS`` beats. Target ``t`` of the group is loaded into partition
``t / SLOTS``, slot ``t % SLOTS``, and its result comes back in the same
position of the result packet. A list packet carries N particle entries and
then M cell entries, with N + M at most 256, so it has ``1 + 2N + 4M``
beats. Positions are three 32-bit two's-complement coordinates, masses are
FP32, and quadrupole components are bfloat16 (see the arithmetic chapter).

.. list-table:: Payload beats
   :header-rows: 1

   * - Item
     - Beat
     - [63:32]
     - [31:0]
   * - Target pair (targets 2k and 2k+1)
     - 0
     - y of 2k
     - x of 2k
   * -
     - 1
     - x of 2k+1
     - z of 2k
   * -
     - 2
     - z of 2k+1
     - y of 2k+1
   * - Particle entry
     - 0
     - y
     - x
   * -
     - 1
     - mass
     - z
   * - Cell entry
     - 0
     - y
     - x
   * -
     - 1
     - mass
     - z
   * -
     - 2
     - {yy, xz}
     - {xy, xx}
   * -
     - 3
     - reserved (ignored)
     - {zz, yz}

Within a 32-bit half the first-named quadrupole component is in the upper
16 bits. A particle entry has a quadrupole of zero.

A list is paired with the oldest target group that has no list yet, and only
if its tag equals that group's tag. At most ``256 / (4 * SLOTS)`` target
groups (32 at two slots) can wait for their lists. The stream stops at the
header of the next target packet until a list starts, so the host must send a
list before more target packets than that are outstanding. A list with N = M = 0 is valid: it runs
as one particle of zero mass, so its group returns results of zero.

Malformed packets
-----------------

A malformed packet is dropped. Its beats are accepted and discarded up to and
including the next beat with ``s_axis_tlast``, ``ERRORS.COUNT`` is
incremented, and ``ERRORS.LAST`` takes the code below.

.. list-table::
   :header-rows: 1

   * - Code
     - Case
     - Outcome
   * - 1
     - ``MAGIC`` wrong or ``KIND`` other than 1 and 2
     - Packet dropped
   * - 2
     - Target packet with ``COUNT`` other than ``4 * SLOTS``, or list with
       N + M above 256
     - Packet dropped
   * - 3
     - ``s_axis_tlast`` before the last beat that the header implies
     - Packet dropped at that beat
   * - 4
     - No ``s_axis_tlast`` on the last beat that the header implies
     - Packet dropped up to the next beat with ``s_axis_tlast``
   * - 5
     - List while no target group is waiting for a list
     - List dropped
   * - 6
     - List whose tag differs from the oldest waiting target group's tag
     - List dropped, and the target group keeps waiting

The header checks are made in the order of the codes 1, 2, 5 and 6, so a
header with ``s_axis_tlast`` set and a bad count gives code 2. Codes 3 and 4
apply only to a packet that passed the header checks. A dropped target
packet loads nothing. A list dropped for code 3 or 4, or
for code 2 while its tag equals that of the oldest waiting target group, is
replaced by an empty list for that group, so the group still returns a
result packet, with ``DROPPED`` set in its header. A list dropped for code 5 or 6 returns nothing.

Result packets
--------------

Each group returns one packet on ``m_axis`` in the order that the lists were
accepted: a header beat and then ``4 * SLOTS`` results, two in three beats
(``1 + 6 * SLOTS`` beats), with ``m_axis_tlast`` on the last beat. A result
is the acceleration (ax, ay, az) in FP32, placed in the beats as x, y and z
are placed for a target pair.

.. list-table:: Result header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:56]
     - ``MAGIC``
     - 8'hA5
   * - [51:48]
     - ``KIND``
     - 3
   * - [52]
     - ``DROPPED``
     - The group's list was malformed and an empty list was run in its place
   * - [39:32]
     - ``TAG``
     - The group's tag
   * - [8:0]
     - ``COUNT``
     - ``4 * SLOTS``
   * - other
     -
     - 0

The result buffer holds 256 results. A list starts computing only when room
for its whole group is reserved there, so a slow reader stalls the engine
and no result is ever overwritten or lost.

Flow control
------------

``s_axis_tready`` is low while the core is in reset (it falls after the
second or third rising ``clk`` edge after ``rst_n`` falls, and a beat taken
at that edge is lost with its packet), while the memory test
holds the SRAMs, and between packets while ``CTRL.ENABLE`` is 0. A header
beat is always taken when offered, and ``s_axis_tready`` then stays low for at
least one cycle while it is decoded. It stays low longer while a list header
waits for a free list bank, and while a target header waits for room for a
whole group in the target buffer (256 targets). A packet that has started is
accepted to its end even if ``CTRL.ENABLE`` falls, and inside a packet
``s_axis_tready`` may fall for a cycle or more. ``CTRL.ENABLE`` acts on
headers offered after its write response.

Registers
---------

All registers are 32 bits wide, and bits that the table does not name read
as 0. An address that is not listed, or whose two low
bits are not zero, answers ``SLVERR`` (read data 0). A write to a read-only register answers ``SLVERR``
and changes nothing. Writes honor ``wstrb`` for each byte.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4650_4531
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0100_0040 + ``SLOTS`` (0x0100_0042 as released)
     - [3:0] ``SLOTS``, [7:4] partitions (4), [24:16] list capacity (256)
   * - 0x008
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``ENABLE``: accept new packets. [1] ``CLEAR``: writing 1 clears
       ``GROUPS``, ``TERMS`` and ``ERRORS``; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - [0] ``READY``: core out of reset and no memory test running.
       [1] ``BUSY``: a complete list waits or runs, or a result packet has
       not left yet. [2] bank A is in use, from its list's header until its
       last entry is read. [3] the same for bank B. [4] ``BIST``:
       memory test running. [15:8] target groups waiting for a list (a group
       counts until its list header has been checked, which waits for a
       free bank).
       [23:16] result packets waiting, the one leaving included
   * - 0x010
     - ``EPS2``
     - RW
     - 0x3380_0000
     - Softening length squared, FP32, in position units squared
       (the reset value is 2^-24)
   * - 0x014
     - ``GROUPS``
     - RO
     - 0
     - Result packets sent, wrapping. A packet counts one ``clk`` cycle
       after its last beat is accepted
   * - 0x018
     - ``TERMS_LO``
     - RO
     - 0
     - Terms computed, low word. Reading it also latches the high word
   * - 0x01C
     - ``TERMS_HI``
     - RO
     - 0
     - High word latched by the last read of ``TERMS_LO``. Either reset and
       ``CLEAR`` set it to 0
   * - 0x020
     - ``ERRORS``
     - RO
     - 0
     - [15:0] ``COUNT``: malformed packets, saturating. [27:24] ``LAST``:
       code of the latest one, 0 if none

A list of N particles and M cells adds ``4 * SLOTS * (N + 3M)`` to
``TERMS``, and an empty or dropped list adds ``4 * SLOTS``.

The slave accepts a write one cycle after it sees ``awvalid`` and ``wvalid``
both high, raising ``awready`` and ``wready`` together, and answers on the
next cycle with ``bvalid`` held until ``bready``. Ready never depends on valid
in the same cycle. It accepts a read when ``arvalid`` is
high and answers on the next cycle with ``rvalid`` held until ``rready``. At
most one write and one read are outstanding.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write of one register accepted in the same cycle
     - The read returns the value before the write
   * - ``CLEAR`` and a counter event in the same cycle
     - The counter is cleared and the event is not counted. For
       ``GROUPS`` the event is the count one cycle after the last beat
   * - Read after ``CLEAR``
     - A read accepted after the ``CLEAR`` write's response returns the
       cleared value or a count of later events only
   * - ``EPS2`` written while lists arrive
     - A list uses the ``EPS2`` value held when its header beat is
       accepted. A header accepted after the write response uses the new
       value, one accepted before the write data was accepted uses the old
       value, and one accepted in between may use either
   * - Target packets for later groups while a list runs
     - Allowed. They wait in the target buffer and never disturb the
       running group
   * - Memory test and stream traffic
     - The test takes every SRAM. Stop traffic before starting it, and
       assert ``rst_n`` after it, because the buffers' contents are then
       undefined

TAP and memory test
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 4'b0101. Unlisted instructions select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001 (selected after reset)
     - 32 bits, 0x1F9E_0001
   * - ``MBIST_CTRL``
     - 4'b1000
     - 1 bit, ``RUN``. Capture-DR loads the current value, Update-DR sets it
   * - ``MBIST_STATUS``
     - 4'b1001
     - 16 bits, captured in Capture-DR: [0] ``DONE``, [1] ``ACTIVE`` (the
       test holds the SRAMs, from the start until ``RUN`` falls),
       [13:2] ``FAIL`` (one bit per SRAM), [15:14] 0
   * - ``BYPASS``
     - 4'b1111
     - 1 bit, captures 0

Setting ``RUN`` to 1 starts one March C- test of all twelve SRAMs at the
core clock, ``{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);
any(r0)}`` with solid all-zero and all-one words. It needs ``rst_n``
released, starts within 8 ``clk`` cycles of the falling ``jtag_tck`` edge in
Update-DR and ends with ``DONE``
set within 3,000 ``clk`` cycles of Update-DR. The march makes one access
per ``clk`` cycle, 2,560 in all, and ``DONE`` reads 0 until its last read
has been compared. ``DONE`` and ``ACTIVE`` then hold 1 until ``RUN`` falls.
``rst_n`` aborts a running
test, after which ``DONE`` and ``ACTIVE`` read 0. ``STATUS.BIST`` follows
``ACTIVE``. A ``FAIL``
bit is set when a read of that SRAM returns a wrong word. Setting ``RUN`` to
0 clears ``DONE`` and ``FAIL`` and gives the SRAMs back to the core within
8 ``clk`` cycles of the falling ``jtag_tck`` edge in Update-DR, and
``jtag_trst_n`` or the TMS reset does so within 8 ``clk`` cycles of its
assertion or of the falling edge in Test-Logic-Reset. A
``RUN`` still at 1 after ``rst_n`` does not start the test again: set it to 0
and then to 1. The
``FAIL`` bits are ordered as bank A words 0 to 3 (bits [63:0] to [255:192]
of an entry), bank B words 0 to 3, the target buffer's low and high halves,
then the result buffer's low and high halves.

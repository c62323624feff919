Force partition
===============

A force partition (``fpe_part``) holds ``SLOTS`` target particles and
evaluates one target-source term a cycle. The top level broadcasts each list
entry to all four partitions, and every partition steps through its own slots
for that entry. The terms go through the arithmetic pipeline (``fpe_pipe``)
into the accumulator (``fpe_accum``), and each slot keeps three 48-bit sums
and one exponent. When a list ends, every slot moves its sums into a drain
copy and starts the next list from zero, and the partition returns the drain
copies one component a cycle.

The partition has no parameters of its own. It takes ``SLOTS`` from
``fpe_pkg``, and every value below that depends on it is given in terms of
``S = SLOTS``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``fpe_sched``
     - Holds the entry, steps slot (inner loop) and pass (outer loop), and
       issues one term a cycle with its target position and softening
   * - ``fpe_slots``
     - Next and active target positions, sums and exponent, drain copy and
       flags of every slot, and accumulator stage two
   * - ``fpe_pipe``
     - Term arithmetic with a fixed latency ``LATENCY``
   * - ``fpe_accum``
     - Accumulator stage one, which reads the slot and aligns the term
   * - ``fpe_part_drain``
     - Sends full drain copies on the ``rs_`` port

Ports
-----

Every ``bc_`` input is captured in an input register, and every ``rs_``
output leaves from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously. The partition
       releases it again through its own two-flop synchronizer, so the
       bus must stay idle for three cycles after ``rst_n`` rises
   * - ``bc_valid``
     - in
     - 1
     - A broadcast item is on the bus this cycle. The top gives each
       partition its own ``bc_valid``
   * - ``bc_kind``
     - in
     - 2
     - 0 particle, 1 cell, 2 target, 3 config
   * - ``bc_first``
     - in
     - 1
     - First entry of a list
   * - ``bc_last``
     - in
     - 1
     - Last entry of a list
   * - ``bc_slot``
     - in
     - 3
     - Slot of a target
   * - ``bc_data``
     - in
     - 224
     - Entry, target or config data
   * - ``rs_valid``
     - out
     - 1
     - A result component is on ``rs_sum`` and ``rs_exp``
   * - ``rs_sum``
     - out
     - 48
     - Two's-complement sum of one axis
   * - ``rs_exp``
     - out
     - 8
     - Exponent of the slot
   * - ``rs_slot``
     - out
     - 3
     - Slot of the result
   * - ``rs_axis``
     - out
     - 2
     - 0 x, 1 y, 2 z
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - ``scan_mode`` makes the reset synchronizer pass ``rst_n``
       directly. ``scan_en`` holds every clock gate open, so that the
       chains shift through the gated registers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains, stitched by the flow. ``scan_out`` is 0 in the RTL

.. list-table:: Broadcast data
   :header-rows: 1

   * - Kind
     - Bits of ``bc_data``
     - Content
   * - particle, cell
     - [95:0]
     - Source position {z, y, x}
   * -
     - [127:96]
     - Mass, FP32
   * -
     - [223:128]
     - Quadrupole {zz, yz, yy, xz, xy, xx}, bfloat16, zero for a particle
   * - target
     - [95:0]
     - Target position {z, y, x}
   * - config
     - [31:0]
     - Softening length squared (eps2), FP32

Bits that the table does not name are ignored.

Lists and targets
-----------------

A target writes its position into the next-position register of slot
``bc_slot``, and a config writes the next eps2 register. Neither disturbs
the list that is running, so you load the next group while the current list
is computed. The entry that carries ``bc_first`` makes every slot's next
position active, and the next eps2 active, before its own first term. Terms
of the previous list that are still in the pipeline carry the values that
were active when they were issued.

The active eps2 register has no reset, so you must send a config before the
first list after a reset. Target positions have no reset either, and a
group's targets must be loaded before its list starts.

The scheduler issues the terms of an entry in consecutive cycles:

* a particle gives ``S`` terms, slots 0 to ``S - 1`` in pass 0;
* a cell gives ``3S`` terms, pass 0 for slots 0 to ``S - 1``, then pass 1,
  then pass 2.

Every term of the last pass of the entry with ``bc_last`` is marked as the
last term of its slot. When that term leaves accumulator stage two, the slot
copies its new sums and exponent into its drain copy, marks the copy full,
and reads as zero sums at the accumulator's start exponent from then on. An
empty list is sent as one particle of zero mass with ``bc_first`` and
``bc_last`` set, and needs no special handling.

Timing contract
---------------

The partition never stalls the broadcast, so the top must keep the spacing
below. Targets and configs may arrive in any cycle that holds no entry.

.. list-table::
   :header-rows: 1

   * - Item
     - Earliest next entry
   * - particle entry
     - ``S`` cycles later
   * - cell entry
     - ``3S`` cycles later
   * - entry with ``bc_last``
     - next entry with ``bc_last`` ``4S + 4`` cycles later

Assertions in ``fpe_sched`` check the contract in simulation
(``entry_spacing`` and ``list_end_spacing``).

Because the slot index is the inner loop and ``S >= 2``, two terms of one
slot are never issued in adjacent cycles. The pipeline has a fixed latency,
so they also reach the accumulator at least two cycles apart, which lets
each slot's read, align, add and write close in two registered stages with
no multicycle path. The assertion ``slot_spacing`` states this on the issue
side.

Latency
-------

Cycle 0 is the cycle in which an entry is on the ``bc_`` ports.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1
   * - scheduler issue register
     - 1
   * - ``fpe_pipe``
     - ``LATENCY``, 17
   * - accumulator stage one
     - 1
   * - accumulator stage two (slot register)
     - 1
   * - total to the first accumulator write
     - ``LATENCY + 4``, 21

The scheduler issues the first term of an entry from the input register
directly. During the swap at a first entry, slot 0 reads its next position
instead of its active one, because the active copies load at the end of that
same cycle.

Results
-------

The drain sequencer waits on one slot at a time, from slot 0 upward. When
that slot's drain copy is full, it sends x, y and z in three consecutive
cycles, clears the full flag with the z component and moves to the next
slot. A group therefore leaves in ``3S`` cycles, in slot order. The return
has no back-pressure, so the top must take a component in every cycle that
``rs_valid`` is asserted. ``rs_sum`` and ``rs_exp`` are valid only with
``rs_valid``.

If the drain is idle, the x component of slot ``s`` is on ``rs_`` in cycle
``LATENCY + 5 + P * S + 3s``, counted from the cycle in which the list's
last entry is on ``bc_``, where P is 0 for a particle and 2 for a cell. With
``LATENCY = 17`` and a particle, slot 0 returns in cycle 22.

A drain copy must never be written while it is still full, and the assertion
``drain_overwrite`` in ``fpe_slots`` checks this. Let slot 0 of a list take
its last write in cycle w. Slot s takes it in cycle ``w + s`` and its z
component leaves in cycle ``w + 3s + 3``, so the next list may write slot s
no earlier than cycle ``w + 3s + 4``. The next list's slot s write comes
``D + (P' - P) * S`` cycles after this one, where D is the distance between
the two ``bc_last`` entries. The worst case is a cell followed by a particle,
which needs ``D - 2S >= 2(S - 1) + 4``, that is ``D >= 4S + 2``. When a
drain falls behind, because several such pairs come in a row, the lists'
own length of at least ``4S + 2`` cycles each gives it back more than the
``3S`` cycles that a group takes. The contract's ``4S + 4`` therefore leaves
two cycles of margin.

Clock gating
------------

Registers that load only on an enable, or that stand still through a whole
entry kind, take their clock from a clock gate (``fpe_clkgate``, which holds
the kit's ``sg13g2_slgcp_1``). The gate's latch holds the enable while
``clk`` is high, so the gated clock cannot glitch, and ``scan_en`` holds every
gate open in shift. The gate takes the clock ahead of the leaf buffers, so
its enable must settle earlier than a register's data. Every enable is
therefore a register output or a short decode of register outputs.

.. list-table:: Gated register groups at ``SLOTS = 2``
   :header-rows: 1

   * - Group
     - Gates
     - Flops
     - Loads when
   * - Next target position of slot s
     - 1 per slot
     - 96 each
     - a target for slot s is in the input register
   * - Active target position of slot s
     - 1 per slot
     - 96 each
     - an entry with ``bc_first`` is in the input register
   * - Sums and exponent of slot s
     - 1 per slot
     - 152 each
     - accumulator stage two writes slot s
   * - Drain copy of slot s
     - 1 per slot
     - 152 each
     - accumulator stage two writes the last term of slot s
   * - Held source position and mass
     - 1
     - 128
     - a particle or a cell entry is in the input register
   * - Held quadrupole word
     - 1
     - 96
     - a cell entry is in the input register
   * - Next and active eps2
     - 2
     - 32 each
     - a config, or an entry with ``bc_first``
   * - ``fpe_quad`` stages 3 to 8
     - 6
     - 136, 336, 228, 136, 116, 96
     - the term entering the stage is valid and in pass 1 or 2
   * - ``rs_sum`` and ``rs_exp``
     - 1
     - 56
     - the drain copy that the sequencer waits on is full

The 19 gates clock 2,384 of the partition's 5,683 flops. Three groups keep
values that differ from an ungated design, and no output shows it. The held
quadrupole word keeps the last cell's word through particle entries, and
the ``fpe_quad`` stages keep the last quadrupole pass's values through
particle terms and pass 0, because only passes 1 and 2 read either. ``rs_sum``
and ``rs_exp`` hold their last result while ``rs_valid`` is low.

In the peak workload, a particle-only list with both slots busy, each slot's
sums and the held entry load every other cycle, and the other groups stand
still. About 2,170 flops then take no clock edge in an average cycle.

Clock tree
----------

OpenROAD's tree builder builds the tree from ``sg13g2_buf_16`` alone, with
at most eight registers within 60 um on a leaf buffer, because the kit's
fanout limit of 8 binds clock nets too, and with a buffer every 100 um on
the upper levels. It gives the 19 clock gates a small tree of their own and
builds one branch below each gate. It balances the gated branches against
the free registers by adding whole buffer stages (``delaybuf_*``) ahead of
the gates, from an estimate made before the branches exist, so some groups
end a stage late or early. Leaf buffers that serve one to three outlying
registers carry little load and arrive early as well.

The tree step then balances the legalized tree at the slow corner, in two
moves, and never moves the latest register, so insertion does not grow.
First it removes, latest group first, each added stage that has registers
more than 0.075 ns after the mean arrival, as long as none of them then
lands more than 0.075 ns before the mean. Then it delays the
early branches with buffers of its own (``clkdelay_*``), first whole gated
groups at the gate's clock pin and then single leaves, into the 0.15 ns
below the latest register. A buffer that would push its registers past the
latest one is tried in the next stronger size, which has less delay, and is
taken out when no size fits. The window of 0.15 ns leaves most of the
specification's skew to the top, because skew is measured flat over both
levels.

On partition run 12 the step removed three added stages, two ahead of the
eps2 gates and one ahead of the result gate, and added 71 delay buffers,
four of them at gates. The figures below are taken after the
step's timing repair, with clock arrival at the register clock pins.

.. list-table:: Clock tree of partition run 12
   :header-rows: 1

   * - Figure
     - Builder alone
     - Balanced
   * - Insertion at slow (ns)
     - 1.581 to 1.978
     - 1.696 to 1.850
   * - Insertion at fast (ns)
     - 0.778 to 0.943
     - 0.802 to 0.943
   * - Clock buffers
     - 1,558
     - 1,626
   * - Setup WNS and TNS at slow (ns)
     - -0.246 and -21.1
     - -0.213 and -10.0
   * - Hold WNS at fast (ns)
     - 0.046
     - 0.050

The latest registers at both corners sit in the ``fpe_quad`` stage 1 and 2
groups, on three leaves near the east edge that hang on about 460 um of
wire from their branch point. That last hop is mostly wire, which slows less than the
buffers from the slow to the fast corner, so the fast corner keeps a
spread of 0.14 ns.

Reset
-----

``rst_n`` empties the input register, the issue register, the pipeline's
valid flags and all full flags, and sets every slot's sums to 0 and its
exponent to ``EXP_START``. A list that
is running and any results that have not left are lost. Target positions and
eps2 have no reset, so you must load the targets and send a config again
before the next list. The reset is released through the partition's own
two-flop synchronizer, so the first ``bc_`` item can arrive in the fourth
cycle after ``rst_n`` rises, after three idle cycles.

Verification
------------

The unit testbench ``tests/unit/part_tb.sv`` drives the ``bc_`` ports with
directed and random lists at the contract's tightest spacing and looser,
with targets and configs in the gaps. It checks every term at the pipeline
input (slot, pass, last flag, entry, target position and eps2), that no slot
reaches the accumulator in adjacent cycles, every accumulator read against
the previous write to that slot, every drain component, the return order and
the latency. It takes the arithmetic from the RTL that it runs on and does not
check it. You run it, for three seeds, with:

.. code-block:: sh

   tests/unit/part_run.sh

The slot spacing is proved on ``fpe_sched`` with SymbiYosys, in prove mode
with ``abc pdr``, for ``SLOTS`` of 2, 4 and 8. The harness
``formal/sched_spacing.sv`` assumes the timing contract at the scheduler's
input and proves ``slot_spacing``, ``entry_spacing`` and
``list_end_spacing``. The proof reads ``formal/clkgate_open.sv`` in place of
the clock gate, a model that passes the clock. None of the three properties
reads a gated register, and the solver steps every register on one clock. All three tasks pass in a few seconds:

.. code-block:: sh

   cd formal
   sby -f -j 2 --prefix ../build/partctrl/formal/sched_spacing sched_spacing.sby

The proof was also run on copies that break the spacing, to show that it can
fail. With ``chparam -set SLOTS 1`` it fails ``slot_spacing`` at step 3, and
with a slot counter that stays on the last slot when the pass advances it
fails ``slot_spacing`` at step 6 with ``SLOTS = 4``.

The drain bound was checked in simulation on a copy with the list-end
assertion relaxed, sending a one-cell list and then a one-particle list.
At ``SLOTS`` of 2, 4 and 8 a distance of ``4S + 1`` fires ``drain_overwrite``
and ``4S + 2`` passes.

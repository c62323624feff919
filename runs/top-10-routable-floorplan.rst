Top run 10: the routable floorplan on partition run 14
======================================================

A build of the top from synthesis with the flow of commit ``b7102c2``:
the partitions turned MY, R0, R180 and MX, the keep-out 300 um west of the
partition block's centre, the drain placed freely (top trials 07 to 09),
the H trunk and region trees, and the SRAM data-input buffers in their pin
channels. It is built on partition run 14's clock-tree views
(``build/fpe_part14/views_cts``), as the flow intends, so that it runs
while the partition routes; its ECO and final stage time the partitions
on their final views. Build folder ``build/toptrial6``, four threads to
global route and eight after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Clock tree
     - -0.18
     - +0.05
     - trunk arms balanced to the partition pins; partition flops centred
       at 3.829 ns slow and 1.897 ns fast; no pad at a partition's clock
       pin
   * - Global route
     - -1.41 before repair
     - -0.63 before repair
     - no overflow on any layer after the flow's 30 rounds; corridors past
       the keep-out: north 91 wires on Metal3 and 134 on Metal5, south 73
       and 42, of 178 tracks a layer

Clock windows at the tree stage
-------------------------------

From ``scripts/cts_flat.tcl`` on ``4_cts.odb`` (placement parasitics, one
corner a session, the constraints' 5% derates), with partition run 14's
clock-tree views (internal latency 1.554 to 1.707 ns slow):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: spread, insertion (ns)
     - Fast: spread, insertion (ns)
   * - ``clk``
     - 0.560, 3.553 to 4.114
     - 0.460, 1.613 to 2.073
   * - ``axil_clk``
     - 0.429, 3.639 to 4.068
     - 0.179, 1.528 to 1.707

Every group's window opens within 0.09 ns of the others at the slow corner;
the derates take about 0.4 ns of each window.

Repair at global route, stopped
-------------------------------

The flow's setup repair on the global-route parasitics ran 90 minutes
without finishing its first pass over 471 endpoints and was stopped. The
same global route, run again without repair and read with
``estimate_parasitics -global_routing``, gives the causes:

* Setup, -1.405 ns at ``u_list_buf.owned[0]`` (15 endpoints below -0.9 ns
  in ``u_list_buf``, ``u_axis_in.err_code``, ``u_tgt_buf`` tags and
  ``u_bcast``). The worst path leaves ``u_axis_in.list_wr_data[2]``
  through a hold delay cell (``sg13g2_dlygate4sd2_1``) that the tree
  stage's hold repair put on the register's output, where it drives
  0.204 pF and takes 1.552 ns, and the launch clock arrives 0.44 ns after
  the capture clock (4.155 against 3.718 ns).
* Hold, -0.627 ns at list bank B's SRAM data inputs (words 2 and 3), the
  data arriving through the pin-channel buffers.

The SRAMs' hold time at the slow corner is about 1.0 ns after the clock
edge (their setup time is -0.9 ns), so every SRAM input needs delay, and
general hold repair had put it on shared register outputs.

Trial 11: SRAM hold on the SRAMs' own branch
--------------------------------------------

The tree stage was run again from run 10's placement (``build/toptrial7``)
with a step that delays each SRAM input that misses hold ahead of the
channel buffer that drives only SRAM pins, or at the pin itself, before
general hold repair (``b39b978``). It placed 407, 216 and 85 delay cells
in three passes (``sg13g2_dlygate4sd1_1`` to ``sd3_1``); the tree stage
then read setup -0.18 ns and hold +0.05 ns, as before. At global route,
before repair, the worst setup path no longer runs through a delay cell
(-1.057 ns, ``u_bcast.p2_entry`` to ``u_bcast.a_low[0]``), and hold at
list bank B's data inputs still read -0.627 ns until the stage's own
repair.

That worst path's launch clock arrives 1.1 ns after its capture clock on
the route's estimate: its leaf hangs below a buffer named ``wire19906``
(0.43 ns into 0.09 pF), put on the clock net by the electrical repair
after the tree, and three leaf pads. The setup repair at global route
stalled again in its first pass (over 30 minutes at 289 endpoints), so
the stall does not come from the hold cells. The next run needs the
repair kept off the clock nets, and the global-route repair bounded or
left to the ECO on extracted parasitics.

Detailed route, the ECO on the partition's final views, the GDS and
sign-off were not run.

.. image:: top-10-placed.png
   :width: 100%

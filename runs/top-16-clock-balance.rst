Top runs 16 and 16b: every clock sink balanced on the extracted route
=====================================================================

Two trials of a new clock balance in the first ECO stage, each on a copy of
top run 14d's build up to detailed route (``build/top16``, ``build/top16b``)
with partition run 15's views; the ECO, the second ECO, the final stage and
the GDS were run again. The balance is off in the flow's default
(``TOP_CLOCK_BALANCE=1`` turns it on), because neither trial has yet met
setup at sign-off.

Cause
-----

``make check-flat`` read the flat clock window at 1.590 ns at the slow
corner and 0.788 ns at the fast one on top run 14b (limit 0.7 ns). The
sinks that set the window's edges were read on top run 14d's sign-off
netlist and parasitics, at the slow corner in func mode, with the 5%
derates:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
   * - Partition flops, all four partitions
     - 22,916
     - 3.632
     - 4.222
   * - Top registers and SRAM clock pins
     - 4,202
     - 3.202 (``u_drain.g_part[3].u_fp32``)
     - 4.793 (``u_mbist.bist_en[7]``, list bank B SRAMs)

Both edges are the top's own sinks, whose midway arrivals spread from
3.37 to 4.56 ns, while the partitions' flops lie within 3.82 to 4.02 ns.
The tree stage had balanced the same sinks to within 0.1 ns of 3.98 ns on
its wire estimate. On the route, long branches of the main register tree
came out up to 0.6 ns slower and short ones up to 0.5 ns faster, so no
estimate at the tree stage holds the window. The ECO's own extraction of
the routed database reads the same arrivals as sign-off (3.41 to 4.60 ns
before any change), so the balance is done there.

Fix
---

``flow/top/clock_balance.tcl``, called from ``flow/top/eco.tcl`` before
the repairs:

* Pads (buffers added by the tree stage) that delay only sinks later than
  0.1 ns past the top's mean are taken out, as long as every sink below
  stays at or after the mean at both corners. This runs ahead of the
  incremental global route, and the merged nets are made anew before it
  ends, because ``remove_buffers`` inside it stopped on GRT-0703.
* The target is half a pad under the latest top sink that is left. Each
  partition's arm gets pads ahead of its last trunk buffer, on the trunk's
  rule, and every branch whose sinks are all early gets pads from the root
  down, each at the pin it delays. The counts come from the arrivals before
  any pad, at 0.13 ns a pad at the slow corner; the slow corner sets the
  count within 0.08 ns past the fast corner's target.
* The second ECO reports the window on the extraction of the reroute.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 14b / 14d
     - Top run 16
     - Top run 16b
   * - Pads taken out, pads added (arms, branches)
     -
     - 104, 30 and 191
     - 104, 30 and 125
   * - Window planned in the ECO, slow / fast (ns)
     -
     - 0.645 / 0.319
     - 0.643 / 0.341
   * - Window on the reroute's extraction, slow / fast (ns)
     -
     - 0.960 / 0.412
     - 0.820 / 0.385
   * - ``make check-flat`` func, clk spread slow / fast (ns)
     - 1.590 / 0.788 (14b)
     - 0.969 / 0.444
     - 0.821 / 0.420
   * - Flat hold at the fast corner (ns)
     - -0.023 (14b)
     - +0.017
     - +0.037
   * - Sign-off setup, slow corner (ns)
     - +0.015 (14d)
     - -0.121
     - -0.174

``make check-flat`` ran in func mode only on both trials, on the outputs
of ``signoff run --only timing`` (``build/signoff16`` and
``build/signoff16b``); the shift and bist modes and the other sign-off
checks were not run on the trials. The second ECO's estimate of the slow
window (0.960 and 0.820 ns) matched the flat check's (0.969 and 0.821 ns).
On top run 16b sign-off's timing also read one pin over its capacitance
limit (``u_list_buf.u_bank_a_word0.dout[20]``, 304.8 fF against 300 fF).

.. code-block:: text

   flat timing, mode func, corner slow          (top run 16b)
   setup WNS -0.174 ns, TNS -1.508 ns
   clock clk: 27118 pins, insertion 3.943 to 4.764 ns, spread 0.821 ns
   flat timing, mode func, corner fast
   hold WNS 0.037 ns
   clock clk: 27118 pins, insertion 1.704 to 2.124 ns, spread 0.420 ns

What is open
------------

* The trials read the slow window 0.2 to 0.3 ns wider after the reroute
  than planned. In top run 16 a pad placed at an SRAM's corner drove 400 um
  of wire to the clock pin (0.36 ns against 0.13 ns); pads now stand at
  their pins. In top run 16b all but 71 sinks came out within 0.1 ns of
  their planned arrival; the 71 (list bank B's read-data registers and
  seven of ``u_bcast``) lie 0.21 ns late behind a pad that was taken out
  and a pad added above it, whose merged net was routed anew. Taking out
  only pads over sinks past the target, with the target lowered round by
  round, avoids that pair; it was tried only on top run 14d's route
  (planned 0.635 ns slow), not in a routed trial.
* Setup: the second ECO's sizing met setup on its estimate (+0.009 ns in
  top run 16, +0.001 ns in 16b) that sign-off then missed by 0.121 and
  0.174 ns on the drain's converter paths
  (``u_drain.g_part[2].u_fp32.kept_q`` to ``out_data``) after the final
  reroute. The balance raised these registers' insertion from about 3.4 to
  4.3 ns, and their clock paths part near the root (0.02 ns of
  reconvergence credit), so the 5% derates take about 0.1 ns more of the
  path. A target set by the latest top sink keeps every insertion high: a
  balance that also lowers the main register tree's insertion (its twelve
  root pads, 1.5 ns) is the next step, together with setup margin on
  these paths.

.. image:: top-16b-final.png
   :alt: Top run 16b, final database: cells of the top, SRAM column in the west, four partitions, spine and keep-out

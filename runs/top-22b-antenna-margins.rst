Top run 22b: antenna guards where the ratio reads high
======================================================

Top run 22's final stage put a diode beside every SRAM input and did not
converge (runs/top-22-macro-antennas.rst). Top run 22b runs a new final
stage on top run 22's databases up to the reset ECO, which are unchanged.
It was built before partition run 15b's views were written, so it read
partition run 15's views: it is a trial of the final stage, not a layout
that ``make`` rebuilds, and it went to no sign-off.

The final stage (flow/top/final.tcl, flow/top/sram_guards.tcl,
flow/common/antenna.tcl)
------------------------------------------------------------------------

* A partition pin, or a gate that a partition drives, takes a new diode
  only where its net has none. On top run 22's reset-ECO database every
  such net had one, 413 of them more than 20 um from the pin (the global
  route's diodes were legalized 20 to 88 um along the dense pin edges),
  which run 22's final stage guarded again.
* ``check_antennas -verbose`` gives every gate's cumulative ratio. An SRAM
  input whose top wire reads 49% of the limit or more takes a diode, so
  that the top wire and the SRAM's own share (up to 41%) stay under 90%:
  two pins, ``A_CLK`` and ``A_BIST_CLK`` of ``u_res_buf.u_high.u_sram``,
  one clock net, at 64%. The next highest SRAM input read 40%.
* After the stage's existing repairs, every gate at 90% of the limit or
  more without a diode within 20 um takes one against its cell's east
  side, with the SRAMs' 6 um keep-out standing; only the new diodes are
  legalized and only their nets are routed again, up to three rounds. The
  stage fails on any gate still at 95%.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - electrical repair, as in top run 22
     - 2 clock drivers sized, 1 net split
   * - guards ahead of the reroute
     - 0 partition pins without a diode on their net; 1 diode for the two
       SRAM clock pins; reroute 0 router violations
   * - antenna rounds on violations
     - 3 violations left by the ECO, 1 round, none left
   * - margin rounds
     - 73 gate pins at 90% or more (the worst 199.17 on Metal4, at
       ``u_drain.g_part[1].u_fp32.out_data[24]``); round 1: 64 diodes
       (pins of one net within 20 um share one), 4 pins left; round 2: 4
       diodes, none left; 0 router violations
   * - estimates after the stage
     - setup +0.05 ns, hold +0.06 ns
   * - GDS
     - written, with partition run 15b's GDS

The stricter antenna check on the GDS
-------------------------------------

``scripts/check_antenna.sh`` on the top's GDS (eight threads, about 45
minutes) fails on one gate, read on Metal4 and each layer above it::

   antenna_report: gate polygon: (1922.61,1592.66;...): Ant.b_Metal4 at a ratio of 201.6
   antenna_report: gate polygon: (1922.61,1594.625;...): Ant.b_Metal4 at a ratio of 201.6
   antenna_report: FAIL, 8 antenna violations over 31 rules

The three nets of top run 21 (``u_part1/bc_data[19]``,
``u_part2/bc_data[71]``, ``u_part2/bc_data[169]``), the SRAM inputs and
partition run 15's clock gate all pass.

The gate lies inside ``u_part0``: the input of ``hold9847``
(``sg13g2_dlygate4sd3_1``), which ``bc_data[77]`` drives directly inside
the partition. The top's wire to ``u_part0/bc_data[77]`` reads 44% of the
limit in ``check_antennas``, against the smallest input gate area, and has
no diode within 20 um; the partition's own wire to that gate reads 68% of
the limit in the partition. Neither level sees the sum.

Fix
---

The final stage now reads the partition's final database in a session of
its own and takes, for each partition input, the highest fraction of the
limit that a gate behind it reads inside the partition. A partition input
whose top fraction and that share together reach 90%, with no diode
within 20 um, takes a diode 2 um outside the partition's edge, both ahead
of the reroute and in each margin round. On top run 22b's final database
that rule names seven pins at 90% or more, five of them without a diode
within 20 um, and ``bc_data[77]`` of ``u_part0`` among them (111% so
read). The share is read against the smallest gate area, so it reads high:
``u_part0/bc_data[172]`` and ``bc_data[135]`` read 101% and 105% so, and
the check on the GDS passed both. Top run 22c is the first top built with
the rule.

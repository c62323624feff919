Top run 22c: the top rebuilt on partition run 15b
==================================================

Partition run 15b's antenna stage moved its final timing views by up to
21.9 ps, so ``make gds-top`` ran the top's four ECO stages again on them,
from top run 22's unchanged route, and then the final stage with both
antenna rules of top run 22b's record: the margin rounds at 90% of the
limit, and a diode beside each SRAM or partition input whose top wire and
the macro's own share reach 90% (runs/top-22b-antenna-margins.rst). Flow
of ``e02e544``; threads as the makefile pins them (8 from the route on).

.. image:: top-22c-final.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 22c
   * - first ECO
     - before -2.493 ns, TNS -26.17 ns, hold -0.131 ns fast; repaired
       (estimate) +0.022 ns, hold +0.100 ns; two antenna rounds; 0 router
       violations; -2.210 ns on its reroute's extraction
   * - second and third ECO
     - +0.070 ns and +0.072 ns after sizing (estimates), hold +0.100 ns;
       0 router violations; 20 and 17 minutes
   * - reset ECO
     - clear arcs -0.464 ns before; setup +0.073 ns, hold +0.100 ns fast
       after (estimates)
   * - final stage
     - 2 clock drivers sized, 1 net split; partition own shares read for
       238 inputs (highest 73.8% of the limit); 72 gate pins at 90% or
       more before the reroute; diodes beside 5 partition inputs and the
       two SRAM clock pins (one diode); 3 violations left by the ECO, one
       repair round; margin rounds of 73 pins (64 diodes), 6 and 1;
       afterwards one pin at 90% or more (``fanout8703/A``, 92.9% on
       Metal2, with a diode within 20 um), none at 95%; 0 router
       violations; estimates setup +0.05 ns, hold +0.07 ns
   * - GDS
     - written with partition run 15b's GDS

The final stage's last line says that no gate at 90% is left; one is
(92.9%), under the 95% at which the stage fails. The line's wording is
wrong, not the check.

Checks on this layout
---------------------

* ``make check-antenna TOP_BUILD=build/fpe_top`` (the kit's antenna deck
  on the top's GDS with partition run 15b's GDS and the SRAMs' own
  layout, eight threads): no violation of its 31 rules.
* ``signoff run signoff/fpe_top.toml --record`` on this top with
  partition run 15b's views and sign-off outputs: SIGNOFF PASS, 30 checks
  passed. Setup +0.080 ns, hold +0.081 ns, port skew 0.157 ns, clock
  skew 0.296 ns, clock slew 102.1 ps, IR drop 0.655% (VDD) and 0.673%
  (VSS), power 357.31 mW, wire length 3.97e6 um, cell area 648,410 um2;
  DRC, LVS, antenna, RTL and gate-level bench checks passed. The fpe_top
  rows of runs/signoff.csv come from this run.

Not run on this layout: the other project checks of ``make checks``
(scan, four-state reset, memory test through the TAP, flat timing, supply
EM and IR, clock trunk, TopMetal2 spacing, floorplan checks, hot spot).
This top was built from top run 22's route, not from an empty build
folder; a rebuild from an empty folder at the same flow is recorded
separately.

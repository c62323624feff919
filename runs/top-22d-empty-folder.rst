Top run 22d: the top and partition from an empty build folder
==============================================================

Two builds of both levels from an empty build folder, with ``make -k -j2
signoff-part signoff-top SIGNOFF_FLAGS=--record`` (threads as the
makefiles pin them: the partition four up to placement and five after it,
the top four up to global route and eight after it), each on a clean
checkout.

First build: flow of ``e02e544``
--------------------------------

* Partition: synthesis to GDS gave partition run 15b again. Its antenna
  stage guarded the same seven gates, left none at 90% of the limit and
  no router violation, and ``signoff run`` ended SIGNOFF PASS with every
  figure of runs/signoff.csv equal to partition run 15b's (DRC 1,143 s,
  bench 15 of 15, gatesim 24 of 24, LVS 9 of 9, IR 2 of 2). In that clone
  the lock check reads N/A, since the lock lies outside the checkout, so
  27 checks passed there against 28 in the main checkout.
* Top: synthesis to the route gave 0 router violations, and the first,
  second, third and reset ECO stages gave top run 22c's figures to the
  last digit (first ECO +0.022 ns and hold +0.100 ns after repair,
  -2.210 ns on its reroute's extraction; second ECO +0.072 ns).
* Final stage: the same 72 gate pins at 90% of the limit before the
  reroute and the same 73 pins in the first margin round as top run 22c.
  The second margin round then differed: it guarded 4 pins
  (``_20899_/A2`` at 2.453 of the limit, ``_20480_/A1`` at 1.821,
  ``_20530_/A1`` and ``fanout8703/A``), and its reroute left
  ``u_part3/bc_data[135]`` at 560.50 on Metal2 (2.803 of the limit,
  read against the smallest gate area) with a diode within 20 um that
  joins the net only above Metal2. The margin loop counted that pin as
  guarded, and the stage stopped with "1 gate pins at 0.95 of the limit
  or more: u_part3/bc_data[135]". No GDS was written, and the top had no
  sign-off run.
* Project checks that need no top GDS, run on that build: the project
  checks' self-test, ``make check-rdc``, ``make check-floorplan-part`` and
  ``make check-floorplan-top`` passed; ``make hotspot-top`` on this
  placement (top run 22's, the same as top run 22c's) with partition run
  15b's sign-off power read 547 um, the peak at (2545, 885) um and the
  keep-out at 0.949 of the peak, against 150 um: the listed miss.

The final stage is not repeatable from run to run: its inputs were top
run 22c's to the last digit, yet its second margin round guarded 4 pins
where top run 22c's guarded 6. The cause was not
looked into. ``c71ac1c`` makes the stage mend what a round's reroute
breaks, so that a differing round does not stop it: after every margin
round's reroute the router's own antenna check and repair run again, up
to three repair rounds, as they already ran once before the margin loop.

Second build: flow of ``c71ac1c``
---------------------------------

Started from an empty build folder on a new machine, at ``c71ac1c``.

* Partition: partition run 15b again. The antenna stage guarded the same
  seven gates (the entry clock gate's ``GATE`` input among them), left 0
  of 135,608 gate pins at 90% of the limit and no router violation, in
  one round of 25 minutes. ``signoff run --record``: SIGNOFF PASS, 28
  checks passed (the lock among them), and runs/signoff.csv was left
  unchanged, so every recorded figure equals partition run 15b's: setup
  +0.205 ns, hold +0.047 ns, 75.277 mW, IR 1.01 mV on VDD and 0.89 mV
  on VSS; DRC 2,411 s at two jobs.
* Project checks on it: the partition half of ``make check-scan`` (two
  chains of 2,864 and 2,865 flops, 401 bits, 0 errors) and of ``make
  check-xprop`` (no unknown ``rs_valid`` sample in 40 cycles) passed on
  its sign-off netlist; ``make check-floorplan-part`` passed.
* Top: synthesis to the route with 0 router violations; the first ECO
  read -2.493 ns (TNS -26.168 ns) and hold -0.131 ns before repair, and
  -2.210 ns on its reroute's extraction, the second ECO +0.070 ns and
  the third +0.072 ns (estimates), each as in top run 22c.
* Project checks on the top's placement: the self-test (after the
  machine's SciPy for the tools' Python was installed; without it the
  merged-grid case failed, as a check that cannot run must), ``make
  check-rdc``, ``make check-floorplan-top`` passed; ``make hotspot-top``
  with partition run 15b's sign-off power read 547 um, the peak at (2545,
  885) um, the keep-out at 0.949 of the peak: the listed miss.

* Reset ECO: +0.073 ns and hold +0.100 ns with the clear arcs (estimates),
  7 cells resized or new, 81 nets routed again, 0 router violations, as
  in top run 22c.
* Final stage: 2 clock drivers sized, 1 net split, 72 gate pins at 90%
  of the limit or more before the reroute, 5 partition inputs and 2 SRAM
  inputs guarded, 3 violations left by the ECO and repaired in one round;
  margin round 1 beside 73 pins (as in top run 22c), whose reroute left 2
  router antenna violations, mended in one repair round; margin round 2
  beside 3 pins, whose reroute again left 2, mended in one round; then 0
  of 70,676 gate pins at 90% of the limit or more, none at 95%.
* GDS written with partition run 15b's GDS.
* ``signoff run signoff/fpe_top.toml --record``: SIGNOFF PASS, 30 checks
  passed (lock included; frozen, rebuilt, faults and record not
  applicable). Setup +0.081 ns, hold +0.065 ns, port skew 0.126 ns, clock
  skew 0.267 ns, clock slew 102.1 ps, IR drop 7.86 mV (0.655%) on VDD and
  8.08 mV (0.673%) on VSS, power 357.32 mW, wire length 3.97e6 um, cell
  area 648,414 um2; DRC (1,611 s), LVS, antenna, RTL and gate-level bench
  checks passed. The fpe_top rows of runs/signoff.csv come from this run.
* ``make check-tm2``: no pair of wide TopMetal2 lines closer than 5 um.

.. image:: top-22d-final.png

Running when this record was written: ``make check-antenna`` on the top's
GDS with the partitions, and ``make check-scan check-xprop check-bist
check-flat check-power check-mergedem check-trunk`` on both levels'
sign-off outputs. Their results are not in this record.

Results that came in after the record above (same build):

* ``make check-antenna`` on the top's GDS with partition run 15b's GDS:
  PASS, no violation of the deck's 31 rules.
* ``make check-bist``: clean and stuck-cell runs pass (``DONE`` 2,591
  cycles after Update-DR; ``FAIL`` bit 5 alone with the stuck cell).
* ``make check-scan``: both levels pass.
* ``make check-flat``: FAIL. The spread of ``clk`` arrivals over both
  levels reads 0.706 ns at the slow corner in func, shift and bist,
  against 0.7 ns (top run 21: 0.664 ns); typical and fast pass. This is
  a miss on this top; it was not looked into.
* ``make check-xprop``, ``check-power`` (EM within 60% of the DC limit,
  IR within 2%, at 1.25 times the workload), ``check-mergedem`` and
  ``check-trunk``: PASS. Their figures were not copied into the README's
  table, which keeps top run 21's.

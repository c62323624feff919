Top run 20: resets on clock edges, TAP on the falling edge
===========================================================

Top run 20 is the first layout of the top RTL of ``4734c0c``, in which every
raw reset reaches only the first stage of a two-flop synchronizer and the
TAP loads its instruction register and ``RUN`` on the falling ``jtag_tck``
edge. It was built on a new machine from the flow of ``5ebe5e6`` on
partition run 15's views, which the partition flow rebuilt here (its route
logged the same violation counts, 14,740 down to 0, and the same antenna
rounds, 36 and 3 nets, as partition run 15).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 20
   * - clock tree
     - setup 0.00 ns, hold +0.05 ns after repair
   * - global route
     - no overflow; after repair -1.71 ns, TNS -116.3 ns, hold -0.10 ns
       (top run 19: -2.78 ns after repair)
   * - detailed route
     - 0 violations, 0 antenna violations
   * - first ECO
     - after repair (estimate) +0.011 ns, hold +0.264 ns slow, +0.100 ns fast;
       1,512 nets routed again
   * - second ECO, on the extraction of the first's reroute
     - -3.842 ns, TNS -29.27 ns; after sizing (estimate) +0.032 ns
   * - third ECO, on the extraction of the second's reroute
     - -0.072 ns, TNS -0.132 ns; after sizing (estimate) +0.046 ns
   * - final
     - no antenna violation; flow report +0.05 ns setup, +0.07 ns hold;
       two diodes on ``scan_mode``'s net at 2.61 ns of slew

Sign-off
--------

``signoff run signoff/fpe_top.toml`` at ``5ebe5e6`` with the working
tree's bench and flow: SIGNOFF FAIL, 26 checks passed, among them setup
(+0.099 ns), hold (+0.064 ns), DRC, LVS, antenna, routing, ``rtl``,
gate-level runs 24 of 24 and power (357.11 mW). These failed::

    FAIL  crossings    reset/rst_n: u_resets.u_core.u_release.q, u_resets.u_cross_axil.u_release.q:
                       matches no crossing that an earlier entry has not taken
    FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst antenna_604/A 2.611 ns (at most 2.507)
    FAIL  clocks       slew/func/typ_1p20V_25C: 178.52 ps (at most 150), u_mbist.bist_wen[8]$_DFF_PN0_/CLK; 9 of 4395 pins over
    FAIL  levels       fpe_part: report.json says FAIL
    FAIL  record       excepted_endpoints: 2046, recorded as 2084; wire_length_um: 3.9653e+06, recorded as 4.3512e+06

* Crossings: the reset entries still named each synchronizer's second
  stage, which the raw reset no longer reaches. They now name the first
  stages alone.
* Electrical: the ``sg13g2_buf_16`` that drives ``scan_mode`` to the four
  partitions is at its largest size, so no ECO pass sizes it.
* Clocks: a leaf pad ``sg13g2_buf_4`` before three memory-test copies, and
  the ``sg13g2_inv_1`` that now clocks six falling-edge TAP registers
  (0.265 and 0.294 ns at the slow corner; no other clock pin is over
  0.2 ns there).
* Levels: the partition's sign-off ran while the bench was being changed
  and failed its bench and gate-level runs; its other 26 checks passed.
  With the bench of this commit the partition's gate-level runs pass 24 of
  24 (``signoff run --only gatesim``).
* Record: the new layout's figures differ from top run 19b's.

The final stage now sizes up the driver of any clock pin over 0.2 ns of
slew at the slow corner, and splits a slew violator's net whose driver is
a buffer at its largest size (flow/top/final.tcl). That run had not ended
when this record was written; the project's checks, the layout picture
and the hand-off views were not made for top run 20.

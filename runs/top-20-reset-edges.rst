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
a buffer at its largest size (flow/top/final.tcl).

Top run 20b: the final stage again
----------------------------------

Top run 20b is top run 20's third ECO database through the new final
stage (flow of ``1e54751``). Its first try stopped on the placement check:
``insert_buffer`` appends a number to the buffer name that it is given, so
the stage looked the new buffer up under the wrong name, left it locked
and unlegalized, and the site check failed. The stage now takes the new
buffer from a far load's pin. The rerun logged::

    final: clk_leaf_pad21261 to sg13g2_buf_8 for u_mbist.bist_en[8]$_DFF_PN0_/CLK at 0.157 ns
    final: _26950_ to sg13g2_inv_2 for u_tap.ir_q[0]$_DFFE_NN1P_/CLK at 0.140 ns
    final: final_split_124733 beside antenna_908 takes 6 far loads of scan_mode_buffered20546
    final: 2 clock drivers sized up, 1 nets split

(the slews are read after the change), routed the touched nets to 0
violations, and its antenna section found no violation.

``signoff run signoff/fpe_top.toml --record`` at ``1e54751``, with the
partition's sign-off of the same commit beside it: SIGNOFF PASS, 30
checks passed::

    PASS  crossings    8 of 8 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       33 of 33 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    setup/func/slow_1p08V_125C  0.063693 ns, u_mbist.bist_addr[2]$_DFFE_PN0P_/Q to u_mbist.bist_wen[8]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C   0.063467 ns, s_axis_tdata[46] to u_axis_in.list_wr_data[46]$_DFFE_PP_/D
    slew/func/typ_1p20V_25C     102.23 ps (at most 150), u_mbist.bist_wen[8]$_DFF_PN0_/CLK
    port_skew/func/slow/clk     0.11718 ns (at most 0.5)
    power total                 357.1 mW on the run test=workload
    drop/VDD 0.66567 %, drop/VSS 0.67267 % (at most 1)

Setup fell from +0.099 ns (top run 20) to +0.064 ns. The worst path now
ends at ``u_mbist.bist_wen[8]``, one of the three memory-test copies behind
the leaf pad that the final stage sized up, whose clock therefore comes
earlier; the change in that clock arrival was not read separately. An earlier sign-off
of the same layout (started while the partition's own sign-off was still
running) failed LVS and levels and read 56.0 mW, because the partition's
results were not yet there; it is not counted.

The partition's ``signoff run --record`` at the same commit passes with
partition run 15's figures (setup +0.205 ns, hold +0.048 ns, 75.276 mW).

Project checks on top run 20b
-----------------------------

On top run 20b's and the partition's sign-off outputs (``make checks``
targets, one by one):

* scan shift: partition 401 bits, top with its partitions 12 chains,
  27,225 flops, 9,555 bits, 0 errors: PASS
* four-state reset: 0 unknown samples (40 cycles partition, 60 top): PASS
* memory test through the TAP: ``DONE`` read 2,591 cycles after
  Update-DR, ``FAIL`` 0; with a stuck cell, ``FAIL`` bit 5 alone: PASS
* TopMetal2 spacing: 146 wide shapes, no close pair: PASS
* clock trunk: 56 nets, 6.7% on wires and 7.0% on vias: PASS
* reset domains (``make check-rdc``): 5 synchronizer stages, 0 faults:
  PASS
* floorplan checks, partition and top (top run 20's placement): PASS
* hot spot: 547 um from the keep-out's centre (listed miss)

* supply EM and IR at 1.25 times the workload (``make check-power``):
  top 38.1% (Metal1 VDD rail), partition 22.9%, drop 0.94% (VDD) and
  0.93% (VSS) over both levels: PASS
* merged grid (``make check-mergedem``): worst 43.8% (TopMetal2, north
  VSS tap), drop 0.96% and 1.01%: PASS
* flat timing (``make check-flat``), every mode: PASS for the first time
  on a signed-off top::

      clock clk: 27142 pins, insertion 3.966 to 4.631 ns, spread 0.664 ns   (slow)
      clock clk: 27142 pins, insertion 1.718 to 2.127 ns, spread 0.409 ns   (fast)
      setup WNS 0.064 ns (slow), hold WNS 0.049 ns (fast)

* hand-off views (``make views`` on top run 20b and partition run 15): 31
  read-backs pass

Paths through clear arcs
------------------------

``make check-flat`` now also reports, for information in func mode, the
paths from each reset's synchronizer through a register's clear-to-Q arc
to a register or output that this reset does not clear, with OpenSTA's
preset and clear arcs switched on. Sign-off leaves these arcs out. Top run
20b::

    clear arcs from u_resets.u_core.u_release.q$_DFF_P_/CLK (2226 registers in reset with it, 188 others)
      setup: worst -0.726 ns to s_axis_tready, 3 endpoints under 0
      u_regs.s_axil_rdata[1]$_DFFE_PN0P_/D -0.019
      s_axis_tready -0.726
      m_axis_tvalid -0.041

The other seven sources (the axil and crossing synchronizers and the four
partitions' own) have no path under 0.2 ns, and there is no hold path
under 0.2 ns at either corner. The worst path runs from the core reset's
synchronizer through about 1.9 ns of reset tree to ``u_mbist.active``'s
clear and on to ``s_axis_tready``, as a rise that ``ready_q``, cleared by
the same reset, masks. A separate query (``report_checks`` through
``u_axis_in.ready_q``'s clear, same session set-up) reads the fall that
settles the output at -0.064 ns, and ``m_axis_tvalid`` falls through its
own register's clear at -0.041 ns. These misses stay open; no repair was
tried.

.. image:: top-20b-final.png
   :alt: Top run 20b, final layout


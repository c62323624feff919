Top run 21: paths through the reset clears
==========================================

Every internal reset asserts at its synchronizer's clock edge, so a path
from that flop through the reset tree and a register's clear-to-Q arc to an
output, to a register of another reset, or to the enable of a clock gate
that clocks such a register is an ordinary one-cycle path. Sign-off leaves
OpenSTA's clear and preset arcs out and never times these paths. ``make
check-flat`` now times them with the arcs on, in func, shift and bist at
the slow, typical and fast corners, setup and hold, with the mode's derates,
uncertainty and port budgets, and fails on any path under 0.

Cause
-----

On top run 20b the check fails in func and bist mode at the slow corner::

    clear arcs from u_resets.u_core.u_release.q$_DFF_P_/CLK (2226 registers in reset with it, 188 others, 2 gate enables)
      setup: worst -0.726 ns to s_axis_tready, 3 endpoints under 0
      u_regs.s_axil_rdata[1]$_DFFE_PN0P_/D -0.019
      s_axis_tready -0.726
      m_axis_tvalid -0.041
    FAIL clear-arc setup -0.726 ns to s_axis_tready (3 endpoints)            (func, slow)
    FAIL clear-arc setup -0.041 ns to m_axis_tvalid (2 endpoints)            (bist, slow)

The core reset's synchronizer feeds the scan-mode multiplexer, whose
``sg13g2_nand2_2`` (its largest size) drove the tree's first level, 0.113 pF
at 0.559 ns of slew, and chains of ``sg13g2_buf_2`` placed by the
placement's repair followed. The tree took about 2.2 ns to
``u_mbist.active`` and ``u_axis_in.ready_q``, about 350 um from the
synchronizer, and the 2.9 ns output budget on ``s_axis_tready`` left no
room for the clear-to-Q arc and the 1.5 mm run to the port on the west
edge.

Fix
---

A new stage, ``flow/top/reset_eco.tcl``, runs between the third ECO and
the final stage. It extracts the third ECO's reroute, switches the arcs on,
makes false in its own session the paths that the check does not count,
puts a ``sg13g2_buf_16`` after a largest-size driver with more than 0.4 ns
of slew on a counted path, sizes to 0.1 ns of margin and repairs hold as
the third ECO does, and routes only the nets that changed. On top run 20b's
third ECO database it changed six cells and routed 70 nets again with no
violation::

    reset_eco: before slow with clear arcs setup wns -0.667, hold wns 0.236
    reset_eco: sg13g2_buf_16 after _23906_ (sg13g2_nand2_2) on core_rst_n
    reset_eco: repaired slow with clear arcs setup wns 0.046, hold wns 0.236
    reset_eco: repaired removal fast 0.108 ns at u_regs.eps2[14]$_DFFE_PN0P_/RESET_B

The sized cells are ``place16598`` and ``place16568`` (``sg13g2_buf_2`` to
``_4``), ``fanout20725`` (``sg13g2_buf_8`` to ``_16``) and
``u_mbist.active`` (``sg13g2_sdfrbpq_1`` to ``_2``); hold repair added one
delay cell. The final stage then ran as before (two clock drivers sized,
``scan_mode``'s net split, one diode round).

Top run 21 is that database through the final stage, built by running the
two stages' scripts at ``87da456`` on top run 20b's third ECO database;
sign-off read this build. ``make gds-top`` in an empty build folder at
the same commit rebuilt ``1_synth.v`` and every database through the
third ECO byte for byte equal to top run 20b's, and through the reset ECO
(``5_6_reset.odb``) equal to this build's. Its final stage wrote the same
DEF, and a GDS whose records are the same apart from the library and
structure dates. The two final databases differ in their bytes; what
differs in them was not looked into.

Results
-------

``signoff run signoff/fpe_top.toml --record`` at ``87da456``, with the
partition's ``signoff run --record`` of the same tree beside it (SIGNOFF
PASS, partition run 15's figures): SIGNOFF PASS, 30 checks::

    setup/func/slow_1p08V_125C   0.10994 ns, u_drain.cap_sum[143]$_DFF_P_/Q to u_drain.g_part[2].u_fp32.zeros_q[2]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    0.063566 ns, s_axis_tdata[46] to u_axis_in.list_wr_data[46]$_DFFE_PP_/D
    removal/func/fast_1p32V_m40C 0.1107 ns, u_resets.u_axil.u_release.q$_DFF_P_/Q to u_regs.eps2[14]$_DFFE_PN0P_/RESET_B
    port_skew/func/slow/clk      0.11685 ns (at most 0.5)
    slew/func/typ_1p20V_25C      102.23 ps (at most 150)
    power total                  357.1 mW on the run test=workload
    drop/VDD 0.66567 %, drop/VSS 0.67267 % (at most 1)

.. list-table:: Clear-arc paths, worst over every source (``make check-flat``)
   :header-rows: 1

   * - Mode, corner
     - Top run 20b setup
     - Top run 21 setup
     - Top run 21 hold
   * - func, slow
     - -0.726 (``s_axis_tready``)
     - +0.005 (``s_axis_tready``)
     - +1.076
   * - func, typical
     - +1.177
     - +1.554
     - +0.612
   * - func, fast
     - +2.208
     - +2.423
     - +0.389
   * - bist, slow
     - -0.041 (``m_axis_tvalid``)
     - +0.510 (``m_axis_tvalid``)
     - +1.076
   * - bist, typical
     - +1.596
     - +1.883
     - +0.612
   * - bist, fast
     - +2.471
     - +2.632
     - +0.389
   * - shift, every corner
     - no timed path
     - no timed path
     - no timed path

In shift mode ``scan_mode`` hands the raw resets to the tester, and no
synchronizer reaches a clear. Hold through the clears did not change from
top run 20b. The slow-corner setup margin at ``s_axis_tready`` is 5 ps:
the stage read +0.046 ns there on its estimate, and the reroute and the
flat extraction took the rest. The other checks on top run 21's sign-off
outputs pass with top run 20b's figures: flat skew 0.664 ns slow and 0.409
ns fast, insertion at most 4.631 ns, flat setup +0.110 ns and hold +0.049
ns; scan shift (401 bits, and 12 chains with 27,225 flops and 9,555 bits
at the top, 0 errors), four-state reset, the memory test through the TAP
(``DONE`` at 2,591 cycles, a stuck cell sets ``FAIL`` bit 5 alone), supply
EM and IR (0.94% and 0.93% over both levels, top 38.1%), the merged grid
(43.8%, drop 0.96% and 1.01%), the clock trunk (6.7% and 7.0%), TopMetal2
spacing, the reset-domain check and both floorplan checks. The hot spot
still reads 547 um (listed miss). ``make views`` on top run 21 and
partition run 15 passes all 31 read-backs.

.. image:: top-21-final.png
   :alt: Top run 21, final layout

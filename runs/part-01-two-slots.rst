Partition run 01: two slots and a local reset
=============================================

This run placed the partition at two slots, with its own reset
synchronizer and with each force multiply split over two stages. It also
carried three flow changes that the first placement had called for.

Cause
-----

The first placement had four slots, 56,628 logic cells against the cap of
54,000, and a worst slack of -6.158 ns. Besides the single-cycle multiply
and round in the force chain, three of its failures came from the flow:

* The recovery paths started at the ``rst_n`` port. The flow left
  ``scan_mode`` free, so the reset bypass in front of the partition's reset
  tree was timed from the port even after the synchronizer was added. An
  unplaced netlist still showed ``scan_mode`` and ``rst_n`` as the
  startpoints of every recovery check.
* ``scan_en`` fans out to every scan enable pin through a tree of
  ``sg13g2_buf_1``, and with one cycle it missed by 0.9 ns.
* Timing repair ran on the global placement, where the 4,281 buffers of
  ``repair_design`` still overlapped other cells. Its last figure was
  -5.420 ns, and the same placement read -6.158 ns once legalized.

Fix
---

The functional constraints now hold ``scan_mode`` low in the flow too,
because inside the partition it only selects the reset bypass, which shift
mode times at 50 ns. ``scan_en`` stays free for hold repair of the shift
paths, but the flow gives it two cycles for setup to the scan enables and
keeps its hold check on the launch edge. It changes only while the tester
runs the shift clock, and sign-off holds it low in this mode, so the
multicycle path exists in the flow only. Placement now legalizes after
``repair_design`` and before ``repair_timing``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Run 01
   * - Slots
     - 4
     - 2
   * - Logic cells (cap 54,000)
     - 56,628
     - 52,469
   * - Core side (um)
     - 1236
     - 1198
   * - Utilization after placement
     - 59.9%
     - 59.7%
   * - Setup WNS, slow (ns)
     - -6.158
     - -4.595
   * - Setup TNS, slow (ns)
     - -17,965
     - -3,965
   * - Hold WNS, fast (ns)
     - 0.094
     - 0.093
   * - Worst recovery (ns)
     - -2.6, from ``rst_n``
     - +1.43, from ``u_rst_sync/u_release/q``
   * - ``scan_en`` to scan enable (ns)
     - -0.9
     - +4.50 over two cycles

The ``scan_en`` tree now reaches the last scan enable at 9.15 ns, which
two cycles cover with 4.50 ns to spare.

The worst path is now an artifact of timing repair. It runs from
accumulator stage two into the slot registers through 75
``sg13g2_buf_1`` in a row, each with one load::

    u_accum/_06115_/Y (sg13g2_o21ai_1)          0.207    1.137
    u_accum/rebuffer10033/X (sg13g2_buf_1)      0.185    1.321
    ...
    u_accum/rebuffer9925/X (sg13g2_buf_1)       0.137    9.970
    u_slots/sum_y[0][0]$_DFFE_PP_/D                     11.157
    -4.595   slack (VIOLATED)

``repair_timing`` itself reported ``-2.754`` for its last pass, so it does
not see the delay of the chains that it builds. Below them, the force
multiplies, the position difference and the quadrupole products all ended
between -2.2 and -2.8 ns.

Before this run the unplaced netlist of the single-cycle multiply showed
how synthesis builds its adders. The carry of the final addition passed
through eight ``nand2`` and ``nand3`` pairs in a row, the rounding
increment rippled through groups of four, and the leading-zero count of
``fpe_sfpack`` was a chain of 32 ``nand2`` gates, which is how its
priority loop is written.

Not checked
-----------

The reset bypass is now timed only by sign-off's shift mode, so the flow
repairs no removal path through it. Hold was read at the fast corner with
ideal clocks and no repair. The rest of the re-pipelined RTL
(``fpe_accum``, ``fpe_quad``) was not in this run.

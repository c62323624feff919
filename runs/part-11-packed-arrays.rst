Partition run 11: packed register arrays, stopped after the clock tree
======================================================================

The partition rebuilt from synthesis with the RTL of commit ``aadb2ff``
(register arrays declared packed, the issued softening taken from the
active register) and the flow of partition run 10, at the pinned thread
counts. It reached the clock tree and its timing views and was stopped in
global route with the session. The stages that finished are kept by their
input hashes, so the next build starts at global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Partition run 10, same stage
   * - Placement
     - -0.465
     - -26.7
     - +0.094
     - -0.649 / -157.4 / not judged
   * - Clock tree, before / after repair
     - -0.574 / -0.410
     - -106.4 / -1.5
     - -0.016 / +0.056
     - -0.856 / -0.548, TNS -262.6 / -79.4, hold +0.004 / +0.066

The clock tree's insertion is 1.420 to 1.599 ns at the slow corner
(spread 0.180 ns), against 1.416 to 1.599 ns in run 10. The function is
unchanged, so the gain is the placer's and repair's on another netlist,
not a design fix: after repair the worst paths still run into the
accumulator and the quadrupole unit. The floorplan fenced 26,083 cells of
``u_accum``, ``u_pipe`` and ``u_slots`` and 294 port registers into the
south 529.2 um.

Not checked
-----------

No route, GDS or sign-off of this build. The ``rtl`` check passed on this
RTL's synthesized netlist in a trial (all 5,746 registers paired and
proved), outside a full sign-off run.

Partition run 15: pin strip held to 0.55 density, routed to GDS
===============================================================

The partition built from synthesis with the RTL of commit ``87697c0``
(prefix adders on the worst carries, the quadrupole unit's constant H bits
left out of its registers) and the flow of commit ``3c31763``: a 90 um
strip along the pin edge held to 0.55 cell density during global placement
(a partial placement blockage, lifted before legalization), Metal4 kept
back at 0.10 in global route. ``make gds-part PART_BUILD=build/fpe_part15``
at the pinned thread counts (four to placement, five after). The placement
and the stages up to global route are also in the run 14 record.

Stages
------

Flow figures from each stage's own report (slow corner for setup, fast for
hold; estimated parasitics up to global route, extracted after detailed
route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Placement (ideal clocks)
     - -0.044
     -
     -
     - the router's spot of run 14 (x 800 to 850, y 25 to 75 um) at 0.31
       of its area
   * - Clock tree, after repair
     - -0.011
     - 0.0
     - +0.049
     - insertion 1.796 to 1.948 ns slow (spread 0.151), 0.838 to 0.915 ns
       fast
   * - Global route, before / after repair
     - -1.356 / -0.447
     - -386.7 / -9.0
     - +0.020 / +0.051
     - no overflow
   * - Detailed route
     -
     -
     -
     - router violations by pass: 14,740, 4,067, 3,422, 86, 1, 1, 0;
       antenna repair round 1 on 36 nets, round 2 on 3, then 0
   * - ECO, extracted, before repair
     - +0.145
     - 0.0
     - +0.051
     - worst ``u_accum/augend_q[26]``; 4 cells moved, 13 nets routed again,
       0 router violations, 36 min
   * - Final
     - +0.205
     - 0.0
     - +0.051
     - insertion 1.687 to 1.839 ns slow (spread 0.151), 0.734 to 0.804 ns
       fast (spread 0.070)

Global-route estimates read 0.59 ns below the extracted layout on the
worst path here (-0.447 against +0.145 ns), as in run 07.

Layout
------

.. image:: part-15-pin-strip.png

``6_final.odb`` with the power grid hidden (``flow/part/images.tcl``).

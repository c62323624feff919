Partition run 10b: the ECO stage without rebuffering, on run 10's route
========================================================================

A trial of the partition's ECO stage on a copy of partition run 10's
routed database (``5_2_route.odb``), with the stage's setup repair limited
to sizing, pin swaps, cloning and load splitting
(``repair_timing -setup -setup_margin 0.2 -sequence sizeup,swap,clone,split``),
followed by the final stage for its extracted timing. Five threads. The
flow's ECO stage was left as it is, since the trial came out worse.

Why
---

Partition run 10's worst path, ``u_pipe/u_force/term_x[16]`` to
``u_accum/term_q[0][44]``, runs through 25 single-load ``rebuffer`` cells
(``u_accum/rebuffer12428`` to ``12452``, about 2.9 ns) that are absent from
the clock-tree, global-route and route databases and appear in the ECO's:
the ECO's setup repair strings them, as it did 38 such cells on a top path
in top run 05. Stripping the chains inside the ECO, as placement and the
clock tree do, stopped the incremental global router (GRT-0703, a merged
net's wire misses the surviving pin), so the trial left rebuffering out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - Before repair (extracted route)
     - -0.387
     - -11.9
     - +0.085
   * - Repaired, estimated
     - -0.278
     - -3.9
     - +0.085
   * - Final stage, extracted
     - -0.347
     - -4.6
     - +0.085

Partition run 10's ECO with rebuffering read -0.308 ns (TNS -6.95 ns) at
sign-off. Without rebuffering the worst path runs from ``term_x[16]``
through the accumulator's exponent compare, the sum's alignment shift and
its sign into ``augend_q[0][108]``, with the capture clock 0.13 ns early,
weak ``nand4_1`` and ``nand3_1`` cells (0.61 and 0.47 ns) and a fanout
tree of ``buf_16`` cells. Neither repair closes the stage; it needs fewer
logic levels in the exponent compare, or useful skew. A register stage
ahead of the accumulator would break the specification's 24 cycles from
list read to first accumulator, which the design now meets exactly (the
top bench measures it).

Not checked
-----------

No GDS and no sign-off were made of the trial; the figures are the flow's
own extraction at the slow corner.

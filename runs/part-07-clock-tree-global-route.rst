Partition run 07: first clock tree and global route
===================================================

This run took partition run 06's placed database (RTL of commit
``7bd448f``) through the new stages of flow/part/route.mk: the clock tree
with setup and hold repair at the slow and fast corners, then global route
with repair on the route's parasitics. Detailed routing was started from
its database and had not finished when this record was written.

Clock tree
----------

The tree takes clusters of at most eight sinks, the kit's fanout limit. The
stage's own summary, after repair::

    cts: setup WNS -0.024 ns, TNS -0.0 ns, hold WNS 0.073 ns
    cts: clock clk at slow, 5683 registers, insertion 1.371 to 1.551 ns (mean 1.514), spread 0.180 ns
    cts: clock clk at fast, 5683 registers, insertion 0.691 to 0.792 ns (mean 0.761), spread 0.101 ns

Before repair the tree stage read -0.444 ns, so repair closed the paths that
the tree's skew opened.

Global route
------------

Routing on Metal2 to Metal4 with the layer adjustments of the flow (Metal3
kept at 0.10) finished without overflow; ``global_route`` stops with an
error when overflow is left. Setup read on the route's parasitics, before
and after repair::

    groute: setup WNS -0.794 ns, TNS -390.3 ns, hold WNS 0.077 ns
    groute: setup WNS -0.340 ns, TNS -12.9 ns, hold WNS 0.069 ns

The three worst endpoints after repair are in the quadrupole's
``u_top_inverse_c`` and the force scalar ``scalar_c``, within 0.02 ns of
each other. Repair left 68 endpoints failing. Global-route parasitics read
pessimistic against extraction on this kit, so the routed figure decides
whether an engineering change is needed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Insertion, slow (ns)
     - Spread, slow (ns)
   * - Placement (run 06, ideal clock)
     - -0.300
     - -2.63
     - +0.094
     - 0
     - 0
   * - Clock tree, after repair
     - -0.024
     - -0.0
     - +0.073
     - 1.37 to 1.55
     - 0.180
   * - Global route, after repair
     - -0.340
     - -12.9
     - +0.069
     - 1.35 to 1.54
     - 0.187

Unchecked and open
------------------

* Detailed route, antenna repair, fill, extraction, GDS and the final views
  had not finished, so no DRC count, extracted slack or sign-off run exists
  for this database.
* The first detailed-route iteration left 13,501 violations and the second
  3,993; each iteration took 12 to 14 minutes on five threads.
* Hold is measured with 0.05 ns of repair margin at the fast corner and the
  tree built; sign-off hold with extracted parasitics is still to run.

Top run 22e: the flat clock window, stage by stage, and a clock trim stage
=========================================================================

Top run 22d (flow of ``c71ac1c``, partition run 15b) is signed off, and
``make check-flat`` on it reads a ``clk`` window of 0.706 ns at the slow
corner, against the requirements' skew of 0.7 ns. Its databases were not
kept. Top run 22e is the same flow again from an empty folder (``make -k
-j2 signoff-part signoff-top SIGNOFF_FLAGS=--record`` at ``07eb54e``, whose
flow files equal ``c71ac1c``'s), read at each stage for the window. The
session ended before the build reached the final stage, so no final
layout of it exists and none of its figures below is a sign-off figure.

How the window is read
----------------------

The first ECO (flow/top/eco.tcl with flow/top/clock_balance.tcl) reports
the window as the flat check measures it: the latest late arrival against
the earliest early one, with the 5% derates, over the top's sinks and the
partitions' flops, each partition's flops at its pin's arrival plus the
timing view's own earliest and latest latency. On top run 16 this estimate
read within 10 ps of ``make check-flat``. The second ECO reports it again
on the extraction of the first ECO's reroute.

A first trial read the window with a scratch script that extracted the
database in its own session; it read the top's sinks about 0.4 ns early
against the ECO's figures, which come from the flow's SPEF files (written
with each corner's capacitance factor). Those readings are not used.

Measured (top run 22e)
----------------------

* Partition: partition run 15b again (the same stages; its final views
  give ``clk`` a clock-tree latency of 1.575 to 1.728 ns at the slow corner
  and 0.706 to 0.775 ns at the fast one).
* Top, up to the route: the same stages as top run 22d.
* First ECO, from its log (``5_3_eco.log``):

  .. list-table::
     :header-rows: 1

     * - Point in the stage
       - Window, slow / fast (ns)
       - Notes
     * - Extraction of the route
       - 1.677 / 0.735
       - top sinks 3.433 to 4.449 ns slow, partitions' flop centres 3.228
         to 3.385 ns
     * - Planned after the pads
       - 0.633 / 0.342
       - 34 pads on the partitions' arms (8, 9, 8, 9), 173 on early
         branches; planned top sinks 4.309 to 4.439 ns
     * - After the pads, on estimated nets
       - 0.819 / 0.375
       - the split nets are estimated on Steiner trees
     * - Extraction of the reroute (second ECO's report)
       - 0.695 / 0.394
       - top sinks 4.273 to 4.528 ns slow; partitions' flop centres 4.369
         to 4.412 ns

* At that point the earliest sink is ``u_drain.cap_axis[2]`` (4.273 ns
  midway at the slow corner) and the latest ``u_list_buf.empty[1]`` (4.528
  ns); the flops of ``u_part1`` and ``u_part3`` start at 4.293 ns.
* Second ECO (134 cells resized or new, 380 nets routed again, with every
  net that carries a non-default rule): the third ECO's report on the
  extraction of its reroute reads the window at 0.708 ns slow and 0.373 ns
  fast, top sinks 4.249 to 4.519 ns, partitions' flop centres 4.368 to
  4.410 ns. The earliest sink is now ``u_mbist.bist_bit[9]`` (4.249 ns).
  Its clock path, read with ``report_checks -format full_clock_expanded``
  on the two extractions, is the same cell for cell except one stage:
  ``clkbuf_3_7_1_clk_free_main_net20719`` (``sg13g2_buf_16``, in the
  upper levels of the free tree, whose nets carry the tree's non-default
  rule) takes 0.276 ns before the second ECO and 0.243 ns after it, which
  moves every sink below it 33 ps earlier. Whether its output net was
  routed differently from its guides or lost load was not read.
* Reset ECO (the final stage's input), read with the trim stage's try
  mode on its extraction: window 0.711 ns slow and 0.371 ns fast,
  earliest ``u_mbist.bist_bit[9]`` at 4.249 ns, latest
  ``u_list_buf.empty[1]`` at 4.521 ns, the flops of ``u_part1`` and
  ``u_part3`` from 4.293 ns; setup +0.073 ns and hold +0.073 ns on that
  extraction. The try proposed 11 pads. With the two partitions left
  where they are, the narrowest window that pads on the top's branches
  can give is about 1.05 x 4.521 - 0.95 x 4.293 = 0.669 ns.
* The final stage (with this commit's final.tcl, which the build read
  once it had reached that stage) was running when the session ended.

The second ECO's database of top run 22e (cells and macros, no wires),
written by ``make images-top`` with ``TOP_IMAGE_ODB`` set to it:

.. image:: top-22e-eco2.png

Reading
-------

The balance pads in steps of about 0.13 ns at the slow corner and plans
the window at 0.633 ns; the reroute of its pads and of the nets that they
split puts it at 0.695 ns, 5 ps under the limit, and the second ECO's
reroute at 0.708 ns; the third and reset ECOs leave it at 0.711 ns
ahead of the final stage. Top run 22d's final layout read 0.706 ns in the flat
check. The window after the balance is thus set by the balance's rounding
and then moved by tens of ps by each later stage that routes the tree's
upper nets and the nets around it again; no stage after the first ECO
reads the window or corrects it. After the first ECO the window's edges
are set by the balance's rounding and the reroute of its pads and split
nets; whether the antenna guards of the global route and route stages
changed the tree that the balance starts from was not read. The sinks at
the edges of top run 21's final window were ``u_mbist.bist_men[8]``
(earliest) and ``u_res_buf.reserved[4]`` (latest); here they are others. Which of the later stages moved the window
from 0.695 to 0.706 ns on top run 22d was not read: that build's databases
were not kept, and this one did not reach them within the session. What
moved the window from top run 21's 0.664 ns is therefore not established
stage by stage; top run 21's stages were not rebuilt.

Clock trim stage
----------------

The flow now ends the top with a stage after the final stage,
flow/top/trim.tcl (``make trim-top``): the final stage writes
``5_7_final.odb`` and its extraction, and the trim stage reads the window
on that extraction with the balance's own measure. Where the slow window
is over 0.66 ns it places one or two pads (``sg13g2_buf_4``, as the
balance does) in front of each branch whose sinks all arrive before the
floor that 0.66 ns sets under the latest arrival, and in front of a
partition's arm where that does not make the partition the latest; a
branch is padded only where each sink below it keeps 0.05 ns of setup on
the paths that it launches and 0.03 ns of hold on the paths that it
captures after the pad's delay. Only the pads are legalized, only their
nets and the trunk are routed again, the router's antenna repair runs as
in the final stage, and the stage fails on a router violation or on a gate
that the reroute brings to 95% of the antenna limit. It then fills the
rows, writes ``6_final.odb`` and the DEF, extracts, and reports the window
and slack on the extraction. Where the window is within 0.66 ns it writes
the final layout unchanged.

Trials of the stage on top run 22e's databases (``TRIM_TRY=1`` reports
the pads and saves nothing; ``TRIM_TARGET`` sets a trial target):

* On the first ECO's database with the extraction of its reroute, at the
  stage's target: window 0.695 ns; floor 4.310 ns; 18 pads proposed on
  top branches (16 to 61 sinks each, or single sinks); ``u_part1`` and
  ``u_part3``, whose flops start at 4.293 ns, take none, since a pad of
  0.13 ns would make them the latest. The window read after the pads on
  estimated nets, 0.710 ns with a sink of ``u_list_buf`` at 4.258 ns and
  setup -7.864 ns, comes from the Steiner estimates of the split nets (the
  first version of the stage stopped on it; the stage now reports these
  figures only and judges the extraction at its end).
* On the second ECO's database with the extraction of its reroute, at the
  stage's target: window 0.708 ns, floor 4.300 ns, 9 pads proposed;
  ``u_part1`` and ``u_part3`` (from 4.292 ns) again take none.
* On the route's database with its extraction and the partition's
  clock-tree views (a copy in a scratch folder, as ``5_7_final.odb``, at
  four threads where the flow runs the stage at eight) and a trial target
  of 1.45 ns, through
  every step: window 1.543 ns, floor 3.391 ns, one pad on each of the arms
  of ``u_part1`` and ``u_part3`` (the earliest flops, 3.293 and 3.302
  ns); the route of the pads and of the trunk from its guides ended with 0
  violations, one antenna repair round mended the 2 violations that it
  left, no gate came newly to 95% of the antenna limit (66 gates of 69,901
  read 90% or more, as the route stage had left them), and the stage
  filled the rows, wrote ``6_final.odb``, the DEF and both SPEF files.
  On that extraction the window read 1.414 ns against 1.410 ns estimated
  after the pads: the earliest sink, ``u_drain.cap_valid[3]``, stayed at
  3.433 ns and the latest, ``u_mbist.bist_en[2]``, moved 4 ps later,
  after the trunk's reroute from its guides. Setup and hold of that
  unrepaired route (-2.493 ns and -0.131 ns before) read -2.522 ns and
  -0.134 ns.

The stage has not run on a final layout, so its effect on ``make
check-flat`` is not known. With the pad step of 0.13 ns the partitions'
arms are left as they are whenever a pad would make them the latest, so
the best window that the stage can reach is set by the partitions' flops
and the latest top sink.

Weaknesses of the stage, as written:

* It has not run on a final layout; the trials above ran on earlier
  databases of top run 22e, one of them through placement and routing.
* The window and slack that it reads after the pads are Steiner estimates
  of the split nets and are reported only; it judges nothing on them.
* Like every stage after the first ECO, it routes every net with a
  non-default rule again from its guides, which moved the latest sink by
  4 ps in the trial; the second ECO's reroute moved a branch by 33 ps.
* Gates that its reroute brings to between 90% and 95% of the antenna
  limit are listed and get no diode.
* ``TRIM_TARGET`` and ``TRIM_TRY`` are for trials and are not part of the
  stage's input hash.

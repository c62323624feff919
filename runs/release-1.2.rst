Release run 1.2 (partial record)
================================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
``f295ba3`` (its own folder, ``build`` a link to an empty cache folder),
started at 20:29 UTC. While it ran, the ECO and final stages were changed
on the main line (top runs 19 and 19b, runs/top-19-closure.rst), and the
release's checkout was moved forward to each such commit before the stage
that reads the changed file had started, as its times file records:

.. list-table::
   :header-rows: 1

   * - Moved to
     - Files changed
     - Stage not yet started
   * - ``52d5978``
     - ``flow/top/eco.tcl``, ``flow/top/eco2.tcl``,
       ``flow/top/clock_balance.tcl``, ``scripts/flat_timing.tcl``, docs
     - top ECO
   * - ``9d8aa2e``
     - ``flow/top/eco2.tcl``
     - top ECO
   * - ``f8eec78``, ``3481fee``, ``05341c2``, ``1f874fa``
     - ``flow/top/final.tcl``
     - top final stage

So the release was built from the files of ``1f874fa``: no file that an
earlier stage reads changed after that stage ran.

Results
-------

* Partition: rebuilt as partition run 15; ``signoff run --release``:
  SIGNOFF PASS, 29 checks passed, the record compared and passed (15 of
  15 figures).
* Top: its route is byte for byte top run 19's, and its first and third
  ECO databases are byte for byte top run 19b's (this time the ECO's
  reroute repeated; design review R21 saw it differ before). Its final
  stage found the same antenna net and moved the same output buffer. The
  GDS differs from top run 19b's in its header only as far as was read
  (byte 20, the stream's date). ``signoff run --release``: 30 checks pass,
  with the same figures as top run 19b's sign-off (setup +0.125 ns, hold
  +0.070 ns, port skew 0.126 ns, 357.79 mW, 654,465 um2 of cells, 35,739
  timed endpoints), and
  the record check fails: the checkout's ``runs/signoff.csv`` still held
  top run 14d's figures (cell area 628,554 um2, 18,625 synthesized cells,
  3.94 mm of wire, 2,030 excepted endpoints), because top run 19b's were
  recorded on the main line after the checkout's last move. SIGNOFF FAIL
  on the record alone.
* The project's checks (``make checks``) were still running when this
  record was written; ``make views`` was not run.

What stays open
---------------

The release's top is not signed off with ``--release``: its figures equal
top run 19b's, which ``runs/signoff.csv`` now holds, so a ``signoff run
--release`` of the same outputs on a checkout with that record is the next
step, with the checks' results and the hand-off views.

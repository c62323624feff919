Top run 14: memory-test enable copies, SRAM inputs in their channels, a sizing ECO
====================================================================================

One build of the top from synthesis (top RTL of ``b23f383``) on partition
run 15's clock-tree views (``build/fpe_part15/views_cts``), four threads
to global route and eight after it; the ECO stages and the final stage
time the partitions on run 15's final views (``build/fpe_part15/views``).
The same build to detailed route carries two ECO variants:
``build/top14`` (ECO of ``98e93d2``) and ``build/top14b`` (ECO of
``6741bc4`` and the second ECO stage of ``f521101``).

What changed against top run 13
-------------------------------

* RTL: the memory test's enable is registered twelve times, once beside
  each SRAM (``rtl/fpe_mbist.sv``), and the active register itself is
  kept apart from the copies. Top run 13 missed setup by 1.880 ns from
  the one active register to list bank A's read flags.
* Bench: power-up gives every synchronized reset a falling edge
  (``scan_mode`` high for the first 0.5 ns, then two reset pulses);
  design review R20.
* Floorplan: rows stop 2.5 um from the SRAMs' sides (four 5.1.NW.b1
  markers at 2.08 um in top run 13).
* Placement: the SRAMs' address, enable and memory-test control inputs
  are planned through the pin channels like the data inputs (1,684 pins:
  704 data, 704 test data, 96 address, 96 test address, 84 one-bit
  controls; 693 group and 605 mouth buffers, 12 write-bit registers moved
  to their mouths).
* Global route: three passes of SRAM-branch hold delay (313, 119 and 18
  cells) ahead of general hold repair, which then added one buffer.
* ECO (``build/top14b``): SRAM-branch hold delay ahead of general hold
  repair, each new delay cell put at its pin before legalizing, and
  antenna repair whose incremental route keeps congestion.
* A second ECO stage (``flow/top/eco2.tcl``) sizes on the extraction of
  the first ECO's reroute; the final stage starts from it.

Stages to detailed route
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - Placement (ideal clocks)
     - 0.00, TNS 0.00
     -
     - SRAM inputs planned as above
   * - Clock tree
     - +0.05, TNS 0.0
     - +0.05
     - pads: arms 4, roots 138, gates 590, gated 6, leaves 382; 40 input
       and 609 SRAM input delay cells, 167 general hold cells
   * - Global route, before / after repair
     - -2.46 / -1.61, TNS -173.8 / -188.0
     - -0.27 / -0.03
     - no overflow; corridors past the keep-out: north 88 wires on Metal3
       and 132 on Metal5, south 59 and 73, of 178 tracks a layer

Detailed route (eight threads, 25 min): router violations by pass 13,701,
1,972, 1,690, 65, 0; antenna repair in three rounds on 395, 39 and 6 nets,
each routed again to 0 violations, and 0 nets left.

First ECO
---------

Extracted before repair: setup -1.491 ns (TNS -117.8) at the slow corner,
hold -0.172 ns (TNS -7.06) at the fast corner; 38 slew, 50 capacitance and
44 fanout violators at the slow corner (top run 13: -3.566 ns, 72, 71,
52). The trunk step put 4, 5, 4 and 5 pads on the arms of ``u_part0`` to
``u_part3`` (0.58 to 0.75 ns slow before them, 0.07 to 0.08 ns after).
Repair on the estimate read setup +0.015 ns and hold +0.100 ns, with 168
electrical buffers, 16 drivers buffered, 345 SRAM-branch delay cells and
55 general hold buffers; 2,083 nets were routed again, and the
incremental route ended congested (GRT-0115) in both variants.

* ``build/top14`` (SRAM delay cells legalized from the SRAM's corner,
  antenna repair without congestion allowed): the router refused the
  antenna round (DRT-0352), and the route before antenna repair was kept;
  its final extraction read -1.82 ns setup (TNS -115.7).
* ``build/top14b`` (cells put at their pins, antenna repair keeping
  congestion): antenna rounds on 95, 6 and 1 nets, 0 nets left, 0 router
  violations; extracted after the ECO: setup -0.926 ns (TNS -13.5), hold
  +0.046 ns at the fast corner, 13 slew and 12 capacitance violators at
  the slow corner. The incremental route dropped the trunk rule on two
  nets (GRT-0273: ``clk_trunk_eco_pad_net23704`` and
  ``clk_trunk_arm_net20916``).

Sign-off of ``build/top14``
---------------------------

``signoff run signoff/fpe_top.toml -D top_build=build/top14 -D
part_views=build/fpe_part15/views -D part_build=build/fpe_part15`` at
``d44dbcd``: SIGNOFF FAIL. 25 checks passed, among them LVS, routing,
``rtl`` (the enable copies pair), mutants, sdc (the bist mode's ports are
now timed) and power (355.10 mW, IR 0.67%). DRC failed only because the
NW.b1 row had nothing left to fail. Failed or open: gate-level runs (0 of
24: from seed 1 the partition's ``drain_overwrite`` assertion fired at the
first clock edge on random state, since a reset net driven by logic kept
its random start of 1; the bench now raises ``scan_mode`` for the first
0.5 ns, and the synthesized netlist then passed 48 of 48 runs outside
sign-off), antenna 93 nets, setup -1.816 ns from ``u_mbist.bist_addr[7]``
through a ``sg13g2_buf_4`` on 1.09 pF and a ``sg13g2_buf_2`` on 0.60 pF
to a write-bit copy, recovery -0.205 ns on three memory-test copies, hold
-0.045 ns from ``scan_in[0]`` at the fast corner, 52 pins over slew and 24
over capacitance.

Second ECO (``build/top14b``)
-----------------------------

``flow/top/eco2.tcl`` on ``build/top14b/5_3_eco.odb`` (eight threads, 14
min). Extracted before: setup -0.926 ns (TNS -13.5) at the slow corner,
hold +0.046 ns at the fast corner, 13 slew and 12 capacitance violators.
Eleven drivers of violators took the next drive strength (two others had
none larger), setup sizing resized 25 cells and swapped pins on 8, hold
repair added two delay cells and the scan-input step one. On the same
extraction it then read setup +0.002 ns, hold +0.050 ns, no slew violator
and two capacitance violators. 188 nets (the changed ones and the trunk)
were routed again: router violations by pass 2,180, 107, 75, 0; one
antenna round on 3 nets, routed to 0 violations, and 0 nets left.

A trial of the stage without the driver sizing, on ``build/top14``'s ECO
database (``build/top14c``, stopped in its third antenna round), read
-1.816 ns to +0.006 ns with 37 cells resized and 10 pin swaps, and 50 slew
and 25 capacitance violators left; the driver sizing was added for that.

Final stage and sign-off (``build/top14b``)
-------------------------------------------

The final stage's extraction of ``build/top14b`` read setup +0.01 ns,
hold +0.03 ns, no pin over slew and two over capacitance (hold delay cells
``hold24302`` and ``hold24314``, ``sg13g2_dlygate4sd3_1``, the kit's only
size of that cell).

``signoff run signoff/fpe_top.toml -D top_build=build/top14b -D
part_views=build/fpe_part15/views -D part_build=build/fpe_part15 --record``
at ``357a2aa``: SIGNOFF OPEN, 29 checks passed, electrical open on its
pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result (``build/top14b``)
   * - slack
     - setup +0.015 ns (func and bist, slow corner: ``u_axis_in``'s write
       data to ``u_list_buf.complete[0]``), hold +0.008 ns (fast corner),
       recovery and removal met
   * - electrical
     - two pins over capacitance at the slow corner: ``hold24302/X``
       319.8 fF and ``hold24314/X`` 311.3 fF against 300 fF; no pin over
       slew
   * - gatesim, bench, coverage, mutants
     - 24 of 24 (three random starts and ones, synthesized and final
       netlists); 17 of 17; lines 99.78%, branches 98.77%; 28 of 30 and 16
       of 20 mutants caught
   * - antenna, drc, lvs, routing, rtl, equiv, sdc
     - pass (DRC with the main rules; the extra rules are left out above
       10,000 cells)
   * - power, ir
     - 354.97 mW at the workload (each partition 75.28 mW); 7.67 mV (0.64%)
       on VDD and 8.01 mV (0.67%) on VSS

Top run 14d
-----------

``build/top14d``: the same database to the first ECO, and the second ECO
of ``a3c1998``, which puts a ``sg13g2_buf_4`` after each driver still over
its limit with no larger size: two buffers, after the two hold cells above.
Its antenna rounds took 5 and 1 nets to 0, and the router ended at 0
violations. The final stage's extraction read setup +0.01 ns, hold +0.01
ns and no pin over slew or capacitance.

``signoff run signoff/fpe_top.toml -D top_build=build/top14d -D
part_views=build/fpe_part15/views -D part_build=build/fpe_part15 --out
build/signoff14d/fpe_top --record`` at ``80de0d6`` (the partition's
sign-off of ``2bf3641`` beside it): SIGNOFF PASS, 30 checks passed (not
applicable: frozen, rebuilt, faults, record). Setup +0.015 ns (func, slow
corner: ``u_axis_in.list_wr_data[22]`` to ``u_list_buf.complete[0]``),
hold +0.008 ns (fast corner), electrical 28 of 28, antenna, DRC (main
rules), LVS, routing, ``rtl``, equiv, sdc, gate-level runs 24 of 24, bench
17 of 17, coverage 99.78% of lines and 98.77% of branches, mutants 28 of
30 and 16 of 20, power 354.96 mW, IR 7.67 mV (0.64%) on VDD and 8.01 mV
(0.67%) on VSS. ``runs/signoff.csv`` holds its figures.

.. image:: top-14b-routed.png

``make views VIEWS_PART_LAYOUT=build/fpe_part15
VIEWS_TOP_LAYOUT=build/top14d VIEWS_SIGNOFF=build/signoff14d
VIEWS_OUT=build/views14d`` (``build/signoff14d/fpe_part`` linked to the
partition's sign-off folder) wrote both levels' GDS, abstracts, netlists,
Liberty views, SPEF and constraints, and all 31 read-backs passed.

The picture is top run 14b's final layout; top run 14d differs from it by
the two buffers and the nets rerouted around them.

Project checks on ``build/top14b``'s sign-off
----------------------------------------------

``make checks`` targets, run on ``build/signoff/fpe_top`` (top run 14b)
and ``build/signoff/fpe_part`` (partition run 15 at ``2bf3641``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-power
     - PASS: IR over both levels at 1.25 times the workload 10.84 mV
       (0.90%) on VDD and 11.13 mV (0.93%) on VSS; EM worst 48.4% at the
       top (a Metal1 VSS rail segment), 22.9% in the partition
   * - check-mergedem
     - PASS: worst 47.2% (a VSS Metal1 rail in the top), TopMetal2 40.4%
       (VDD) and 43.5% (VSS) at a north tap, every via 11.2% or less;
       drop 11.74 mV (0.98%) on VDD and 12.08 mV (1.01%) on VSS
   * - check-trunk
     - PASS: 44 trunk nets, 6,663 um, 79.2 um under double width at pin
       tapers, 6.7% of the DC limit on wires and 7.1% on vias
   * - check-tm2
     - PASS: 146 TopMetal2 shapes over 5 um wide, no close pair
   * - check-flat
     - FAIL (listed): clk spread 1.590 ns slow (insertion 3.202 to 4.793
       ns) and 0.788 ns fast (1.396 to 2.184 ns) in every mode; flat
       setup +0.015 ns; flat hold -0.023 ns at the fast corner from
       ``m_axis_tready`` to ``u_axis_out.m_axis_tlast``
   * - check-scan
     - PASS: partition 2 chains, 5,729 flops, 401 bits; top flattened, 12
       chains, 27,201 flops, 9,579 bits, 0 errors
   * - check-xprop
     - PASS: no unknown sample on the control outputs, 40 cycles
       (partition) and 60 cycles (top) after reset
   * - check-bist
     - PASS: ``DONE`` 2,591 ``clk`` cycles after Update-DR, ``FAIL`` 0;
       with list bank B word 1's cell 77/17 stuck at 0, ``FAIL`` bit 5
       alone
   * - check-floorplan-top, check-floorplan-part
     - PASS on ``build/top14/3_place.odb`` (SRAM data inputs driven from
       inside their channels, 1,408 of 1,408) and on partition run 15

Hot spot: ``scripts/hotspot.py`` on ``build/top14/3_place.odb`` with
partition run 15's final layout and sign-off power puts the peak at (2565,
885) um, 555 um from the keep-out's centre (listed miss).


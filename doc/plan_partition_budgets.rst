Partition port budgets
----------------------

Every ``bc_`` input and every ``rs_`` output of ``fpe_part`` is registered
inside the partition, so each port path is one register-to-register path
split between the top and the partition. The budget is the port delay in the
partition's SDC, counted from the mean clock arrival at the partition's
registers. The top must deliver an input, and capture an output, within the
same figure.

The split uses these slow-corner figures, measured on the kit's Liberty at
1.08 V and 125 °C:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay (ns)
   * - Register clock to output, 56 fF load (``sg13g2_dfrbpq_1``)
     - 0.47
   * - Scan flop setup (``sg13g2_sdfrbpq_1``)
     - 0.50
   * - Repeated wire, ``sg13g2_buf_4`` every 300 um
     - 0.83 per mm
   * - Share of the 0.7 ns skew target between the levels
     - 0.35

A cycle leaves 7.142 - 0.21 = 6.93 ns after setup uncertainty. The time
that neither side needs is shared equally.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top needs (ns)
     - Partition needs (ns)
     - Budget (ns)
   * - ``bc_*``, ``rst_n``
     - 1.57
     - 0.90
     - input delay 3.8
   * - ``rs_*``
     - 2.10
     - 0.80
     - output delay 4.0

For ``bc_`` the top needs the clock to output of a stage B register, up to
0.9 mm of spine wire and the skew share. The partition needs its input
buffer, about 300 um from the pin to the input register, and that
register's setup. The reset comes from the top's reset synchronizer in the
west strip, about 2 mm from the east partitions, which takes 2.5 ns and
fits the same budget without a retiming register.

For ``rs_`` the partition needs the clock to output of its result register
and about 300 um of wire with an output buffer. The top needs up to 1.5 mm
of wire to the drain registers in the spine corridor, their setup and the
skew share. The exact midpoint is 4.1 ns, and the budget is rounded down to
4.0 ns in favor of the partition.

Minimum delays are 0 ns. At the fast corner the top's own clock to output
and wire delay exceed the 0.05 ns hold uncertainty, and the skew between the
levels is balanced by the top's clock tree.

In shift mode the clock is 50 ns, and every port, ``scan_in`` and
``scan_out`` included, gets half the period (25 ns) on each side.

``scan_en`` and ``scan_mode`` are static in functional mode, and sign-off
holds both low there. The flow holds ``scan_mode`` low as well, because in
the partition it only selects the reset bypass, so the partition's reset
tree is timed from its own synchronizer. The flow leaves ``scan_en`` free,
so that hold repair sees the shift paths, and gives its paths to the scan
enable pins two cycles for setup. It changes only while the tester runs the
shift clock, and the 50 ns shift period leaves it more time than that.

Inputs are driven by ``sg13g2_buf_2``, the weakest driver that the top may
leave at a partition pin, so that the partition buffers its inputs close to
the pins. The clock pin is driven by ``sg13g2_buf_8``, the strongest buffer
that sign-off allows and the kind that ends the top's clock branch. Each ``rs_`` output sees 20 fF, which is the input of a top
repeater and about 100 um of wire before it, and ``scan_out`` sees 10 fF.

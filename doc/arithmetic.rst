Lochan-FPE arithmetic
=====================

Each partition evaluates one target-source term per cycle in the term
pipeline ``fpe_pipe`` and adds it to the target's slot in ``fpe_accum``.
Positions are fixed point, the pairwise terms are short floats with a 16-bit
significand, and every slot sums into three 48-bit fixed-point accumulators
that share one tracked exponent. The top converts the sums to FP32 in
``fpe_fp32``. This chapter defines every operation to the bit, so that the
reference model (``model/fpe_model.py``) and the RTL give identical results.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Packing
   * - Position
     - 32-bit two's complement, coordinate ``c`` stands for ``c * 2^-31``
       (box [-1, 1))
     - ``{z, y, x}`` in 96 bits, ``x`` in [31:0]
   * - Mass
     - IEEE FP32, ``G = 1``
     - 32 bits
   * - Quadrupole
     - six bfloat16 components (sign, 8-bit exponent with bias 127, 7-bit
       fraction)
     - ``{zz, yz, yy, xz, xy, xx}`` in 96 bits, ``xx`` in [15:0]
   * - Softening ``eps2``
     - IEEE FP32, softening length squared in position units squared
     - 32 bits
   * - Short float
     - sign, 8-bit exponent with bias 127, 15-bit fraction, hidden one
     - ``{sign, exponent[7:0], fraction[14:0]}`` in 24 bits
   * - Accumulator
     - three 48-bit two's complement sums and one 8-bit exponent ``E`` per
       slot
     - value ``= sum * 2^(E - 167)``
   * - Result
     - IEEE FP32 per component
     - 96 bits per target

A short float with exponent 0 is zero, whatever its other bits. Short floats
have no subnormals, infinities or NaNs, and exponent 255 is an ordinary
exponent. Every zero that an operation produces is the all-zero word (+0).

Input values
~~~~~~~~~~~~

An FP32 or bfloat16 input whose exponent field is 0 (zero or subnormal) or
all ones (infinity or NaN) is read as zero. A NaN mass therefore removes its
entry, and a NaN or infinite ``eps2`` gives no softening. The sign of
``eps2`` is ignored. Masses and quadrupole components keep their sign, so a
negative mass repels.

The FP32 inputs are converted to short floats with round to nearest even on
the 23-bit fraction. The largest finite FP32 value rounds to ``2^128``
(exponent 255, fraction 0), which is representable.

Physics
-------

The acceleration on a target at ``t`` from a source at ``s`` is

.. math::

   \mathbf{a} = \frac{m\,\mathbf{d}}{(r^2 + \epsilon^2)^{3/2}}, \qquad
   \mathbf{d} = \mathbf{s} - \mathbf{t}, \quad r^2 = |\mathbf{d}|^2

so it points from the target to the source. The quadrupole of a cell is the
traceless moment about the cell's center of mass,
``Q_ij = sum m (3 x_i x_j - |x|^2 delta_ij)``, with ``x`` the particle
position relative to the center of mass. The cell's potential at
``R = t - s`` is ``-M/|R| - (R^T Q R) / (2 |R|^5)``, and its gradient with
``R = -d`` gives the correction

.. math::

   \mathbf{a}_Q = -\frac{Q\,\mathbf{d}}{r^5}
                 + \frac{5}{2}\,\frac{(\mathbf{d}^T Q\,\mathbf{d})\,\mathbf{d}}{r^7}

Softening enters every pass the same way: ``r^2`` is replaced by
``|d|^2 + eps2`` in the monopole and in both quadrupole terms. The hardware
uses the six components as given and does not rely on a zero trace.

Passes
~~~~~~

A particle entry is one pass, a cell entry three. Every pass runs the whole
pipeline and gives one vector term ``S * V``:

.. list-table::
   :header-rows: 1

   * - Pass
     - Term
     - Vector ``V``
     - Scalar ``S``
   * - 0
     - monopole
     - ``d``
     - ``m r^-3``
   * - 1
     - first quadrupole term
     - ``u = Q d``
     - ``-r^-5``
   * - 2
     - second quadrupole term
     - ``d``
     - ``(5/2) (d.u) r^-7``

Pass 3 is computed as pass 2. The terms of one slot are added in list order,
and a cell's passes in the order 0, 1, 2, which fixes every result bit. An
empty list runs as one particle entry of zero mass at position 0, which
gives +0 in every component.

Pipeline
--------

``fpe_pipe`` accepts a term in every cycle and has a fixed latency
``LATENCY = 17``: a term presented with ``in_valid`` in cycle ``n`` appears
with ``out_valid`` in cycle ``n + 17``. The ``in_*`` inputs are used only in
the cycle of ``in_valid``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work
   * - 1
     - ``fpe_posdiff``, ``fpe_sfconv``
     - ``s - t`` and its magnitude; mass and ``eps2`` to short float
   * - 2
     - ``fpe_posdiff``
     - normalize and round ``d`` to short float
   * - 3
     - ``fpe_r2``, ``fpe_quad``
     - squares of ``d``; block exponents of ``Q`` and ``d``
   * - 4
     - ``fpe_r2``, ``fpe_quad``
     - align the four ``r^2`` operands; signed block mantissas and the
       symmetric sums
   * - 5
     - ``fpe_r2``, ``fpe_quad``
     - add and round ``r^2``; ``u = Q d``
   * - 6
     - ``fpe_rsqrt``, ``fpe_quad``
     - seed table and ``y0^2``; ``d.u``
   * - 7
     - ``fpe_rsqrt``, ``fpe_quad``
     - residual ``1 - m y0^2``; ``u`` to short float
   * - 8
     - ``fpe_rsqrt``, ``fpe_quad``
     - ``y0`` times the residual; ``(5/2) d.u`` to short float
   * - 9
     - ``fpe_rsqrt``
     - ``r^-1``; select ``V`` and the factor ``F`` of the pass
   * - 10, 11
     - ``fpe_force``
     - ``r^-2`` and ``F r^-1``
   * - 12, 13
     - ``fpe_force``
     - ``r^-4`` and ``F r^-3``
   * - 14, 15
     - ``fpe_force``
     - ``S``
   * - 16, 17
     - ``fpe_force``
     - ``S V``, one product per component

Each product of ``fpe_force`` takes two stages. ``fpe_sfmul`` reduces radix-4
Booth rows in a carry-save tree, adds the low product bits in full and
registers the top 16 bits in carry-save form. The next stage forms the
sum and the sum plus one from one parallel prefix carry tree. The rounding
at each position of the leading one selects between them, and the leading
one then selects the normalized result. The sticky bit below the rounding
position is tested for zero on the two carry-save words directly, so it
does not wait for the low carry chain. The squares ``R2`` and ``R4`` use
the same unit with folded partial products, so ``fpe_sfsq`` serves only
``fpe_r2``.

The factor ``F`` enters ``fpe_force`` unregistered in stage 9, one cycle
ahead of ``r^-1``. The multiplier for ``F r^-1`` registers the Booth digits
of ``F`` at the end of stage 9, beside its partial products, so that stage
10 starts from a register and not from an encoder behind a long wire. The
three multipliers of ``S V`` register the digits of their components of
``V`` in the same way at the end of stage 15.

In ``fpe_quad`` the table's split of work is approximate. The shared
exponent comes from parallel compares in stage 3, the six products of
``u = Q d`` come from one carry-save tree in stage 5, and the leading-zero
counts are taken one stage ahead of each shift and round. Stage 6 registers
``d.u`` as two carry-save words. Stage 7 adds them for the sign of ``H``
and, in parallel, forms ``5 H`` and ``-5 H`` from the same two words, so
that the sign only selects between finished sums.

Short-float operations
----------------------

Packing
~~~~~~~

Most results come from one rule, here called packing. The short float
nearest to ``n * 2^k``, for a non-negative integer ``n`` and an integer
scale ``k``, is formed as follows. With ``p`` the position of the leading one
of ``n``, the exponent is ``127 + k + p``. The 16 bits from the leading one
down are kept, and the rest rounds to nearest even. A carry out of the
rounding halves the significand and raises the exponent by one. An exponent
below 1 after that carry flushes to +0, and an exponent above 255 saturates to exponent 255
with an all-ones fraction and the sign kept. ``n = 0`` gives +0.

Multiply
~~~~~~~~

The product of two short floats takes the top ``A`` bits of the first
significand (hidden one included) and the top ``B`` bits of the second,
multiplies them exactly, and packs the product with the sign ``sa xor sb``
and scale ``ea + eb - 254 - (A - 1) - (B - 1)``. A zero operand gives +0.
``A = B = 16`` except where the table of force products says otherwise. The
squarer (``fpe_sfsq``) is the 16-by-16 product of an operand with itself;
its operand exponent stays at or below 190, so it never saturates.

Position difference
~~~~~~~~~~~~~~~~~~~

Each component of ``d`` is the 33-bit difference of the two 32-bit
coordinates, packed from its magnitude with scale ``-31`` and its sign. The
exponent lies between 96 and 128.

Squared distance
~~~~~~~~~~~~~~~~

The three squares of ``d`` and the converted ``eps2`` are added in one step.
Let ``T`` be the largest of the four exponents. Each non-zero operand's
16-bit significand, extended by four zero guard bits, is shifted right by
``T`` minus its exponent, and the bits shifted out are dropped. The four
20-bit values are added exactly and the sum is packed with scale
``T - 146``. If all four operands are zero, ``r^2`` is +0. Because the
largest ``eps2`` is ``2^128`` and the squares are below 16, ``r^2`` never
saturates.

Inverse square root
~~~~~~~~~~~~~~~~~~~

``r^-1`` comes from a seed table and one Newton-Raphson step in fixed point.
For an operand with exponent ``e`` and significand ``g`` (16 bits with the
hidden one):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``odd``
     - 1 when ``e`` is even (the unbiased exponent is odd)
   * - ``M``
     - ``g << odd`` (17 bits), so ``m = M * 2^-15`` lies in [1, 4)
   * - index
     - ``{odd, fraction[14:8]}``, 256 entries
   * - ``Y``
     - table entry, ``y0 = Y * 2^-10``
   * - ``W``
     - ``Y * Y``
   * - ``P``
     - ``M * W`` (37 bits), ``m y0^2 = P * 2^-35``
   * - ``D``
     - ``floor((2^35 - 1 - P) / 2^15)``, a 14-bit signed value; in the RTL it
       is the inverse of ``P[28:15]``
   * - ``C``
     - ``Y * D`` (signed)
   * - ``N``
     - ``Y * 2^21 + 2^11 + C``, so ``y1 = N * 2^-31``
   * - result
     - ``N`` packed with scale ``-31 - h``, where ``h = floor((e - 127) / 2)``

The table entry for an interval of ``m`` from ``a`` to ``b`` is
``2 / (sqrt(a) + sqrt(b))`` rounded to 10 fraction bits, which balances the
relative error at both ends. ``model/rsqrt_table.py`` computes the entries
with integer square roots and writes ``rtl/fpe_rsqrt_table.sv``. The step
always undershoots, so the constant ``2^11`` sits in the empty low bits of
``Y * 2^21`` and centres the error. ``N`` always has its leading one at
bit 30, so the packing needs no shift. An operand of +0 (no distance and no
softening) gives +0, so a target never pulls on itself.

Over every significand at both exponent parities the result is within
0.890 units in the last place of the exact inverse square root, with a mean
error of -0.006 units in the last place.

Quadrupole operands
~~~~~~~~~~~~~~~~~~~

``fpe_quad`` works on block mantissas. The six quadrupole components are
aligned to their largest exponent ``EQ``: each non-zero component's 8-bit
significand, with one zero bit appended, is shifted right by ``EQ`` minus
its exponent, dropping what falls out, and takes the component's sign. The
three components of ``d`` are aligned the same way to their largest
exponent ``Ed``, from the top nine bits of each significand. Every mantissa
is a signed 10-bit value below 512 in magnitude.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ``U_i``
     - ``sum_j q_ij x_j``, exact; a component ``q_ij`` stands for
       ``q_ij * 2^(EQ - 135)`` and ``x_j`` for ``x_j * 2^(Ed - 135)``
   * - ``u_i``
     - ``U_i`` packed with scale ``EQ + Ed - 270``
   * - ``H``
     - ``sum_i x_i * floor(U_i / 2^7)``, exact
   * - ``(5/2) d.u``
     - ``5 H`` packed with scale ``EQ + 2 Ed - 399``

The RTL forms ``U`` from six products instead of nine, using
``U_i = (q_ii - sum_{j != i} q_ij) x_i + sum_{j != i} q_ij (x_i + x_j)``;
the result is the same integer.

Force products
~~~~~~~~~~~~~~

``fpe_force`` forms the scalar of the pass from ``r^-1`` and a factor ``F``,
which is the mass for pass 0, 1.0 for pass 1 and ``(5/2) d.u`` for pass 2.
Every product is the short-float multiply above, with the operand widths
given.

.. list-table::
   :header-rows: 1

   * - Stage
     - Product
     - Widths ``A`` x ``B``
   * - 11
     - ``R2 = r^-1 * r^-1`` (squarer)
     - 16 x 16
   * - 11
     - ``F1 = r^-1 * F``
     - 16 x 16
   * - 13
     - ``R4 = R2 * R2``
     - 12 x 12
   * - 13
     - ``F3 = F1 * R2``
     - 16 x 16
   * - 15
     - ``S = F3 * G``, with ``G`` = 1.0, ``-R2`` or ``R4`` for pass 0, 1, 2
     - 16 x 12
   * - 17
     - ``term_k = S * V_k``
     - 16 x 16

For pass 0, ``G = 1.0`` makes the stage-15 product exact, so the monopole
keeps the full short-float precision. The 12-bit operands only serve the
quadrupole passes.

Accumulation
------------

A slot holds three sums and one exponent ``E``; each component's value is
``sum * 2^(E - 167)``. A term component whose exponent equals ``E`` has its
hidden one at bit 40, which leaves six bits of headroom below the sign. A
cleared slot has sums 0 and ``E = EXP_START = 0``, so the first non-zero
term sets the frame. ``E`` never falls within a list.

Stage one (``fpe_accum``) reads the slot in the term's cycle:

#. The term exponent ``et`` is the largest of the three component
   exponents.
#. If ``et > E``, the frame becomes ``F = et`` and the three sums are shifted
   right arithmetically by ``et - E`` (toward minus infinity; 48 or more
   places leave 0 or -1). Otherwise ``F = E`` and the sums are unchanged.
#. Each non-zero component's 16-bit significand is placed at bits 40 to 25
   and shifted right by ``F`` minus its exponent, dropping what falls out.
   The magnitude is kept with the component's sign, so the alignment
   truncates toward zero.

The RTL shifts each component once, by ``F`` minus its exponent, with the
exponent differences and frame compares formed side by side while the slot
is read.

Stage two adds or subtracts each aligned magnitude to its sum in 49 bits
(a subtraction is formed as ``~(~sum + term)``). A
sum outside the 48-bit range is an overflow. On any overflow with ``F < 255``
all three sums are shifted right arithmetically by one and the exponent
written is ``F + 1``. On an overflow with ``F = 255`` each overflowing sum
clamps to ``2^47 - 1`` or ``-2^47`` by its sign, the others keep their sum,
and the exponent stays 255. Otherwise the sums and ``F`` are written as they
are. The slot registers capture ``wr_*`` at the end of stage two. A write
with ``wr_last`` leaves sums of 0 and ``E = EXP_START`` in place of the
result, which has been copied for the drain in the same cycle.

Two terms of one slot must enter stage one at least two cycles apart, so
that stage one reads what the previous term wrote. The scheduler guarantees
this, and an assertion in ``fpe_accum`` checks that no term enters stage one
for the slot that stage two writes in the same cycle.

Result conversion
-----------------

``fpe_fp32`` converts one sum and its exponent in every cycle, with a
latency of exactly three cycles (``LATENCY = 3``). With ``p`` the position of
the leading one of ``|sum|``, the FP32 exponent is ``E + p - 40``. The 24
bits from the leading one down are kept and the rest rounds to nearest even;
a carry raises the exponent. A zero sum gives +0. After the carry, an
exponent of 255 or more gives an infinity of the sum's sign, and one of 0
or less gives +0
(no subnormal results).

Ports
-----

``fpe_pipe``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``, ``in_slot[2:0]``, ``in_last``
     - in
     - term valid, target slot and end of list, carried to the output
   * - ``in_pass[1:0]``
     - in
     - 0 monopole, 1 and 2 quadrupole passes
   * - ``in_src_pos[95:0]``, ``in_tgt_pos[95:0]``
     - in
     - source and target positions
   * - ``in_src_mass[31:0]``, ``in_src_quad[95:0]``
     - in
     - source mass and quadrupole, the quadrupole read only in passes 1
       and 2
   * - ``in_eps2[31:0]``
     - in
     - softening, FP32
   * - ``scan_en``
     - in
     - holds the clock gates of the ``fpe_quad`` stages open
   * - ``out_valid``, ``out_slot[2:0]``, ``out_last``
     - out
     - the input's control, 17 cycles later
   * - ``out_term_x[23:0]``, ``out_term_y``, ``out_term_z``
     - out
     - the term as three short floats

``fpe_accum``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``term_valid``, ``term_slot``, ``term_last``, ``term_x/y/z``
     - in
     - term from ``fpe_pipe``
   * - ``rd_slot[2:0]``
     - out
     - equal to ``term_slot``, combinational
   * - ``rd_sum_x/y/z[47:0]``, ``rd_exp[7:0]``
     - in
     - the slot's state, combinational from the slot registers
   * - ``wr_valid``, ``wr_slot``, ``wr_last``
     - out
     - stage-one registers
   * - ``wr_sum_x/y/z[47:0]``, ``wr_exp[7:0]``
     - out
     - new slot state, combinational from the stage-one registers

``fpe_fp32`` takes ``in_valid``, ``in_sum[47:0]`` and ``in_exp[7:0]`` and
gives ``out_valid`` and ``out_data[31:0]`` three cycles later.

Accuracy
--------

``model/accuracy.py`` compares the bit-exact model with a float64 evaluation
of the same physics from the same input bits (``model/fpe_reference.py``).
Each group has 16 targets in a box of side 0.04, with 96 particles in a box
of side 0.2 around it, or 32 cells of 24 particles each at an opening angle
of about 0.5, or both. ``eps2`` is 0, 1e-6 or 1e-4. The run with
``--groups 12 --seed 1`` gave these relative errors of the acceleration
vector:

.. list-table::
   :header-rows: 1

   * - List
     - RMS
     - Worst
   * - particles
     - 4.8e-5
     - 2.5e-4
   * - cells
     - 1.7e-4
     - 6.1e-4
   * - particles and cells
     - 2.0e-4
     - 8.9e-4

The particle figures are a few units of the short float's last place, and
the worst cases are targets whose forces nearly cancel. In the run of this
table the quadrupole correction alone was within 9e-3 RMS of its float64
value, which is close to the precision of its bfloat16 input, and the cell
lists within 2e-4 RMS, because the correction is a small part of a cell's
force. These are figures of that run, not bounds: other groups of 8
targets among random clusters gave 1.6e-4 to 3.1e-4 RMS for cell lists and
6.7e-3 to 1.1e-2 for the correction alone, with the same bit-exact
arithmetic.

Verification
------------

``tests/unit/dp_run.sh`` writes vectors from the model into
``build/datapath/vectors`` and runs one Verilator testbench for each unit:
the shared short-float units, ``fpe_posdiff``, ``fpe_r2``, ``fpe_rsqrt``
(every significand at both parities), ``fpe_quad`` (with its stages held
for a quarter of the vectors, as for particle terms), ``fpe_force``,
``fpe_pipe`` (with idle cycles and random inputs while idle), ``fpe_accum``
(with a model of the slot registers, and runs of same-signed terms that
overflow, also at exponent 255) and ``fpe_fp32``. It also checks that
``rtl/fpe_rsqrt_table.sv`` matches its generator. ``SEED`` and ``COUNT``
change the vectors.

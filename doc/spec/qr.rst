QR phase
--------

The QR core diagonalizes the real symmetric tridiagonal matrix that the phase
normalizer loads, by implicit-shift QR steps with a Wilkinson shift and
deflation. Every rotation that it computes goes to the rotation pipeline,
which applies it to two adjacent columns of the eigenvector matrix in the
vector store. ``model.qr.diagonalize`` defines every output bit and the cycle
count, and ``rsqrt_unit`` supplies every reciprocal square root.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Format
   * - d[k], e[k], eigenvalues
     - 18-bit signed, 2 fraction bits (one LSB is a quarter of an input unit)
   * - Cosine and sine
     - 18-bit signed, 16 fraction bits (1.0 is 65536)
   * - Eigenvector parts
     - 16-bit signed, 14 fraction bits
   * - Reciprocal square root
     - ``mantissa * 2^(exponent - 37)``, as ``model.rsqrt`` defines it

e[k] couples rows k and k + 1. The inputs have e[k] >= 0, but the core
stores e as signed because a chase can leave a coupling negative.

Algorithm as built
~~~~~~~~~~~~~~~~~~

The core repeats a deflation scan and a bulge chase until no coupling is
left or the cap is reached.

1. The scan sets every e[k] with ``|e[k]| <= 2`` to zero. The active block
   is the bottom unreduced block, rows p to q: q - 1 is the highest nonzero
   coupling and p - 1 the next zero coupling below it.
2. The shift is ``mu = d[q] + delta - sign(delta) sqrt(delta^2 + e[q-1]^2)``
   with ``delta = (d[q-1] - d[q]) / 2`` and sign(0) = +1.
3. The chase starts from ``x = d[p] - mu`` and ``z = e[p]`` and runs one step
   for each k from p to q - 1. Every step issues one rotation on columns k
   and k + 1.

A step turns the pair (x, z) into c = x / r and s = z / r and updates its
window from the squares, so that no division and no second reciprocal are
needed:

* e[k] becomes ``(xz (d[k+1] - d[k]) + (x^2 - z^2) e[k]) / r^2``, the next x.
* d[k] gains ``Q = (z^2 (d[k+1] - d[k]) + 2 xz e[k]) / r^2`` and d[k+1] loses
  it, so the trace is kept exactly.
* The next bulge is ``s e[k+1]`` and e[k+1] becomes ``c e[k+1]``.
* e[k-1] becomes r.

Note that the core never forms the next x and z at their true size. It passes
on ``r x'`` and ``r z'`` instead, which need one multiplication after the
reciprocal square root instead of two, and it normalizes the pair by a power
of two. A step therefore knows its own r only up to the scale of the previous
step, and e[k-1] is written as ``root * m_prev * 2^(e_prev - 37 - n)``, where
n is the normalizing shift. After the last step the final pair gives
e[q-1] the same way.

Rounding and widths
~~~~~~~~~~~~~~~~~~~

All right shifts of intermediate values are arithmetic. Rounding is
``model.fixed.round_shift`` (half up), and saturation is to 18 bits unless
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - Normalized pair x, z
     - Shift both, left or right (truncating), so that both fit 18 bits and
       the larger magnitude reaches 2^16; -2^17 becomes -2^17 + 1. r^2 then
       lies in [2^32, 2^35) and the rsqrt exponent is 2 or 3
   * - r^2
     - ``x^2 + z^2``, exact, 35 bits
   * - Square terms
     - ``x^2 >> 15``, ``z^2 >> 15``, ``xz >> 15``, 20 bits
   * - Off-diagonal product
     - ``(xz dd + (xx - zz) e[k]) >> 14``, 25 bits, dd = d[k+1] - d[k]
   * - Diagonal product
     - ``(zz dd + 2 xz e[k]) >> 14``, 26 bits
   * - c, s
     - ``round_shift(x m, 21 - exponent)``, same for z
   * - Next x before normalizing
     - ``(off product * m) >> 18``, shifted left by 10 + exponent
   * - Next z before normalizing
     - ``z e[k+1]``, exact
   * - Q
     - ``round_shift(round_shift(diagonal product * m, 20) * m, 25 - 2 exponent)``
   * - New e[k+1]
     - ``saturate(round_shift(c e[k+1], 16))``
   * - root
     - ``round_shift((r^2 >> 17) m, 20 - exponent)``
   * - New e[k-1], final e[q-1]
     - ``saturate(round_shift(value * m_prev, 37 + n - e_prev))``
   * - Shift mu
     - normalize ``(d[q-1] - d[q], 2 e[q-1])``, then
       ``mu = d[q] + round_shift(2a -+ round_shift(root, n - 1), 2)``
   * - Eigenvector words
     - ``saturate16(round_shift(c v + s w, 16))`` for column k and
       ``saturate16(round_shift(c w - s v, 16))`` for column k + 1, real and
       imaginary parts alike

Sign convention
~~~~~~~~~~~~~~~

The rotation on rows k and k + 1 is ``G = [[c, s], [-s, c]]``, so that
``G (x, z) = (r, 0)`` and the matrix becomes ``G T G^T``. The eigenvector
matrix is multiplied by ``G^T`` on the right, which is the column update of
the table above. With V started at the identity, ``V^T T V`` is then the
diagonal of eigenvalues. ``python3 -m model.qr`` checks this on 200 random
matrices and the directed cases: the largest off-diagonal element of
``V^H T V`` is below 6e-4 of the spectral radius (the limit of the check is
1e-3), and the eigenvalues are within 12 LSB of the exact eigenvalues of the
quantized matrix (4 LSB on average).

Zero rule
~~~~~~~~~

When r^2 is zero, the rsqrt unit reports zero. The rotation is then the
identity (c = 65536, s = 0) and is still issued. The window is left as it
was, e[k-1] becomes 0 (which is r), and the next step starts from
(x, z) = (e[k], 0) at unit scale. Because the core passes bulges on in
scaled form, a bulge that rounds to zero in a true-scale design stays
nonzero here. The directed case with d = (16000, 20, 20) and e = (10, 10)
input units therefore runs without reaching the rule, and no test input
reaches it.

Chase loop stages
~~~~~~~~~~~~~~~~~

A step takes 8 cycles, and consecutive steps of a chase start 8 cycles
apart. Phases 8 to 10 of a step overlap phases 0 to 2 of the next. Every
product is made by one of three shared multipliers, which take their
operands from registers through one-hot selects decoded a cycle ahead. A
multiplier splits its 19-bit multiplier operand at bit 9 into two partial
products, registers them in the issue cycle and sums them in the next, so a
product issued in phase n is read in phase n + 1. The partial product
registers are clocked only while a shift step, a chase or the tail runs.

.. list-table:: Multipliers
   :header-rows: 1

   * - Multiplier
     - Operands
     - Products
   * - wide
     - 26 x 19 bits
     - Window products with xz and the scaling by m
   * - left
     - 20 x 19 bits
     - x^2, the other window products, c, the root and the true-scale
       values
   * - right
     - 18 x 19 bits, multiplicand always z
     - z^2, xz, s and the next bulge

The table gives what each multiplier starts in a phase and what is captured
from the products of the phase before. dd is d[k+1] - d[k], m the mantissa
of the step and m_prev the scale that the step received.

.. list-table::
   :header-rows: 1

   * - Phase
     - wide
     - left
     - right
     - Captured
   * - 0
     - sdiag m of the step before
     - x^2, or x m for e[q-1] after the last step
     - z^2
     - e[k+1] read
   * - 1
     -
     - root m_prev of the step before
     - xz
     - r^2 and the square terms
   * - 2
     -
     -
     -
     - xz term; rsqrt request with r^2
   * - 3
     - xz dd
     - (x^2 - z^2) e[k]
     -
     -
   * - 4
     - xz e[k]
     - zz dd
     -
     - Off-diagonal product
   * - 5
     - off m
     - x m
     - z m
     - Diagonal product; m and exponent
   * - 6
     - diag m
     - (r^2 >> 17) m
     - z e[k+1]
     - Scaled off-diagonal; c and s
   * - 7
     -
     - c e[k+1]
     -
     - Rotation on the port; scaled diagonal and root; normalize the next
       pair from the scaled off-diagonal and the bulge product
   * - 8
     - sdiag m
     - x m_prev after the last step
     -
     - Write e[k+1]
   * - 9
     -
     - root m_prev
     -
     - Q; after the last step, write e[q-1]
   * - 10
     -
     -
     -
     - Write d[k], d[k+1] and e[k-1]; next dd

In the shift the left multiplier forms (r^2 >> 17) m in phase 5 from the
rsqrt answer itself, so the root is ready one phase earlier than in a
chase. Each word of d and e sits behind its own clock gate and is written
from a shared bus, one for the even and one for the odd rows of d and one
for e, so a word needs no data select of its own.

Shift and scan schedule
~~~~~~~~~~~~~~~~~~~~~~~

The scan takes one cycle. The shift then takes 12 cycles: the window read,
the normalization, phases 0 to 6 of a step on the shift pair, twice the
root, mu and x, and the normalization of the first pair. The first step
starts 13 cycles after the scan, and the next scan follows 11 cycles after
the start of the last step. The gap from the last rotation of a chase to the
first rotation of the next is therefore always 24 cycles.

Rotation cap
~~~~~~~~~~~~

The scan ends the phase with ``cap_reached`` when a block is still
unreduced and either 512 rotations have been issued or 96 chases have
started. A chase of L steps adds 8 L + 16 cycles, and the phase takes
``8 R + 16 C + 14`` cycles for R rotations in C chases. At the cap R is at
most 511 + 15 and C at most 96, which gives 5,758 cycles, within the
6,000-cycle limit. Random Hermitian matrices need about 190 rotations in 21
chases (at most 246 in 26 over 300 matrices), so the cap is reached only by
inputs that do not converge.

Rotation pipeline
~~~~~~~~~~~~~~~~~

The pipeline takes a rotation in the cycle in which ``rotation_valid`` is 1
and reads row pairs 0 to 7 in the 8 cycles after the next. In each of them it
reads rows 2i and 2i + 1 of columns k and k + 1, which the vector store's map
places in four different banks. The read data is captured 3 cycles later
behind a clock gate, multiplied in two cycles and written back, so a row
pair is written 6 cycles after it is read. The next rotation, at least 8
cycles later, reads each row pair 2 cycles after it was written, and no
forwarding is needed. Assertions in the pipeline check that no read
addresses a word that is still in flight or being written, and that
rotations come at least 8 cycles apart. ``idle`` rises 16 cycles after the
last rotation was taken, and all bank requests are 0 while it is 1.

Ports
~~~~~

.. list-table:: qr_core
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``clk``, ``rst_n``, ``test_enable``, ``start``
     - 1 each
     - in
   * - ``done``
     - 1
     - out
   * - ``load_enable``, ``load_index``, ``load_d``, ``load_e``
     - 1, 4, 18, 18
     - in
   * - ``eigenvalues``
     - 288
     - out
   * - ``cap_reached``, ``rotation_count``, ``worst_rotation_interval``, ``worst_sweep_gap``
     - 1, 11, 8, 8
     - out
   * - ``rotation_valid``, ``rotation_column``, ``rotation_cosine``, ``rotation_sine``
     - 1, 4, 18, 18
     - out
   * - ``pipeline_idle``
     - 1
     - in
   * - ``rsqrt_start``, ``rsqrt_operand``
     - 1, 40
     - out, 0 outside phase 2
   * - ``rsqrt_done``, ``rsqrt_mantissa``, ``rsqrt_exponent``, ``rsqrt_zero``
     - 1, 18, 5, 1
     - in

``rotation_pipeline`` has ``clk``, ``rst_n``, ``test_enable``, the four
rotation signals, ``vector_slot`` (2), ``idle`` and the bank port of the
specification's Bank ports table. ``rsqrt_unit`` has ``clk``, ``rst_n``,
``start``, ``operand`` (40), ``done``, ``mantissa`` (18), ``exponent`` (5)
and ``zero``, and answers every request exactly 3 cycles later.

Measured cycles
~~~~~~~~~~~~~~~

``done`` comes ``max(scan + 2, last rotation + 17)`` cycles after
``start``, so a matrix with nothing to do takes 3 cycles. The unit test
measures the same counts as the model.

.. list-table::
   :header-rows: 1

   * - Input
     - Rotations
     - Chases
     - Cycles
   * - Zero, identity or diagonal
     - 0
     - 0
     - 3
   * - 2 x 2 active block
     - 1
     - 1
     - 38
   * - d = (16000, 20, 20), e = (10, 10) input units
     - 3
     - 2
     - 70
   * - Random Hermitian, 20 matrices of the unit test
     - 169 to 202
     - 19 to 22
     - 1,686 to 1,982
   * - Worst case at the cap
     - 526
     - 96
     - 5,758

Within a chase the rotation interval is 8 cycles, and the sweep gap is 24.

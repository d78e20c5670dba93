Receiver, matrix queue and Householder engine
---------------------------------------------

The front of the engine takes a covariance matrix from the covariance port,
keeps it in the matrix queue and reduces it to Hermitian tridiagonal form. The
Householder engine writes d and e to the tridiagonal stream and leaves the
unitary matrix Q of the reduction in the building slot of the vector store.
``model.receiver`` and ``model.householder`` define every bit and every cycle
count given here.

Receiver
~~~~~~~~

``cov_receiver`` takes one beat per cycle while ``cov_ready`` is 1.
``cov_ready`` comes straight from a flop, because the port leaves 7.5 ns of
the period for logic. A taken beat goes into a two-entry buffer, from which
both of its elements are written to the queue in one cycle, to banks
c mod 4 and (c + 1) mod 4 at the address of the queue map in ``evd_pkg``.
The buffer writes only when the engine's write-back leaves both banks free.

.. list-table:: Receiver ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``cov_valid``, ``cov_data``, ``cov_exponent``, ``cov_first``, ``cov_last``
     - 1, 64, 5, 1, 1
     - in
     - Covariance port
   * - ``cov_ready``
     - 1
     - out
     - Covariance port, from a flop
   * - ``configured``
     - 1
     - in
     - The main domain holds a configuration copy
   * - ``accept``
     - 1
     - in
     - CONTROL.ACCEPT
   * - ``frame_error``
     - 1
     - out
     - One pulse per dropped frame
   * - ``free_available``, ``free_slot``
     - 1, 2
     - in
     - Lowest free queue slot
   * - ``slot_open``
     - 1
     - out
     - The free slot becomes filling
   * - ``slot_drop``, ``slot_drop_index``
     - 1, 2
     - out
     - A filling slot becomes free
   * - ``slot_complete``, ``slot_complete_index``, ``slot_complete_exponent``, ``slot_complete_shift``
     - 1, 2, 5, 3
     - out
     - A filling slot becomes queued
   * - ``write_busy``
     - 4
     - in
     - Banks whose write port the engine holds this cycle
   * - ``receive_write_enable``, ``receive_write_address``, ``receive_write_data``
     - 4, 32, 128
     - out
     - Queue writes, in the bank port format

``cov_ready`` is 1 in a cycle when all of the following held at the end of the
previous cycle: ``configured`` is 1, the buffer has a free entry, and either a
frame is open or a free slot exists with ``accept`` at 1. The port therefore
stalls, rather than drops, while ACCEPT is 0 or the queue is full.

Framing
^^^^^^^

A frame opens on a taken beat with ``cov_first`` and ``accept`` at 1, and
takes the lowest free slot. Beats taken while no frame is open are discarded.
The frame is dropped, its slot is freed and ``frame_error`` pulses, in these
cases:

* ``cov_last`` comes on a beat other than the 128th,
* the 128th beat comes without ``cov_last``,
* ``cov_first`` comes while the frame is open. The new frame reuses the slot.

When a beat with ``cov_first`` and ``cov_last`` ends an open frame, two frames
are dropped in one cycle, and the second pulse follows in the next cycle. A
frame that ends correctly becomes queued three cycles after its last write
leaves the buffer, with its exponent and shift.

Block shift
^^^^^^^^^^^

The receiver tracks the bound B, the largest abs(re) + abs(im) of the elements below
the diagonal and abs(re) of the diagonal elements, as the beats are written. The
shift is the smallest s from 0 to 4 with B < 2^(11 + s), and 5 if there is none,
so that 16 B fits a 16-bit word after the shift. The engine applies the shift
to every element that it reads during reflector 0, with
``round_shift`` (round half up), and reads the diagonal's imaginary part as 0.
The result exponent is the input exponent plus the shift.

Matrix queue
~~~~~~~~~~~~

``matrix_queue`` holds the four queue banks and the state of each slot: free,
filling, queued or reducing. Completed slots are handed to the job sequencer in
the order in which they completed. The engine's write-back has priority on
each bank's write port, and the receiver waits. A slot is never written by
both, because the engine writes only the reducing slot.

.. list-table:: Queue ports towards the job sequencer and the engine
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``job_available``, ``job_slot``, ``job_exponent``, ``job_shift``
     - 1, 2, 5, 3
     - out
     - Oldest queued slot
   * - ``job_take``
     - 1
     - in
     - The oldest queued slot becomes reducing
   * - ``job_release``
     - 1
     - in
     - The reducing slot becomes free
   * - ``queued_count``
     - 3
     - out
     - Queued slots, 0 to 4
   * - ``read_enable``, ``read_address``, ``read_data``
     - 4, 32, 128
     - in, in, out
     - Engine reads
   * - ``write_enable``, ``write_address``, ``write_data``
     - 4, 32, 128
     - in
     - Engine write-back
   * - ``write_busy``
     - 4
     - out
     - Equal to ``write_enable``, for the receiver

Reduction
~~~~~~~~~

The engine applies 14 reflectors H = I - 2 u u^H with abs(u) = 1. Reflector k
uses column k below the diagonal, x = A(k+1..15, k), of length m = 15 - k,
and acts on the trailing matrix A' = A(k+1..15, k+1..15). Only the lower
triangle and the real diagonal are stored and updated.

1. s = sum abs(x_i)^2, n = sqrt(s), phase = x0 / abs(x0) (1 when x0 = 0).
2. u_0 = phase sqrt((n + abs(x0)) / (2 n)), u_i = x_i / sqrt(2 n (n + abs(x0))),
   e[k] = -phase n, d[k] = A(k, k). When s = 0, u = 0 and e[k] = 0, so the
   reflector changes nothing.
3. p = A' u, K = u^H p, w = p - K u.
4. A' is replaced by A' - 2 u w^H - 2 w u^H.
5. Q is replaced by Q - 2 (Q u) u^H on rows 1 to 15. Row 0 of Q stays
   (1, 0, ..., 0), so it is neither read nor written.

After reflector 13, d[14], d[15] and e[14] are the last three elements of the
update. Q starts as the identity, which the engine writes into the building
slot in its first 64 cycles.

Set-up
^^^^^^

Square roots and reciprocals come only from the rsqrt unit, which answers
rsqrt(v) = M 2^(j - 37) with an 18-bit mantissa M and exponent j. Write
top(v, j) for bits 39 to 22 of v shifted left by 2j. The set-up asks for
rsqrt(s) (Ms, js), rsqrt(abs(x0)^2) (Ma, ja) and then rsqrt(2 R) (Mg, jg), and
computes the following, where rs(v, a) is ``round_shift(v, a)``.

.. list-table:: Set-up values
   :header-rows: 1

   * - Value
     - Definition
     - Format
   * - n
     - min(rs(top(s, js) Ms, js + 13), 2^18 - 1)
     - unsigned, 2 fraction bits
   * - h
     - rs(top(abs(x0)^2, ja) Ma, 18), 0 when x0 = 0
     - mantissa of abs(x0) / 2^(3 - ja)
   * - phase
     - rs(x0 Ma, 21 - ja) per part, (65536, 0) when x0 = 0
     - 16 fraction bits
   * - e[k]
     - saturate16(rs(-phase n, 18)) per part
     - integer
   * - ratio
     - min(rs(h Ms, 18 + ja - js), 65536), that is abs(x0) / n
     - 16 fraction bits
   * - R
     - 65536 + ratio
     - 16 fraction bits
   * - c
     - rs(Ms Mg, 19)
     - mantissa of 1 / sqrt(2 n (n + abs(x0)))
   * - g
     - rs(R Mg, 29 - jg), that is sqrt((1 + ratio) / 2)
     - 16 fraction bits
   * - u_0
     - saturate18(rs(phase g, 16)) per part
     - 16 fraction bits
   * - u_i, i > 0
     - saturate18(rs(x_i c, 31 - js - jg)) per part
     - 16 fraction bits

Number formats and rounding
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every product is exact and every sum is kept in full width, wrapped to the
width given, so the bits do not depend on the lane count. Rounding happens
only at the points in this table, always with ``round_shift`` followed by
saturation.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Sum
     - Rounding
     - Stored as
   * - Elements of A
     - (A << 17) - u_i conj(w_j) - w_i conj(u_j), 40 bits
     - shift 17, saturate to 16 bits, diagonal imaginary part 0
     - 16-bit integer parts, in the queue
   * - p_i
     - sum of A(i, j) u_j, 36 bits
     - shift 14, saturate to 18 bits
     - 2 fraction bits
   * - K
     - real part of sum of p_i conj(u_i), 40 bits
     - shift 16, saturate to 18 bits
     - 2 fraction bits
   * - w_i
     - (p_i << 16) - K u_i, 40 bits
     - shift 16, saturate to 18 bits
     - 2 fraction bits
   * - z_r = (Q u)_r
     - sum of Q(r, j) u_j, 40 bits
     - shift 14, saturate to 18 bits
     - 16 fraction bits
   * - Elements of Q
     - (Q << 17) - z_r conj(u_j), 40 bits
     - shift 17, saturate to 16 bits
     - 14 fraction bits, in the vector store

The factor 2 of the updates is taken into the alignment of the old value
(a shift of 17 rather than 18), so the lanes never double a product. Elements
of A fit 16 bits after the block shift, but the write-back saturates anyway.

``python3 -m model.householder`` compares the model with a floating-point
reduction and checks that the eigenvalues of the tridiagonal matrix match
those of A, that Q^H A Q is tridiagonal and that Q is unitary. The limits are
8 element LSBs and 0.001. Random, zero, identity, diagonal, full-scale
diagonal, full-scale rank-one, single-source and single-source-plus-noise
matrices stay within about 3.2 LSBs and 0.0004. Note that d and e themselves
can differ from the floating-point reduction by tens of LSBs for random
matrices, and Q entirely for rank-one matrices, because after the first
reflector the trailing matrix is rounding noise and any reflector of it is
valid.

Lanes and schedule
~~~~~~~~~~~~~~~~~~

The engine has ``LANES`` copies (1 to 3) of ``cmac_lane``. A lane registers
two 18-bit complex operands, multiplies in two stages, combines the four real
products into a or a conj(b), and adds the product, optionally negated, to its
accumulator, to zero, to an initial value shifted by 16 or 17, or to an
external value. The sum is valid 4 cycles after the operands, and the
accumulator one cycle later.

The sequencer issues one operation per lane per cycle. Read data returns 3
cycles after the request and is formed into operands (block shift, diagonal
imaginary part) in that cycle. The phases of reflector k run in this order.

.. list-table:: Phases of reflector k
   :header-rows: 1

   * - Phase
     - Issue cycles
     - Lane work
     - Ports
   * - P, p = A' u
     - 2 T(m)
     - Lane l takes column j, reads A(i, j) for i >= j once, adds
       conj(A(i, j)) u_i into y_j and A(i, j) u_j into y_i
     - One queue read per lane every second cycle, bank j mod 4
   * - K
     - ceil(m / L)
     - Lanes share p_i conj(u_i), then the lane sums are added
     - None
   * - W
     - ceil(m / L)
     - w_i = p_i - K u_i
     - None
   * - U, rank-two update
     - 2 T(m)
     - Same walk as P, two products per element
     - One queue read and one write per lane every second cycle
   * - QA, z = Q u
     - G m
     - Lane l takes row r, reads Q(r, j) for every j of the trailing columns
     - One vector store read per lane per cycle
   * - QB, Q update
     - G m
     - Same walk as QA
     - One vector store read and one write per lane per cycle

Here L is ``LANES``, G = ceil(15 / L) is the number of row groups, and
T(m) = sum over g of (m - g L) is the number of steps of the column walk. In
P and U, lanes take L adjacent columns together, each starting on its
diagonal, and the next group starts when the first column of the group is
done. Adjacent columns lie in different queue banks, and two lanes of a group
are always on different rows, so no two lanes read one bank or add into one
y_i in the same cycle. In QA and QB, lanes take L adjacent rows of one
column, which the vector store's skewed map puts in different banks. The RTL
asserts all three rules.

Drains of 4 cycles after P, 6 after K and 5 after W wait for sums that the
next phase reads. U is followed directly by QA, and QA by QB, because they do
not depend on each other's results. The y file holds p, then w and then z, and
is cleared two cycles into P, when the last QB operand has read it.

The recurrence
^^^^^^^^^^^^^^

Reflector k + 1 needs column k + 1 as reflector k leaves it. U walks that
column first, in lane 0, and each element written back is also kept as x
and, for the diagonal, as d[k + 1]. The column is therefore never read again.

The set-up has one 19 x 19 multiplier, two pipeline stages deep with a
rounding shift after it, and runs every product of the table above on it in
turn. It squares each kept element as it arrives, real part then imaginary
part, and sums the squares into s. Because U writes the column one element
every second cycle, the squares keep pace with it, and the set-up starts 6
cycles after the last element is written back. It then takes 26 + 2 m'
cycles (m' = 14 - k) until u is complete, two products for every element of
u. It overlaps the rest of U, QA and QB. P of reflector k + 1 starts in the
cycle after the later of the last QB issue and the completed set-up, and the
RTL asserts that it never starts before.

For reflector 0 the column is read one element a cycle and the squares fall
behind, so that set-up starts 20 cycles after the last element arrives.

Cycle counts
^^^^^^^^^^^^

The count runs from the cycle in which ``start`` is 1 to the cycle in which
``done`` is 1, which is also the cycle of the last vector store write request.

.. list-table:: Householder phase
   :header-rows: 1

   * - LANES
     - Reduction issue
     - Accumulation issue
     - Fixed
     - Total
   * - 1
     - 2,954
     - 3,570
     - 315
     - 6,839
   * - 2
     - 1,610
     - 1,904
     - 315
     - 3,829
   * - 3
     - 1,164
     - 1,190
     - 335
     - 2,689

The fixed part does not scale with lanes. It is made up of the first column
read and its set-up (the first P starts in cycle 97), 15 cycles of drains and
hand-over per reflector, and 9 cycles of write latency at the end. With three
lanes, the set-ups of reflectors 12 and 13 are not hidden and add 5 and 15
cycles. With two lanes, the 15 rows of Q take 8
row groups, so one lane slot in 16 is idle in QA and QB.

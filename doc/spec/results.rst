Erzurum-EVD results
-------------------

The back of the engine turns the complex tridiagonal matrix of the Householder
engine into a real one, orders the eigenvalues that the QR core leaves, picks
the model order and streams the result out. Five units do this:
``phase_normalizer``, ``vector_store``, ``eigen_sorter``, ``mdl_estimator``
and ``result_sender``. The functions ``model.phase.normalize``,
``model.order.sort``, ``model.order.model_order`` and ``model.result.beats``
define every bit that they produce.

Phase normalization
~~~~~~~~~~~~~~~~~~~

The Householder engine leaves T = Q^H A Q with a real diagonal d[k] and a
complex off-diagonal e[k] = T(k + 1, k). The phase normalizer finds a diagonal
unitary D with D[0] = 1 and D[k + 1] = D[k] p[k], where p[k] = e[k] / abs(e[k]).
Element (k + 1, k) of D^H T D is then conj(D[k + 1]) e[k] D[k] = abs(e[k]), which
is real and not negative, so the QR core receives d and abs(e), and every column
k of the vector store is replaced by Q(:, k) D[k], which gives V = Q D. A zero
e[k] gives p[k] = 1, so the reciprocal square root never has to answer 1/0.

The elements arrive on the tridiagonal stream while the Householder engine
runs, in any order, and are kept in registers until ``start``, 16 bits a part.
The unit has two 18 x 19 multipliers whose products are added or subtracted,
two pipeline stages, then a rounding shift and saturation. A complex product
takes two cycles, the real part and then the imaginary part.

The run is split into 16 periods. Period 0 takes 15 cycles and the others 42.
In period k the unit does the following:

1. For k up to 14, it forms abs(e[k])^2, asks ``rsqrt_unit`` for its reciprocal
   square root, and forms p[k]. It writes d[k] and abs(e[k]) to the QR core's
   load port. Period 15 loads d[15] with e = 0.
2. For k from 1, it reads column k of the building slot, one element every
   second cycle, scales each by D[k] and writes it back. Column 0 is left
   alone because D[0] = 1 exactly.
3. For k up to 14, it forms D[k + 1] = D[k] p[k] at the end of the period,
   after the last element of column k has taken D[k].

Only d, e and the current D[k] and p[k] are kept, so no phase is stored for
later columns.

``done`` comes in the cycle of the last write, exactly 647 cycles after
``start``. The unit drives all its request outputs to 0 outside a run, so the
top can combine it with the other phase units by OR.

.. list-table:: Phase normalizer ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``test_enable``
     - 1 each
     - in
     - Clock, synchronized reset, clock gate test enable
   * - ``tri_valid``, ``tri_index``, ``tri_d``, ``tri_e_re``, ``tri_e_im``
     - 1, 4, 16, 16, 16
     - in
     - Tridiagonal stream, as the specification's unit interfaces give it
   * - ``start``, ``vector_slot``
     - 1, 2
     - in
     - Start pulse and the building slot, held until ``done``
   * - ``done``
     - 1
     - out
     - One-cycle pulse in the cycle of the last write
   * - ``load_enable``, ``load_index``, ``load_d``, ``load_e``
     - 1, 4, 18, 18
     - out
     - QR load port, 18-bit values with 2 fraction bits
   * - ``rsqrt_start``, ``rsqrt_operand``
     - 1, 40
     - out
     - Request to the shared reciprocal square root, 0 outside a run
   * - ``rsqrt_done``, ``rsqrt_mantissa``, ``rsqrt_exponent``, ``rsqrt_zero``
     - 1, 18, 5, 1
     - in
     - Its answer, three cycles after the request
   * - ``read_enable``, ``read_address``, ``read_data``
     - 4, 32, 128
     - out, out, in
     - Read side of the vector store's engine port
   * - ``write_enable``, ``write_address``, ``write_data``
     - 4, 32, 128
     - out
     - Write side of the vector store's engine port

Precision of the column scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every product is rounded half up (``model.fixed.round_shift``) and then
saturated to its width. The reciprocal square root of s = abs(e)^2 is
m 2^(j - 37), with m and j as ``model.rsqrt.rsqrt`` gives them.

.. list-table:: Formats
   :header-rows: 1

   * - Value
     - Width, fraction bits
     - Computed as
   * - p[k], both parts
     - 18, 16
     - e[k] m rounded by 21 - j bits
   * - abs(e[k]) (``load_e``)
     - 18, 2
     - re(e) re(p) + im(e) im(p) rounded by 14 bits
   * - D[k + 1], both parts
     - 18, 16
     - D[k] p[k] rounded by 16 bits
   * - V(r, k), both parts
     - 16, 14
     - Q(r, k) D[k] rounded by 16 bits
   * - d[k] (``load_d``)
     - 18, 2
     - 4 d[k], exact

The reciprocal square root is within 3.3e-5 of the exact value, so abs(p[k])
is within 4.4e-5 of 1 after rounding, abs(D[k]), a product of up to 15 rounded
phases, is within 8.2e-4 of 1, and the saturation of p and D never acts. abs(e)
saturates at 131071 (32767.75) for an input whose parts are both near full
scale, which the receiver's shift rules out for real matrices. On 300 random
reduced matrices (``python3 -m model.phase 300``) abs(e) is within 0.23 of the
exact magnitude, V is within 2.1 LSB of Q times the exact phases, and the
imaginary part of V^H A V next to the diagonal is no larger than with exact
phases, apart from 0.62 input units of rounding.

Vector store
~~~~~~~~~~~~

The vector store holds four banks, each one ``sram_256x32``, with the skewed
map of the specification's Memories section. The engine port is the OR of the
phase units' requests and always has priority. The result sender asks for
banks on its own port and is granted a bank in a cycle only if the engine does
not read that bank in the same cycle. The grant is combinational, so the sender
sees it in the cycle of its request. Every read, granted or from the engine,
returns on its bank's 32 bits of ``read_data`` three cycles after the request,
and each client takes the data in that cycle alone.

.. list-table:: Vector store ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - Clock
   * - ``read_enable``, ``read_address``
     - 4, 32
     - in
     - Engine reads, bank b in bits [b*8 +: 8]
   * - ``write_enable``, ``write_address``, ``write_data``
     - 4, 32, 128
     - in
     - Engine writes
   * - ``sender_read_enable``, ``sender_read_address``
     - 4, 32
     - in
     - Result sender reads
   * - ``sender_read_grant``
     - 4
     - out
     - Banks granted to the sender in this cycle
   * - ``read_data``
     - 128
     - out
     - Read data of all four banks

Sorting
~~~~~~~

``eigen_sorter`` gives each eigenvalue a rank equal to the number of
eigenvalues that are larger, plus the number of equal ones with a lower index.
It compares one candidate against all 16 values a cycle and writes the
candidate into ``sorted_eigenvalues`` and its index into ``permutation`` at
that rank. Entry j of ``permutation`` is the index of the j-th largest
eigenvalue, so ties keep their index order. ``done`` comes 19 cycles after
``start``, and both outputs hold until the next sort.

.. list-table:: Sorter ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``test_enable``
     - 1 each
     - in
     - Clock, reset, clock gate test enable
   * - ``start``
     - 1
     - in
     - Start pulse, with ``eigenvalues`` stable until ``done``
   * - ``eigenvalues``
     - 288
     - in
     - 18-bit signed values, index i in bits [i*18 +: 18]
   * - ``done``
     - 1
     - out
     - One-cycle pulse
   * - ``permutation``
     - 64
     - out
     - Entry j in bits [j*4 +: 4]
   * - ``sorted_eigenvalues``
     - 288
     - out
     - Descending, same layout as ``eigenvalues``

Model order
~~~~~~~~~~~

``mdl_estimator`` minimizes the minimum description length over k = 0 to 15,
with N = 16 and L snapshots:

MDL(k) = -L (N - k) ln(G / A) + k (2N - k) ln(L) / 2

where G and A are the geometric and arithmetic means of the N - k smallest
eigenvalues. Multiplied by 2 / ln 2 this becomes, with n = N - k,
S = sum of the n smallest values and T = sum of their log2,

M(k) = 2 L (n log2(S) - T - n log2(n)) + k (32 - k) log2(L)

which needs no division and no natural logarithm. The order is the k with the
least M(k), and the smaller k on a tie. A SNAPSHOTS value of 0 counts as 1.

Before the sums, every eigenvalue is raised to at least the floor F (the
EIG_FLOOR register, at least 1). The unit walks k from 15 down to 0, so that S
and T grow by one eigenvalue a step, and spends 16 cycles on each k. ``done``
comes 257 cycles after ``start``.

log2(x) is formed from the position of the leading one and a table of 32
segments of log2(1 + f) with linear interpolation. The segment index is the 5
bits below the leading one, the next 11 bits interpolate, and the table holds
round(2^16 log2(1 + i/32)) and the difference to the next entry. The result has
16 fraction bits and is within 2.02e-4 of log2(x) for every x below 2^21.

.. list-table:: Fixed-point widths, all with 16 fraction bits but the first two
   :header-rows: 1

   * - Value
     - Bits
     - Range
   * - Raised eigenvalue
     - 17, unsigned
     - 1 to 131071
   * - S
     - 21, unsigned
     - below 2^21
   * - log2 of a value, of S and of L
     - 21, unsigned
     - below 21
   * - T
     - 25, unsigned
     - below 272
   * - n log2(n), a table
     - 23, unsigned
     - 0 to 64
   * - n log2(S) - T - n log2(n)
     - 26, signed
     -
   * - M(k)
     - 44, signed
     -

Eigenvalue floor
^^^^^^^^^^^^^^^^

The noise eigenvalues of a matrix with a strong source sit a few LSBs above
zero after the input shift, and the rounding of the Householder engine and the
QR core moves them by more than that, down to -25 LSB. Their logarithms then
spread widely, and MDL counts the spread as sources. The floor flattens them.

The value was chosen by running sample covariance matrices of 256 snapshots
with noise of power 20 through the bit-accurate model of the whole engine and
comparing the order with double-precision MDL on the exact eigenvalues of the
same matrices. Double precision gives the true order on every matrix. The
sources have element magnitudes 20,000, 2,000 and 300 (the equal case has three
of 8,000). The table gives the matrices out of 300 on which the fixed-point
order agrees (``python3 -m model.order 300 16 20 24``).

.. list-table:: Orders that agree with double precision
   :header-rows: 1

   * - Matrices
     - Floor 16
     - Floor 20
     - Floor 24
   * - Noise only
     - 300
     - 300
     - 300
   * - One source
     - 300
     - 300
     - 300
   * - Two sources
     - 296
     - 300
     - 300
   * - Three sources
     - 292
     - 300
     - 300
   * - Three equal sources
     - 278
     - 300
     - 300

Without a floor (F = 1) the one-source matrices give orders of 10 or 11. A high
floor hides weak sources: beside a source of 20,000, a second source at half
the noise power was found in 145, 126 and 38 of 150 matrices with floors of
16, 20 and 24. The default floor is therefore 20 (``model.order.DEFAULT_FLOOR``).
These figures rest on the present Householder and QR models and must be
rechecked when their rounding changes.

.. list-table:: Model order estimator ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``test_enable``
     - 1 each
     - in
     - Clock, reset, clock gate test enable
   * - ``start``
     - 1
     - in
     - Start pulse, with the other inputs stable until ``done``
   * - ``sorted_eigenvalues``
     - 288
     - in
     - Descending, from the sorter
   * - ``snapshots``, ``floor``
     - 16, 16
     - in
     - SNAPSHOTS and EIG_FLOOR as applied at the matrix start
   * - ``done``
     - 1
     - out
     - One-cycle pulse
   * - ``model_order``
     - 4
     - out
     - Order 0 to 15, held until the next estimate

Result sender
~~~~~~~~~~~~~

The result sender takes a finished result from the job sequencer and sends its
137 beats, as the interface's Result stream section lists them. It holds at
most two results, the one being sent and one waiting, because no more than two
slots are ever finished. ``result_ready`` is 1 while an entry is free, and a
result is taken in a cycle with ``result_valid`` and ``result_ready`` both 1.

Beats are produced in order into a buffer of four beats. The header and the
eight eigenvalue beats are written from the held result in one cycle each. A
vector beat needs two words, rows 2m and 2m + 1 of one column, which always lie
in banks 0 and 1 or in banks 2 and 3 at the same address. The sender requests
both and keeps requesting the one not yet granted, so a bank that the engine
reads every cycle simply holds the beat back. It requests the next beat only
when both words of the current one are granted and the buffer has room. Each
granted word lands in its place in the buffer three cycles later.

``res_valid`` is 1 when ``configured`` is 1 and the oldest beat in the buffer
has both halves. It depends only on registers, and once it is 1 it stays 1 with
``res_data``, ``res_first`` and ``res_last`` stable until the beat is taken,
because nothing but a transfer removes a beat. ``res_valid`` falls only between
beats whose data are not yet in. The sequence number in the header counts the
results started since ``rst_n``, which equals the results sent because results
leave in order. One cycle after the last beat is taken, ``slot_release`` and
``result_done`` pulse for one cycle and ``release_slot`` gives the slot.

With an idle engine and a consumer that is always ready, a result leaves in
about 200 cycles, because a buffer place stays in use for five cycles from its
request to its transfer. When the engine reads all four banks for eight cycles
out of every eight with gaps of one or two cycles, the sender moves one vector
beat per gap. In the unit test it used 512 of the 517 gap cycles of such a run.

.. list-table:: Result sender ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``test_enable``
     - 1 each
     - in
     - Clock, reset, clock gate test enable
   * - ``configured``
     - 1
     - in
     - The configuration copy has arrived since ``rst_n``
   * - ``res_valid``, ``res_data``, ``res_first``, ``res_last``
     - 1, 64, 1, 1
     - out
     - Result port
   * - ``res_ready``
     - 1
     - in
     - Result port
   * - ``result_valid``, ``result_slot``, ``result_order``
     - 1, 2, 4
     - in
     - Hand-over of a finished result
   * - ``result_exponent``, ``result_cap``
     - 6, 1
     - in
     - Header fields
   * - ``result_eigenvalues``, ``result_permutation``
     - 288, 64
     - in
     - Sorted eigenvalues and the permutation
   * - ``result_ready``
     - 1
     - out
     - An entry is free
   * - ``slot_release``, ``release_slot``
     - 1, 2
     - out
     - Slot of a result whose last beat has left
   * - ``result_done``
     - 1
     - out
     - Pulse for the RESULTS counter
   * - ``sender_read_enable``, ``sender_read_address``
     - 4, 32
     - out
     - Reads of the vector store, the address on all four bank fields
   * - ``sender_read_grant``, ``read_data``
     - 4, 128
     - in
     - Grants and read data of the vector store

Unit tests
~~~~~~~~~~

Each unit has a runner in ``tb/unit`` that writes vectors from the model into
``build/unit/<unit>`` and ends with PASS or FAIL.

.. list-table::
   :header-rows: 1

   * - Runner
     - What it checks
   * - ``run_phase_normalizer.sh``
     - 40 matrices, reduced, random, with zero and extreme off-diagonal
       elements, with the vector store and ``rsqrt_unit``: loads, V, an
       untouched neighbour slot, 647 cycles, no request outside a run
   * - ``run_eigen_sorter.sh``
     - 400 cases with ties, equal values and full-range values
   * - ``run_mdl_estimator.sh``
     - The same 400 cases, with eigenvalues from the whole-engine model and
       random SNAPSHOTS and EIG_FLOOR values, including 0
   * - ``run_result_sender.sh``
     - 12 results over an idle engine, an engine that reads every bank with
       short gaps, and random reads with consumer stalls, checked beat by beat
       with the release pulses and the valid rule

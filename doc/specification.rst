Erzurum-EVD specification
=========================

Erzurum-EVD computes the eigenvalues, eigenvectors and model order of a 16 x 16
complex Hermitian covariance matrix for radar angle estimation. It runs on the
80 MHz main clock ``clk`` in sky130hd, keeps its matrices in eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros and is configured over the chip's
25 MHz register ring on ``ring_clk``. The Doppler FFT's 128-bit sample bus
crosses the block through two register stages that the block owns.

This document is the plan of the block. The ports, the register map and the
streams that you see from outside are in the interface description
(Erzurum-EVD interface). Every output bit is defined by the reference model in
``model/``, and the sections below say which function of the model defines it.

Data flow
---------

A matrix arrives on the covariance port as 128 beats and is written into a free
slot of the matrix queue. The engine takes the oldest queued matrix through
five phases, one matrix at a time:

1. Householder reduction to tridiagonal form, in place in the queue slot, with
   each reflector accumulated into the building slot of the vector store.
2. Phase normalization, which makes the off-diagonal real and scales each
   eigenvector column by the phase accumulated up to it.
3. Implicit-shift QR on the real tridiagonal matrix. Every rotation is applied
   to two adjacent eigenvector columns by the rotation pipeline.
4. Sorting of the eigenvalues and the model order estimate.
5. Hand-over of the slot to the result sender, which streams it out while the
   next matrix is being reduced.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``cov_receiver``
     - Covariance port, framing, block shift, queue writes
     - clk
   * - ``matrix_queue``
     - Four banks, four matrix slots, slot state
     - clk
   * - ``job_sequencer``
     - Takes the oldest queued matrix through the phases, allocates vector slots
     - clk
   * - ``householder_engine``
     - Reflector sequence, v and w registers, lane scheduling, accumulation
     - clk
   * - ``cmac_lane`` (``LANES`` copies)
     - One complex multiply-accumulate a cycle
     - clk
   * - ``rsqrt_unit``
     - Shared reciprocal square root, used by one phase at a time
     - clk
   * - ``phase_normalizer``
     - Real off-diagonal, column phase scaling
     - clk
   * - ``qr_core``
     - Implicit-shift QR with Wilkinson shift and deflation, 18-bit
     - clk
   * - ``rotation_pipeline``
     - Applies each rotation to two eigenvector columns
     - clk
   * - ``vector_store``
     - Four banks, building and finished slots, read arbitration
     - clk
   * - ``eigen_sorter``, ``mdl_estimator``
     - Descending order, model order by minimum description length
     - clk
   * - ``result_sender``
     - Result port
     - clk
   * - ``feed_through``
     - Two register stages on the 128-bit bus, no logic
     - clk
   * - ``ring_node``
     - Ring frames, configuration and status registers
     - ring_clk
   * - ``config_sync``, ``status_sync``
     - Handshake crossings between the two domains
     - both
   * - ``sram_256x32``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - Wrappers around the macro, sky130_fd_sc_hd__sdlclkp and the synchronizer flops
     -

Memories
--------

Each bank is one macro behind the ``sram_256x32`` wrapper. Port 1 of the macro
is the read port of every bank and port 0 its write port, so every bank can be
read and written in the same cycle. A word holds one complex element, real
part in bits 31 to 16 and imaginary part in bits 15 to 0, both two's
complement.

The wrapper registers the read and write requests next to the macro and
captures the read data in flops at the macro's pins. Seen from a client, a
request made in cycle t behaves as follows:

* A read request made in cycle t returns its word on ``read_data`` in cycle
  t + 3 (``SRAM_READ_LATENCY`` in ``evd_pkg``). ``read_data`` holds its value
  until the next read completes.
* A write request made in cycle t is seen by every read request made in cycle
  t + 1 or later.
* A read request and a write request to the same word in the same cycle are
  forbidden, because the macro leaves the read data undefined. The testbench
  asserts that it never happens.

From release 3.0 the wrapper also gates each macro clock pin, so that the
macro is clocked only in the cycles in which a port is selected, one cycle
after each burst and throughout reset, and loads its address, write-data and
read-data registers only with a request. It takes ``rst_n`` and
``test_enable`` for that. Seen from a client it behaves as above, cycle for
cycle (see Implementation, Release 3.0).

.. list-table:: Address maps
   :header-rows: 1

   * - Store
     - Slots
     - Bank of element (r, c)
     - Address
   * - Matrix queue
     - Four matrices
     - c mod 4
     - slot x 64 + r x 4 + c / 4
   * - Vector store
     - One building, up to two finished, one free
     - (r + 2c) mod 4
     - slot x 64 + (r / 2) x 8 + c / 2

The queue keeps every element as received. The engine reads and updates only
the lower triangle and the diagonal, and treats the imaginary part of a
diagonal element as zero. The functions ``queue_bank``, ``queue_address``,
``vector_bank`` and ``vector_address`` in ``evd_pkg`` give both maps.

Port owners
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Owner, in priority order
   * - Queue read ports
     - ``householder_engine``
   * - Queue write ports
     - ``householder_engine`` write-back, then ``cov_receiver``
   * - Vector store read ports
     - The phase unit that holds the engine (Householder, phase normalizer or
       rotation pipeline), then ``result_sender``
   * - Vector store write ports
     - The phase unit that holds the engine

The engine is held by one phase unit at a time, as ``job_sequencer`` grants
it. A unit that does not hold the engine drives all its request signals low,
and the owners' requests are combined with OR. The result sender reads a bank
only in a cycle in which the engine does not read it, and it buffers its
reads, so that it never delays a rotation.

Inter-unit contracts
--------------------

These are the values that pass between the phases. The model functions named
here define them bit for bit.

.. list-table::
   :header-rows: 1

   * - From, to
     - Values
     - Model
   * - Receiver to engine
     - Queue slot with all 256 elements as received; per slot the 5-bit
       signed input exponent and a right shift of 0 to 5
     - ``model.receiver``
   * - Householder to phase normalizer
     - d[0..15], 16-bit signed, and e[0..14], complex with 16-bit parts, where
       e[k] is element (k + 1, k) of the tridiagonal matrix; Q in the building
       slot, 16-bit parts with 14 fraction bits
     - ``model.householder``
   * - Phase normalizer to QR core
     - d[0..15] and e[0..14], 18-bit signed with 2 fraction bits, e[k] >= 0;
       V = Q D in the building slot, same format as Q
     - ``model.phase``
   * - QR core to sorter
     - Eigenvalues, 18-bit signed with 2 fraction bits; V rotated in place;
       the rotation-cap flag
     - ``model.qr``
   * - Sorter and MDL to result sender
     - Permutation in descending eigenvalue order, model order 0 to 15
     - ``model.order``

Clocks and resets
-----------------

``clk`` (80 MHz) and ``ring_clk`` (25 MHz) are unrelated. Each reset input
passes through its own ``reset_synchronizer``, which synchronizes both the
assertion and the release, so that each domain enters and leaves reset on an
edge of its own clock. A reset pulse must therefore last at least three
periods of its domain's clock. In ``test_mode`` the synchronizer is bypassed
and the pin drives the domain's reset directly. Every flop of a domain is
reset by the synchronized reset of that domain or by none.

Unit interfaces
---------------

Every unit of the main domain has ``clk``, ``rst_n`` (the synchronized reset
of its domain, used as an asynchronous clear on flops that need a reset) and,
where it contains clock gates, ``test_enable`` (``scan_en``). A phase unit is
started by a one-cycle ``start`` pulse, with its slot numbers held stable
until it answers with a one-cycle ``done`` pulse.

Bank ports
~~~~~~~~~~

Every client of the matrix queue or the vector store has the same bank port,
with bank b in bits [b*8 +: 8] of an address bus and [b*32 +: 32] of a data
bus. Read data comes back ``SRAM_READ_LATENCY`` cycles after the request on
the shared ``read_data`` bus of the store.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction, seen from the client
   * - ``read_enable``
     - 4
     - out
   * - ``read_address``
     - 32
     - out
   * - ``read_data``
     - 128
     - in
   * - ``write_enable``
     - 4
     - out
   * - ``write_address``
     - 32
     - out
   * - ``write_data``
     - 128
     - out

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt_unit`` takes a ``start`` pulse with a 40-bit unsigned ``operand`` in
any cycle and answers exactly three cycles later with ``done``, an 18-bit
``mantissa``, a 5-bit ``exponent`` and ``zero``, as ``model.rsqrt.rsqrt``
defines them. The unit holding the engine drives ``start`` and ``operand``;
the others drive 0 and the requests are combined with OR. All three users see
the answer.

Tridiagonal stream
~~~~~~~~~~~~~~~~~~

The Householder engine hands each finished diagonal and off-diagonal element
to the phase normalizer as it is produced.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tri_valid``
     - 1
     - One element pair this cycle
   * - ``tri_index``
     - 4
     - k
   * - ``tri_d``
     - 16
     - d[k], signed
   * - ``tri_e_re``, ``tri_e_im``
     - 16 each
     - e[k] = element (k + 1, k), signed; ignored for k = 15

Every index from 0 to 15 is sent exactly once per matrix, in any order,
before the Householder engine's ``done``.

QR load port
~~~~~~~~~~~~

The phase normalizer writes the real tridiagonal matrix into the QR core's
registers through ``load_enable``, ``load_index`` (4), ``load_d`` (18) and
``load_e`` (18), before the QR core's ``start``.

Rotations
~~~~~~~~~

The QR core issues each rotation to the rotation pipeline with
``rotation_valid``, ``rotation_column`` (4, the rotation acts on columns k
and k + 1), ``rotation_cosine`` and ``rotation_sine`` (18-bit signed, 16
fraction bits). The rotation pipeline takes one rotation every 8 cycles and
reports ``idle`` when it has written back every rotation it was given.

Results
~~~~~~~

The QR core gives the 16 eigenvalues on ``eigenvalues`` (16 x 18 bits,
element i in bits [i*18 +: 18]), ``cap_reached``, and per matrix
``rotation_count`` (11), ``worst_rotation_interval`` (8) and
``worst_sweep_gap`` (8), all stable from ``done`` until the next ``start``.
The sorter gives ``permutation`` (16 x 4 bits, entry j is the index of the
j-th largest eigenvalue, ties in index order) and ``sorted_eigenvalues``. The
MDL estimator gives ``model_order`` (4). The job sequencer hands a finished
result to the result sender with ``result_valid``, the vector slot, the
sorted eigenvalues, the permutation, the model order, the exponent and the
cap flag; the sender takes it with ``result_ready`` and returns the slot with
``slot_release`` when the result's last beat has left.

Slots
~~~~~

``matrix_queue`` keeps each queue slot free, filling, queued or reducing, and
presents the oldest queued one to the job sequencer with its exponent and
shift (``job_available``, ``job_slot``, ``job_exponent``, ``job_shift``). The
sequencer takes it with ``job_take`` and frees it with ``job_release`` once
the Householder engine is done. The job sequencer owns the vector store's
slot states.

.. include:: spec/householder.rst

.. include:: spec/results.rst

.. include:: spec/qr.rst

.. include:: spec/control.rst

Schedule
--------

The phases of one matrix run one after another, and the input of later
matrices and the output of earlier ones overlap them. The table gives the
cycles from each unit's ``start`` to its ``done``, as the model counts them
and the unit tests measure them on the RTL.

.. list-table::
   :header-rows: 1

   * - Phase
     - 1 lane
     - 2 lanes
     - 3 lanes
     - Depends on data
   * - Householder reduction and accumulation
     - 6,839
     - 3,829
     - 2,689
     - no
   * - Phase normalization
     - 647
     - 647
     - 647
     - no
   * - QR, random radar matrices
     - 1,686 to 1,982
     - same
     - same
     - yes
   * - QR, at the reset rotation limit of 321
     - 4,230
     - 4,230
     - 4,230
     - worst case
   * - Sorting and model order
     - 278
     - 278
     - 278
     - no

About 300 cycles of the Householder phase do not scale with the lane count: the set-up of each reflector and the drain of the lanes before
the next column can be read. The QR core stops a matrix when its rotations
reach ROTATION_LIMIT or after 96 chases, and flags it in the result header, so
that the worst case stays bounded. At the reset limit of 321 the worst QR
phase takes 8 (321 + 14) + 16 x 96 + 14 = 4,230 cycles, and a matrix at the
cap takes at most 11,999 cycles with one lane (integration notes, Rotation
limit) and about 9,000 with two, within the 12,000-cycle requirement. The
block is built with one lane (see Implementation size). Such a matrix is
flagged, and random radar matrices take about 8,700 cycles a matrix
sustained (testbench workload run).

With the engine idle, a matrix's result header is offered 7 cycles after its
phase cycles and the 5 hand-over cycles, counted from the cycle in which its
last beat is taken.

The chase loop issues a rotation every 8 cycles against the limit of 10, and
the gap between the last rotation of one chase and the first of the next is
24 cycles, spent on the deflation scan and the Wilkinson shift. Both are
measured by the design itself and read from the ROTATION_INTERVAL and
SWEEP_GAP registers.

Implementation size
-------------------

The lane count is chosen from trial synthesis at the slow corner. No value
reaches the planned 38,000 placed cells, and one lane comes nearest.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Sustained cycles a matrix
   * - 1
     - 66,781
     - 8,737
   * - 2
     - 81,899
     - 5,401
   * - 3
     - 94,610
     - not measured

The cell counts come from the synthesis of run place-1, at RTL commit
707b982. The cycles come from the testbench's workload run: with one lane at RTL
commit 41dde0c, with two lanes before the reflector set-up and the phase
normalizer shared their multipliers (commit 7dbd3a5).

The planned size is corrected to what the one-lane block of record needs:
about 60,500 synthesized cells and 11,660 registers, which the layout grows to
about 76,000 placed cells with the repair buffers, the clock trees and the hold
cells. The table below gives each unit's share of the synthesized netlist. It
comes from a synthesis that optimizes across the units' borders, as the flow's
does, and then counts each cell in the unit it came from, so its total equals
the flow's netlist. The macros are counted apart. Registers that take the same
data, clock and reset as another are listed below the table. They come from
the RTL as written (for example address bits that two banks of the vector
store share, and one write enable for each bank), and none is removed.

.. include:: spec/unit_sizes.rst

.. include:: spec/implementation.rst

.. include:: spec/views.rst

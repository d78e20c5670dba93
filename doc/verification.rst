Erzurum-EVD verification
========================

The top-level testbench ``tb/evd_tb.sv`` drives ``evd`` at its ports only and
checks everything it sees there against the reference model. It was written
from the Erzurum-EVD interface and the Erzurum-EVD specification, without
reading the units' RTL. Every result beat is compared bit for bit with the
beats that the model wrote into ``tests/cases/``, and the bench predicts the
sequence number itself. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Reference model
---------------

``model.evd_model.run_matrix`` takes one matrix through the phase models in
the order of the engine: block shift, Householder reduction, phase
normalization, QR, sort and model order, and the result stream. It returns
the 137 result beats with the sequence number left at 0, the eigenvalues in
descending order, the model order and the cycle count of each phase. The
header exponent is the input exponent plus the block shift.

Cases
~~~~~

``python3 -m model.gen_cases`` writes the cases into ``tests/cases/``. You
must run it again, and commit its output with the change, whenever a phase
model changes. Every file starts with a line that says it is generated.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Contents
   * - ``input.hex``
     - 128 lines per case: ``cov_exponent``, ``cov_first`` and ``cov_last``
       in the top byte, ``cov_data`` below
   * - ``result.hex``
     - 137 lines per case: ``res_first`` in bit 65, ``res_last`` in bit 64,
       ``res_data`` below, with sequence number 0
   * - ``summary.hex``
     - One line per case: cycles of the Householder, phase and QR models,
       rotation count, worst rotation interval, worst sweep gap, cap flag,
       model order under three configurations, kind and shift
   * - ``setup.hex``
     - Case count, random case count, the probe case, and the SNAPSHOTS and
       EIG_FLOOR values that change the probe's model order

.. list-table:: Cases
   :header-rows: 1

   * - Cases
     - Matrix
     - Purpose
   * - 0 to 15
     - Sample covariance of a 16-element half-wavelength line array, one to
       four sources at random angles and powers (0 to 30 dB over unit
       noise), 256 snapshots, scaled to a random peak of 2,000 to 32,767
     - Workload, bit-exact data path
   * - 16
     - Two sources, with random values in the upper triangle and in the
       diagonal's imaginary parts
     - The block ignores those elements (the generator checks that the model
       gives the same result as for the clean matrix)
   * - 17, 18, 19
     - Zero, identity at 4096, shuffled diagonal with a zero and a negative
       element
     - Zero norms and zero off-diagonals (DR-2), signed sort
   * - 20, 21
     - Every element 32767, and a diagonal with four elements at 32767
     - Range of the block shift (DR-1)
   * - 22
     - One source without noise
     - Reflectors 1 to 13 see zero norms (DR-2)
   * - 23
     - Eigenvalues 4000 three times, 300 twice and 25 eleven times
     - Repeated eigenvalues, ties in the sort, consecutive rotations on one
       column pair (DR-3)
   * - 24
     - Source of element magnitude 20,000 over noise of power 20
     - Model order 1, which the generator checks
   * - 25
     - Eigenvalues +1 and -1, the candidate with the most QR rotations
     - Longest QR phase, and the rotation cap if a candidate reaches it

No matrix that reaches the rotation cap was found. The generator tries 200
matrices with eigenvalues +1 and -1, which need the most chases, and keeps
the one with the most rotations (348). A longer search over about 3,000 such
matrices reached 386 rotations of the cap of 512, and 36 chases of 96.
CAP_HITS and the header's cap bit are therefore only checked at 0.

Testbench
---------

The bench reads ``+period_ns`` for ``clk`` and runs ``ring_clk`` at 40 ns,
started 7.3 ns late so that the two clocks meet at every phase. It offers
every covariance beat and ring word while its clock is low and samples the
ports at the rising edge. Drive nothing at a rising edge, because Verilator
lets an ``always`` block see a value that a task drove at its own edge.
Covariance and ring data are random while their valid is low.

These checks run in every run:

* Every result beat against the model, with the sequence number predicted
  from the results since ``rst_n`` and the model order checked against the
  configuration in use. A consumer drops an unfinished result when it sees
  ``res_first``, which is allowed only after ``rst_n`` cut it.
* ``res_valid`` stays high with ``res_data``, ``res_first`` and
  ``res_last`` unchanged until the beat is taken (a concurrent assertion).
* ``feed_out`` equals ``feed_in`` of two cycles before, with random data in
  every cycle, through both resets.
* Every ring word leaves exactly one ``ring_clk`` cycle after it arrived,
  with operation 11 for this node's reads and writes, the register value for
  reads of ID, CONTROL, SNAPSHOTS, EIG_FLOOR and unused addresses, and
  unchanged otherwise.
* A frame whose first word arrived while ``ring_rst_n`` held the node is
  dropped whole, so its second word does not leave even when it arrives after
  the reset has ended.
* ``ring_out_valid`` is low from the fourth ``ring_clk`` edge after
  ``ring_rst_n`` falls to the third edge after it rises. The node leaves
  reset at the second edge after the pin, so the bench offers a frame in the
  third.
* ``cov_ready`` and ``res_valid`` are low from the fourth ``clk`` edge after
  ``rst_n`` falls until the configuration copy has arrived, which takes at
  least two ``ring_clk`` edges of a running ring after ``rst_n`` rises. The
  copy must arrive within 200 ``ring_clk`` cycles.
* No control output is unknown after reset, in a four-state simulator.
* Status registers at the end of each run: RESULTS, FRAME_ERRORS, CAP_HITS,
  ROTATION_INTERVAL and SWEEP_GAP against the counts and the model's worst
  figures since ``rst_n``, ROTATIONS against the model's count for the last
  matrix, and STATE at 0x0100 (idle, copy in use).

A status register can lag by about 25 ``ring_clk`` cycles, so the bench waits
50 before it reads one. Where the bench reads a status register at once after
an event, it accepts the old value or the new one. While FRAME_ERRORS counts
one dropped frame a cycle, the bench dates every copy it reads by the drops
around it. Consecutive copies must then be 15 to 25 ``ring_clk`` cycles apart
(the stated refresh of about 20), and no value read may be older than 30
``ring_clk`` cycles. After a configuration write the bench waits 30
``ring_clk`` cycles before it starts a matrix, longer than the bound that
the Erzurum-EVD interface gives under Requests that meet.

Runs
----

The sign-off tool runs each entry of ``bench.plusargs`` in the design
description. You can run one yourself from the repository root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Irtl \
     --top-module evd_tb -Mdir build/tb/obj $(cat rtl/files.f) \
     tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv CELL_MODELS tb/evd_tb.sv
   build/tb/obj/Vevd_tb +test=workload +period_ns=12.5

``CELL_MODELS`` stands for a model of ``sky130_fd_sc_hd__sdlclkp_4``. The
four-state simulator runs the same bench (see ``tools/``). ``+error_limit=N``
raises the number of errors after which a run stops (20).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Design review
   * - ``+test=workload``
     - Random cases 0 to 9 back to back with ``res_ready`` high. Prints
       ``FIGURE cycles_per_matrix``, the mean interval between result headers
       from the first to the last, which must be below 12,000, and
       ``FIGURE rotation_interval`` and ``FIGURE sweep_gap`` read over the
       ring. Times the phases of matrices 1 to 5 (see Phase timing). Its
       activity is the one for power.
     - DR-4, DR-5, DR-10
   * - ``+test=special``
     - Cases 16 to 25 back to back
     - DR-1, DR-2, DR-3
   * - ``+test=backpressure``
     - Random ``res_ready`` (40%). A result read out at 10% during the QR
       phase of the next matrix. ``res_ready`` low through a whole matrix, so
       that two results wait and STATE reads 0x0121, then raised for one
       result and raised again at 10% in the QR phase of the third matrix.
       ROTATION_INTERVAL must stay at most 10 cycles.
     - DR-3, DR-4
   * - ``+test=gaps``
     - Random idle cycles between covariance beats (40% and 80%), a gap of
       3,000 cycles in mid-frame and an idle engine between matrices
     -
   * - ``+test=frames``
     - Beats before any ``cov_first``, ``cov_last`` on beat 60, no
       ``cov_last`` on beat 127 followed by stray beats, ``cov_first`` in
       mid-frame, ``cov_first`` and ``cov_last`` on one beat, the same beat in
       mid-frame (two drops at once), and a frame start held by
       CONTROL.ACCEPT = 0. FRAME_ERRORS is read after each of them and must
       read 0 after the stray beats, then 1, 2, 3, 4 and 6, and still 6 long
       after the double drop. Then 1,200 one-beat frames arrive back to back
       while FRAME_ERRORS is read without a pause, which times the status
       refresh. Only the good frames give results.
     -
   * - ``+test=reset``
     - SNAPSHOTS changed, then ``rst_n`` alone in mid-matrix and mid-result
       with the ring idle. The rest of the cut matrix is offered in the first
       cycle after the reset and must be discarded. The next result must
       start with ``res_first`` and sequence number 0 and use the changed
       SNAPSHOTS. Then ``rst_n`` while the engine works with ring traffic,
       and ``rst_n`` released while ``ring_rst_n`` is held.
     - DR-6
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone in mid-frame while matrices stream, a write during
       the reset, a write of EIG_FLOOR whose first word falls in the last
       cycle of the reset and whose second word falls in the first cycle after
       it (it must not leave or take effect), then a reset 0, 1, 2, 3, 5 and 8
       ``ring_clk`` cycles after a write of SNAPSHOTS or EIG_FLOOR, a matrix
       sent while the reset is held after a write (either configuration is
       accepted for it), and CONTROL.ACCEPT restored by the reset. After each reset the registers
       must read their reset values and the next matrix must use them.
     - DR-7
   * - ``+test=ring``
     - Reset values, reads and writes, writes to read-only and unused
       addresses, 40 frames for other nodes, operations 00 and 11 to this
       node, SNAPSHOTS 0 (taken as 1) and EIG_FLOOR seen through the model
       order
     -
   * - ``+test=phase_reset``
     - The time from the last beat to the header of case 15 on an idle
       engine, then ``rst_n`` at eight points of the same matrix: the first
       column, mid-reduction, phase normalization, the QR chase, three points
       of the sort and one of the model order. Each point is aimed back from
       the header by the 278 cycles of sorting and model order and the case's
       QR cycles. After each reset the next matrix is offered at once and its
       result must be exact.
     - DR-6

Every run starts with both resets, offers a ring frame in the first
``ring_clk`` cycle after ``ring_rst_n`` ends, and offers its first covariance
beat from the first ``clk`` cycle after ``rst_n`` ends, which must wait for
the configuration copy.

DR-8 and DR-9 are layout findings and are not covered here.

The cases of the second review (Erzurum-EVD design review, Second review) are
covered as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
   * - SR-1
     - The QR unit test's directed case of the block d = 16000, 20, 20 and
       e = 10, 10 (``tb/unit/run_qr.sh``). No input reaches a zero r squared.
   * - SR-2
     - The ``special`` run's case of one source at 20,000 over noise of
       power 20, which must give model order 1, and ``python3 -m model.order``
   * - SR-3
     - The ``reset``, ``ring_reset`` and ``phase_reset`` runs, and the reset
       synchronizer unit test (``tb/unit/run_reset_sync.sh``)
   * - SR-4
     - The ``reset`` run, with ``rst_n`` in mid-result
   * - SR-5
     - The ``backpressure`` run, which reads a result out during the QR phase
       and checks ROTATION_INTERVAL

At every landing, CI runs the testbench of the release delivered (release
4.1, with the twelve runs of release 1.3's patched testbench) through the
sign-off command together with its coverage and mutant checks, and every
unit test under ``tb/unit/`` (``make unit``). The nine runs above on release
1.0's RTL run in ``make bench`` and ``make signoff-all``. The unit tests run
three at a time by default (``UNIT_JOBS``), and each one writes its log to
``build/unit/logs/``.

Release 1.1 runs
~~~~~~~~~~~~~~~~

The functional ECO of release 1.1 changes the testbench as part of its patch
in ``eco/``, so the testbench above stays the one of release 1.0. The patched
testbench, in ``build/eco/src`` after ``make eco-source``, keeps the nine runs
and adds three. Each run reads its case files from the folder that
``+cases=DIR`` names, ``tests/cases`` by default, and the ECO's design file
points it at the patched copy. ``model/gen_cases.py`` of the copy writes four
more files, ``limit_*.hex``, which give the model's result stream and
summary for six matrices at the limits 0, 1, 321, 512, 0xF941 and 65535.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``limit``
     - ROTATION_LIMIT reads 512 after reset and returns what is written.
       Every limit in the case files is checked against the model's result
       stream, CAP_HITS and ROTATIONS. A write while a matrix is in its QR
       phase leaves that matrix at the old limit, and the next matrix uses the
       new one.
   * - ``limit_reset``
     - A ``ring_rst_n`` alone returns the limit to 512, and the next matrix
       start uses 512. A ``rst_n`` alone keeps the ring domain's value, which
       is copied again. The register is read and written in the first cycle
       after each reset ends.
   * - ``capped_stream``
     - Matrices that all reach the limit of 321 follow each other. The run
       prints ``FIGURE capped_cycles_per_matrix``, the cycles from header to
       header, and fails above 12,000. It also works out the worst matrix at
       321 and at 322 from the model's QR cycles and the hand-over cycles it
       measures.

The ``ring`` run of the patched testbench probes 0x05 as its unused address,
because 0x04 is now ROTATION_LIMIT (Erzurum-EVD design review, RR-3). ``make
eco-frozen-bench`` runs the release 1.0 testbench unchanged on the patched RTL.
Eight runs pass and ``ring`` fails on that address, which stays a listed miss.
On the release 1.0 RTL the three new runs fail at their first read of
ROTATION_LIMIT. The limits 65535 and 0xF941 give the same result as 512 on
every matrix found, because none needs more than 512 rotations, so they only
catch a comparison that is too narrow. No matrix ends on the 96-chase cap.
The read in the first cycle after ``rst_n`` lands in the ring domain, so it is
close to that cycle but not exactly in it.

Release 1.2 runs
~~~~~~~~~~~~~~~~

Release 1.2 has release 1.1's RTL, so its testbench is the patched one and
its design file is release 1.1's. Two more tests cover what no run of the
testbench reached.

``make bounds`` runs ``tb/bounds`` on the QR core of the patched copy. It
loads 17 constructed tridiagonal inputs straight into the core, with the
limit driven, and checks every rotation, the eigenvalues and vectors, the
cap flag, the rotation and chase counts and the cycles from start to done
against the model. Each entry must also stop as it was chosen to (at the
limit, at the chase cap or converged), and its measured QR cycles must stay
within the model's worst case at its limit.

.. list-table::
   :header-rows: 1

   * - Matrix
     - Limits
     - Stopped by
     - QR cycles
     - Model's worst case
   * - ``full_stall``
     - 321, 512, 513, 525, 1,024, 1,425
     - the limit
     - 3,006 to 12,934
     - 4,230 to 13,062
   * - ``full_stall``
     - 1,426, 2,047, 2,048, 33,281, 65,535
     - the chase cap (1,440 rotations)
     - 13,070
     - 13,070
   * - ``normalized_stall``
     - 321, 65,535
     - the limit, the chase cap
     - 3,062, 9,158
     - 4,230, 13,070
   * - ``short_stall``
     - 321, 65,535
     - the chase cap (207 rotations)
     - 3,206
     - 4,230, 13,070
   * - a random input
     - 513, 65,535
     - convergence
     - 1,838
     - 5,766, 13,070

The two stall matrices lie within the 18-bit range and never converge
(design review RS-2). ``short_stall`` saturates the diagonal, so the
Householder phase cannot produce it, and it is the only input found that
reaches the chase cap at a limit of 321. A limit of 1,426 or more never stops
a matrix before the chase cap does. ``make bounds-case`` runs the test on two
faulty copies of the core, a chase cap of 95 and a limit test of ``>``, and
passes only if both fail. The test covers the QR phase alone. The whole
matrix at a limit of 321 is bounded by the testbench's ``capped_stream`` run
and the model, as in release 1.1.

The scan check on release 1.2's netlist counts full scan on the functional
flops and lists the 128 spare flops apart. It fails if a spare flop is on a
chain, drives a net, or has an input on anything but a tie cell, and ``make
check-spares-case`` shows it failing on a copy with one spare's data input
joined to ``rst_n``.

Release 1.3 runs
~~~~~~~~~~~~~~~~

Release 1.3's patch changes the model's reset limit to 321 and writes the
case files again. One matrix of the special cases now reaches the limit
(case 25: 324 rotations at 321, 333 at 512). The design file keeps twelve
runs, the most that the sign-off command allows, so the boundary tests of
the new reset value stand in the three limit runs. Where the interface
leaves the outcome free, the scoreboard accepts either expected result,
prints which one it saw, and fails if neither matches.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``limit``
     - ROTATION_LIMIT reads 321 in the first ``ring_clk`` cycle after
       ``ring_rst_n``. The first writes after reset are 512, 0 and 65,535,
       each read back and applied to a matrix, then the limits 1, 321 and
       0xF941, eight patterns and the neighbouring registers. A write while a
       matrix is in its QR phase leaves that matrix at 321.
   * - ``limit_reset``
     - A ``ring_rst_n`` during a matrix at limit 1: a write inside the reset
       is lost, 321 is read at once, and the next matrix runs at 321. A
       ``rst_n`` alone with nothing written: the matrix offered at once runs
       at 321. A ``ring_rst_n`` with the last beat of a matrix held until 0,
       3 or 8 ring cycles after its end, at limit 0: the matrix runs at 0 or
       321, and 321 is read after. A write of 0 whose first word falls in
       the last reset cycle is lost. A write of 65,535 in the first cycle
       after ``ring_rst_n`` is read back and applied. A ``rst_n`` in the
       middle of a matrix and of a result keeps 65,535. A ``rst_n`` ending 4
       and 1 cycles before, at, and 2 cycles after word 1 of a write of 0:
       0 is read, the first matrix runs at 0 or 65,535, and later ones at 0.
   * - ``capped_stream``
     - Starts from both resets and never writes 0x04. It fails unless the
       case files' bounding limit is 321, sends eight matrices that reach
       the limit from the first ``clk`` cycle, prints ``FIGURE
       capped_cycles_per_matrix`` and fails above 12,000, works out the
       worst matrix from the model, and reads 321 at the end.

In the held-beat step the matrix ran at 0 for 0 and 3 cycles and at 321 for
8 cycles, on seeds 1 to 8, and in the ``rst_n`` step every offset gave the
new value, so the other allowed outcomes were never seen. The twelve runs
took about 18 s together in a Verilator build of the patched copy, and
``capped_stream`` gave 10,818 cycles a matrix. On release 1.1's RTL
(reset 512) the runs ``limit``, ``limit_reset``, ``capped_stream`` and
``special`` fail: every read of the reset value, the matrices after each
reset, and case 25. On a copy of release 1.3's RTL without the job
sequencer's inversion the same four runs fail: the reads pass, but the
matrices run at the wrong limit (0 ran at 833). ``capped_stream`` gave
11,199 cycles a matrix on both, under the bound, so it fails those on its
other checks. These runs on faulty RTL were made while the patch was
written, with the copy's own build. The sign-off command runs the patched
testbench, its coverage and its mutants on release 1.3's RTL in every whole
sign-off run of ``signoff/evd-metal.toml``.

``make metal-frozen-bench`` runs the release 1.0 testbench unchanged on
release 1.3's RTL. Seven runs pass. ``special`` fails because its case 25
needs 348 rotations and now stops at the reset limit of 321, with the cap
flag set and 136 beats different, and ``ring`` fails, as on release 1.1,
because it probes 0x04 as an unused address (design review RR-3).

``make stall-search`` runs ``tb/bounds/stall_search.py`` on the patched
model from the covariance port with a limit of 65,535, so that only the
chase cap ends a matrix. It records every chase and calls a matrix stalled
when it reaches the cap or its state repeats. The search starts with a
self-test on ``full_stall`` and ``normalized_stall``, which must stall, and
a converging input, which must not, and ``make stall-search-case`` shows the
self-test failing on a model with a deflation threshold of 10. With seed 2
it ran 24,000 matrices in 372 s on four workers, and none stalled.

.. list-table::
   :header-rows: 1

   * - Class
     - Matrices
     - Stalls
     - Most chases
     - Longest run on one coupling
   * - Random, six generators, every block exponent, shifts 0 to 5
     - 5,000
     - 0
     - 31
     - 8
   * - Rank 1 to 15
     - 5,000
     - 0
     - 23
     - 8
   * - Repeated eigenvalues (pairs, multiples, clusters, two levels,
       +1 and -1 spectra)
     - 5,000
     - 0
     - 36
     - 23
   * - The three stall tridiagonals under five similarity transforms,
       scaled to the port's range, with and without a perturbation
     - 5,000
     - 0
     - 32
     - 14
   * - Hill climb towards long runs on one coupling, four chains
     - 4,000
     - 0
     - 30
     - 13

With no stall in 5,000 draws, the rate in each drawn class is below 6.0e-4
with 95% confidence. The stall tridiagonals cannot come from the port as
they are: the first diagonal element that reaches the QR core is at most
8,192, and theirs are about 60,000. Scaled into range they converge. The
closest case, a matrix with eigenvalues of +1 and -1 (``--case
repeated:2450``), kept one coupling at -4 and +4 for 19 chases and
converged after 36 of the 96. The search is a sample of the model, not a
proof, and the RTL was not run on it.

Release 2.0 runs
~~~~~~~~~~~~~~~~

Release 2.0 lays release 1.3's RTL out again, so release 1.3's patched
testbench judges it unchanged, through the sign-off command's bench,
gatesim, coverage and mutants on release 2.0's configuration
(``signoff/evd-compact.toml``). The twelve runs, the case files and the
design file are locked for this release and were copied in as they are. In
signoff-10 every run passed, with ``bench_cycles_per_matrix`` 8,737,
``bench_capped_cycles_per_matrix`` 10,818, a rotation interval of 8 cycles,
99.19% of lines and 98.28% of branches covered, and 29 of 30 mutants and 16
of 20 control mutants killed, as on release 1.3. The gate-level runs used
release 2.0's final netlist. ``make compact-bench`` runs the lock, design and
testbench alone.

Release 3.0 runs
~~~~~~~~~~~~~~~~

Release 3.0 keeps release 1.3's function at the ports, so release 1.3's
patched testbench judges it unchanged, with its twelve runs, case files and
design file locked as for release 2.0, through the sign-off command's bench,
gatesim, coverage and mutants on ``signoff/evd-low-power.toml``. The
wrapper's assertions, the closing edge and the reset's included, are on in
every run. Two checks of the project's own stand beside it. ``make
low-power-wrapper`` tests the SRAM wrapper alone, edge by edge at the
macro's pins, because the macro's Verilog model cannot show a port left
open. ``make low-power-traces`` compares every output at every edge of
``clk`` and ``ring_clk`` between release 3.0's RTL and release 1.3's on all
twelve runs; this comparison was run, and no equivalence proof of release
3.0's RTL against release 1.3's was attempted, because release 3.0's
registers hold values that release 1.3's registers reload, which a proof
that pairs or replaces registers from reset cannot accept. The final netlist
is proved against release 3.0's own patched RTL (``make low-power-prove``
and sign-off's ``equiv`` and ``rtl``).

The first clean run, signoff-11, found the wrapper's reset assertion
failing at the first edge of every run: a reset held from time zero sets
the gates' flop only at its first edge in simulation. The assertion now
checks every edge after an edge of reset, and signoff-12 ran the testbench
again. The figures of signoff-12 are in ``runs/signoff-12.rst``.

Release 4.0 runs
~~~~~~~~~~~~~~~~

Release 4.0 keeps release 3.0's results bit for bit at 10 ns, so the locked
testbench judges it unchanged, with its twelve runs and case files, through
the sign-off command's bench, gatesim, coverage and mutants on
``signoff/evd-fast.toml``. Release 4.0's design file runs ``clk`` at 10.0 ns
in every run (``flow/fast/design_period.py``). Three checks of the project's
own stand beside it, each with a faulty input that was seen to fail.

* ``make fast-transactions`` records every result beat that the port accepts
  and every ring register read on all twelve runs, for release 4.0's RTL and
  release 3.0's, and compares them in value and order. It lists each run's
  cycle offsets. All twelve runs were equal, with every offset 0, because the
  main domain waits for the configuration copy over the ring after a reset,
  which hides the later release (the offsets of ``cov`` handshakes are listed
  and not judged). ``make fast-transactions-case`` applies
  ``tests/checks/result_bit_flip.patch``, which inverts bit 0 of the first
  beat of each result, and the comparison fails in 12 of 12 runs.
* ``make fast-wrapper`` runs the SRAM wrapper's test on release 4.0's RTL.
  It now asserts ``rst_n`` in the middle of a read burst and of a write
  burst, at three offsets from the edge and for two to four edges, and sees
  both ports clocked deselected by the second edge of the reset and kept
  closed. The first edge of the reset still carries the request registered
  before it, so the bursting port closes at the second edge.
  ``make fast-wrapper-case`` runs three faulty wrappers: without the closing
  edge, without the reset's edges, and with the requests held through the
  reset (``request_held_in_reset.patch``), which only the new scenarios
  catch; the wrapper's own assertions pass it.
* The unit tests of the changed units ran on release 4.0's copy: the reset
  synchronizer's and the crossings' tests and the top-level smoke test, which
  reads the job sequencer's region reset.

A weakness was found while the comparison was written. Three runs (frames,
reset and limit_reset) read status registers while the engine is working, and
their values depend on the cycle of the read. A release that moves results
by a cycle would therefore fail those three runs of the comparison although
its results are equal. A trial patch that released the reset and took each
result a cycle later, written while the comparison was built and not kept,
passed the locked testbench in 12 of 12 runs, had equal result beats in all
twelve, and failed those three runs on their status reads. Release 4.0 moves nothing, so the comparison holds
for it, but a later release that adds a stage must judge status reads taken
during activity apart.

Release 4.1 runs
~~~~~~~~~~~~~~~~

Release 4.1 changes what the receiver does with a frame start taken in the
cycle in which a copy with ACCEPT at 0 arrives, which no run of the locked
testbench offers, so the locked testbench judges it unchanged on
``signoff/evd-accept.toml``, as it judged release 4.0. The locked receiver
unit test clears ACCEPT two cycles before it offers the paused frame's first
beat, and passes on both receivers.

* ``make accept-edge`` runs ``tests/accept`` on release 4.1's RTL: the
  receiver and the matrix queue, with ``configured`` and ``accept`` driven
  as flops of the main domain. For each offset from 4 cycles before to 4
  after the edge on which ACCEPT falls, it offers a good frame, holds
  ACCEPT at 0 for 20 cycles, sets it again and sends the whole frame. Every
  frame whose first beat was taken must complete in the queue with its own
  data or count a frame error. ``make accept-edge-case`` runs the same test
  on release 4.0's RTL, where it must fail with a lost frame, and it does at
  offset +0 alone: the beat taken in the cycle after the edge disappears, and
  the other 127 wait and are discarded, with no frame error.
* ``make accept-transactions`` compares release 4.1's result beats and ring
  reads with release 4.0's on every run of the locked testbench, and
  ``make accept-transactions-case`` flips a result bit.

The edge test covers one case of each kind only: one time with ACCEPT at 0,
no gaps between beats, no write-back holding the queue's banks, one slot in
use, good frames only, and the rising edge of ACCEPT only with a frame start
already waiting. It drives the main domain's copy directly, so the
configuration crossing is not in it. It reads internal names of the receiver
and the queue, so a rename stops its build.

Phase timing
~~~~~~~~~~~~

In the workload run the queue is full from the fifth matrix on, so each frame
start waits until a reduction ends and its queue slot is freed. Matrix i + 4
then starts when the reduction of matrix i ends, and that reduction started
when matrix i - 1 finished, which is when its header leaves. For matrices 1
to 5 the bench checks two intervals against the phase lengths of the
Erzurum-EVD specification (Schedule) for one lane, as the block is built.

.. list-table::
   :header-rows: 1

   * - Interval
     - Expected cycles
   * - Header of matrix i - 1 to the first beat of matrix i + 4
     - 6,839 (Householder reduction)
   * - First beat of matrix i + 4 to the header of matrix i
     - 647 + QR cycles of the case + 278

Each interval may differ from its figure by up to 8 cycles, which covers the
hand-overs of the job sequencer, the queue slot and the result sender. The
allowance is kept below the 14 reflectors, so that one lost cycle in every
reflector fails. The QR cycles come from the case summary, and the other two
figures from the specification. On the RTL the two intervals come out 2 and 3 cycles above
their figures for every matrix.

Accuracy
--------

``python3 -m model.accuracy`` runs the model on 300 radar covariance
matrices of the same kind as cases 0 to 15 and compares it with
``numpy.linalg.eigh`` in double precision on the same integer matrix.
Eigenvalue errors are in the input's units, and the subspace angle is the
largest principal angle between the model's eigenvectors of the sources and
the reference ones. It printed::

   eigenvalue error over the largest eigenvalue: median 0.000323, 95% 0.000695, worst 0.00129
   relative error of the source eigenvalues: median 0.000422, 95% 0.0691, worst 4.1
   relative error of the smallest eigenvalue: median 1.42, 95% 11, worst 25.2
   signal subspace angle, degrees: median 0.147, 95% 19.2, worst 87.4
   the same where the weakest source is 10 dB above the noise (269 matrices): median 0.0993, 95% 4.38, worst 19.1
   principal eigenvector angle, degrees: median 0.0167, 95% 0.0294, worst 0.0884
   block shift, matrices per shift: 1: 13, 2: 39, 3: 60, 4: 125, 5: 63
   bits left in the smallest eigenvalue after the shift: median 3.61, 95% 9.33, worst 11.2, 182 of 300 below EIG_FLOOR
   model order equal to the number of sources: 278 of 300
   model order equal to double-precision MDL with the same floor: 296 of 300

The block shift (DR-1) costs the small eigenvalues most of their precision.
After the shift the noise eigenvalues keep a median of 3.6 bits, and in 182
of 300 matrices the smallest one is below EIG_FLOOR, so its relative error is
of order 1. The eigenvalues of the sources stay within 0.07% in 95% of the
matrices. Weak sources close to the noise lose their direction, which is why
the worst subspace angle is large. The model order agrees with a
double-precision MDL on the same floor in 296 of 300 matrices.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and a mutant is caught when some run fails or hangs. The draw depends
on the RTL, so RTL commit 915df17 brought a new one. In it the bench caught 29
of the 30 (96.7%) and 15 of the 20 (75%), against bars of 26 and 14, in run
signoff-5 and in every CI run since. The draw of the RTL before it caught 29
and 16 in signoff-4, after the workload run had learnt to time the reduction
(mutant 101 of that draw).

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 8
     - ``qr_core``, bit 31 set in the second normalizer operand of the zero
       rule (mutant 7 of the draw before)
     - Survives, because no input reaches the zero rule
   * - 91
     - ``householder_engine``, ``capture_valid`` without reset
     - Survives, no output changes
   * - 93
     - ``qr_core``, ``finish10`` without reset
     - Survives, no output changes
   * - 94
     - ``eigen_sorter``, ``rank_valid`` without reset
     - Survives, no output changes
   * - 96
     - ``phase_normalizer``, the ``tag[0]`` term of ``pipeline_busy`` stuck
       at 0
     - Survives, because the term is redundant
   * - 100
     - ``config_sync``, ``acknowledge`` stuck at 0 in the capture term
     - Survives, because the term is redundant
   * - 101 of the draw before
     - ``householder_engine``, ``base`` set to 1 instead of the first column
       at the end of P
     - Caught by the workload run

Mutant 101 of the draw before starts every K phase at row 1 instead of the first column of the
reflector. The results stay exact, because K clears its accumulator at the
first column, but reflector k takes k cycles longer and the reduction 91
cycles longer in all. The workload run reports ``reduction took 6932 cycles,
expected 6839 and up to 8 of hand-over`` for matrices 1 to 5.

A lost reset in the sign-off command's mutant leaves the flop loading its
input during reset. In mutants 91, 93 and 94 that input comes from flops that
are reset (``tag_active`` and ``op_valid`` for 91, ``finish9`` for 93 and
``compare_valid`` for 94), so the flop clears at the first ``clk`` edge of the reset. It differs from
the RTL only in that first cycle, and only if it was 1 when the reset came.
In that cycle it can load flops that have no reset, and each of them is
written again after the reset before anything reads it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Flops loaded in the first cycle of reset
     - Written again by
   * - 91
     - ``captured_row`` and one entry of the set-up's vector file
     - The first column of the next matrix, before the set-up squares it
   * - 93
     - d[0], d[1] and ``delta`` of the QR core
     - The phase normalizer's loads of d and e before the QR start, and the
       shift of each chase
   * - 94
     - One entry of ``sorted_eigenvalues`` and ``permutation``
     - The next sort, which writes all 16 entries before its ``done``. The
       result sender holds no result after ``rst_n``.

In mutant 96, ``tag[0]`` holds the operation issued in the cycle before.
Squares, phases, magnitudes and rotations are issued only in slots that do
not end the run, so ``running`` is still 1 a cycle later. The first product
of a vector pair sets ``vector_second``, and when the second product is in
``tag[0]`` the first is in ``tag[1]``. The term therefore never keeps the
datapath clock on by itself.

In mutant 100 the capture term of the configuration copy reads
``request_seen && armed``. ``armed`` falls in the cycle after a capture and
rises again only once ``request_seen`` has fallen, so the term is 1 for exactly
one cycle of each request, with or without ``!acknowledge``, and every copy is
taken in the same cycle as in the RTL.

Mutant 8 changes the normalized pair only in a chase step whose r^2 is zero,
which needs both x and z to be zero. After the block shift every element is
below 2^11, so the eigenvalues span less than 2^18 in the units of the QR
core, and d[p] - mu stays below that. The first pair of a chase is then
shifted right by at most one bit, and z = e[p], which is at least 3, stays
nonzero. A later z is the product of a nonzero z and a coupling of at least
3, and it would be truncated to zero only if x were 2^16 times larger. This
is a bound argument for the first step only. For the later steps it rests on
the searches below and is not proven. The zero rule is also listed under
Limits.

The verdicts rest on these simulations, which ran on copies of the RTL with
each mutant written into the source and are not kept in the repository. The
side-by-side comparison finds mutant 101 in all nine runs, so it does see a
change of timing alone.

.. list-table::
   :header-rows: 1

   * - Mutants
     - Simulation
     - Result
   * - 7, 91, 93, 94, 96
     - The RTL and the mutant side by side under the bench, every output
       compared in every cycle of the nine runs, with flops started at 0, at
       1 and at random
     - No output differs
   * - 91, 93, 94
     - The same comparison through 179 resets of ``rst_n``, one cycle apart
       over the first column, the QR chase and the sort, and spread over the
       reduction
     - The mutant's flop was 1 at 16, 4 and 16 resets, and no output differs
   * - 96
     - Cycles of the nine runs in which ``tag[0]`` holds an operation and no
       other term of ``pipeline_busy`` is 1
     - None, out of 2,284 to 8,287 cycles a run with ``tag[0]`` busy
   * - 7
     - Zero-rule steps in the nine runs, and in ``model.qr.diagonalize`` on
       40,000 tridiagonal matrices with d at the rails and couplings from 3
       to 2^17
     - None

Limits
------

These are not checked by the bench:

* The sequence number's wrap at 65536 and the saturation of the status
  counters, which need more results than a run can afford.
* The rotation cap, because no case reaches it.
* Scan shift and ``test_mode``, which are held at 0.
* The exact cycle in which the engine enters its QR phase. The back-pressure
  run raises ``res_ready`` at a time estimated from the model's phase cycles
  and the interval measured at the start of the run. For the same reason the
  phase reset run only aims at each phase, and a reset may miss a pulse that
  lasts one cycle.
* The exact length of each phase. The workload run times the reduction and
  the rest of each matrix only to within the 8 cycles that it allows for the
  hand-overs, which no document fixes. The unit tests measure each phase
  exactly.
* The zero rule of the QR chase, taken when a step's normalized pair is
  zero. Inside an unreduced block every off-diagonal is above the deflation
  threshold, and no case or search of extreme tridiagonal matrices reached
  such a step.

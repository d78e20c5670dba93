Control, clocks and crossings
-----------------------------

The control part of Erzurum-EVD takes every matrix in the queue through the
engine, moves the configuration from the register ring into the main domain
and the status back, and gives each clock domain its own synchronized reset.
It contains ``job_sequencer`` and the feed-through on ``clk``, ``ring_node`` on
``ring_clk``, ``config_sync`` and ``status_sync`` across both domains, and the
wrappers ``synchronizer`` and ``reset_synchronizer``. The top ``evd`` only
connects the units. ``model.control`` defines the ring node cycle by cycle, the
status word and the result exponent.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` enter the block without buffering or division. Each
reset pin passes through its own ``reset_synchronizer``, two flops without an
asynchronous clear, so that a domain enters and leaves reset on an edge of its
own clock. The ring domain's reset follows ``ring_rst_n`` exactly two
``ring_clk`` edges later in both directions. The main synchronizer's second
stage feeds a ``reset_release`` flop in each region of the main domain, so
the main domain's reset follows ``rst_n`` exactly three ``clk`` edges later
in both directions (two in releases 1.0 to 3.0, which have no third flop). In
``test_mode`` the pin drives the domain's reset directly, so that scan test
controls it.

.. list-table:: ``reset_synchronizer`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - Clock of the domain
   * - ``reset_in_n``
     - 1
     - in
     - Reset pin, active low, asynchronous
   * - ``test_mode``
     - 1
     - in
     - Bypass for scan test
   * - ``reset_out_n``
     - 1
     - out
     - Reset of the domain, active low

``synchronizer`` is a chain of ``STAGES`` flops (default 2) for each of its
``WIDTH`` bits, with no logic between them and no reset. Because the stages
keep sampling while their own domain is in reset, they show the other domain's
real level as soon as the reset ends, which the crossings below rely on. Its
ports are ``clk``, ``data_in`` and ``data_out``.

``feed_through`` (ports ``clk``, ``feed_in[127:0]``, ``feed_out[127:0]``) is
two banks of 128 flops with no reset and no logic, so a word driven in cycle
t leaves in cycle t + 2 whatever either reset does.

Register ring node
~~~~~~~~~~~~~~~~~~

The node forwards every ring word one ``ring_clk`` cycle after it arrives. A
frame starts with a valid word after a cycle with ``ring_in_valid`` low, and its
second word follows in the next cycle. When word 0 carries a write or a read
for node 6'h2A, the node replaces its operation with 11. For a read it
replaces word 1 with the register's value, and for a write it stores word 1
in the register as word 1 passes. Words of other nodes, operations 00 and 11,
and any word after the second of a burst pass unchanged.

While ``ring_rst_n`` is asserted the node forwards nothing and its registers
hold their reset values. After the reset ends it forwards nothing until
``ring_in_valid`` has been low for a cycle, so that the tail of a frame cut by
the reset never reaches the next node, where it would be taken for a header.
A frame that starts in the first cycle after the reset is handled normally,
because the line is sampled during the reset too.

The node raises ``config_send`` for one cycle after every write to CONTROL,
SNAPSHOTS, EIG_FLOOR or ROTATION_LIMIT, whether or not the value changed, and after every
status copy that shows the main domain without a configuration.

.. list-table:: ``ring_node`` ports besides the ring
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``ring_clk``, ``ring_rst_n``
     - 1 each
     - in
     - Ring clock and synchronized ring reset
   * - ``configuration``
     - 49
     - out
     - ROTATION_LIMIT in its stored form in bits 48:33, EIG_FLOOR in 32:17,
       SNAPSHOTS in 16:1, ACCEPT in bit 0
   * - ``config_send``
     - 1
     - out
     - Ask ``config_sync`` for a transfer
   * - ``status``
     - 82
     - in
     - The status word as the ring last received it
   * - ``status_updated``
     - 1
     - in
     - A new status copy arrived in this cycle

Status word
^^^^^^^^^^^

``job_sequencer`` assembles the status word, and ``status_sync`` carries it
whole, so that the fields read over the ring always come from one cycle of
the main domain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Register
   * - 15:0
     - Results whose last beat has left, modulo 65536
     - RESULTS
   * - 31:16
     - Dropped frames, saturating at 65535
     - FRAME_ERRORS
   * - 47:32
     - Matrices that reached the rotation cap, saturating at 65535
     - CAP_HITS
   * - 50:48
     - Matrices queued
     - STATE bits 2:0
   * - 51
     - Engine busy (sequencer not idle)
     - STATE bit 3
   * - 53:52
     - Vector slots finished and not yet released, 0 to 2
     - STATE bits 5:4
   * - 54
     - A configuration copy has arrived since ``rst_n``
     - STATE bit 8
   * - 62:55
     - Largest ``worst_rotation_interval`` since ``rst_n``
     - ROTATION_INTERVAL
   * - 70:63
     - Largest ``worst_sweep_gap`` since ``rst_n``
     - SWEEP_GAP
   * - 81:71
     - ``rotation_count`` of the last matrix completed
     - ROTATIONS

The interval, gap, rotation and cap fields are updated when the MDL estimator
of a matrix is done. RESULTS counts a result when the result sender releases
its slot, that is, after its last beat.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``config_sync`` moves the 49-bit configuration by a four-phase request and
acknowledge handshake. The ring side holds the word in flops without a reset
for the whole transfer, and the main side captures it into its copy, which
``rst_n`` sets to the reset values of the registers.
A transfer runs as follows:

1. The ring side has a transfer pending, its request and the synchronized
   acknowledge are both low, and ring reset has ended at least a cycle ago. On
   one edge it loads the held word from the ring registers and raises the
   request.
2. The request passes two ``clk`` synchronizer stages.
3. On the next edge the main side, if it has seen the request low since
   ``rst_n`` ended, copies the held word, sets ``configured`` and raises the
   acknowledge. If it has not, it raises the acknowledge without copying.
4. The acknowledge passes two ``ring_clk`` stages, and on the next edge the
   ring side drops the request.
5. Two ``clk`` stages later the main side drops the acknowledge.
6. Two ``ring_clk`` stages later the ring side is idle and may start the
   next transfer.

Writes that arrive during a transfer leave one transfer pending, which then
carries the registers as they are when it starts. A write is in the main copy
within 2 ``ring_clk`` cycles plus 3 ``clk`` cycles after its second word, or
within 7 ``ring_clk`` cycles plus 9 ``clk`` cycles if a transfer is already
under way.

The main domain applies a copy at a matrix start. The receiver opens a frame
by the ACCEPT that the copy held in the cycle before the frame start is
taken, which is the value that raised ``cov_ready`` (in releases 1.0 to 4.0,
by the copy of the cycle in which it is taken). The sequencer takes
SNAPSHOTS, EIG_FLOOR and ROTATION_LIMIT from the copy when it takes a matrix
from the queue and holds them for that matrix.

Why each reset case is safe
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* ``ring_rst_n`` during a transfer clears the request at once. The held word
  has no reset and is loaded only one cycle after the reset has ended, so it
  keeps the original data. The main side sees the request for at most three
  ``clk`` cycles after it falls, which is far less than the synchronized
  reset (at least two ``ring_clk`` cycles) plus the cycle before the next
  load. The main side has therefore either copied the original word or never
  seen the request, and the transfer has completed or been discarded whole.
  The pending flag resets to 1, so the ring sends its reset values as soon as
  the reset ends, and the main domain applies them at the next matrix start.
  The argument needs only a ``clk`` period shorter than the ``ring_clk``
  period, and the unit test also runs the case with ``clk`` at 45 and 60 ns.
* ``rst_n`` during a transfer clears the acknowledge, the copy and
  ``configured``. The request synchronizer has no reset, so the main side
  knows the real request level when the reset ends. A request that is already
  up may be in the middle of being withdrawn while the ring loads the next
  word, so the main side only acknowledges it and copies nothing. That
  transfer ends normally on the ring side, and the copy comes by the request
  in the next item.
* ``rst_n`` alone with the ring idle clears ``configured``. The next status
  copy carries it to the ring, where ``ring_node`` raises ``config_send``, and
  the copy arrives within 32 ``ring_clk`` cycles of the reset ending (27 in
  simulation at 80 MHz). ``cov_ready`` and ``res_valid`` stay low until then.
* Both resets together behave as the ring case followed by the main case.

Status crossing
~~~~~~~~~~~~~~~

``status_sync`` moves the 82-bit status word the other way, but the ring side
asks for it. Every 20 ``ring_clk`` cycles, when its request and the
synchronized acknowledge are both low, the ring side raises its request. The
main side, once the request has passed two ``clk`` stages, loads its held
word (flops without a reset) from the status word and raises the acknowledge
on the same edge. When the acknowledge has passed two ``ring_clk`` stages, the
ring side copies the held word, pulses ``ring_updated`` and drops the request,
and the main side drops the acknowledge two ``clk`` stages later. A status
register read over the ring can therefore lag the main domain by up to 25
``ring_clk`` cycles.

* ``rst_n`` during a transfer clears the main side's flags but not its held
  word. If the ring's request is still up when the reset ends, the main side
  acknowledges it without loading, because the ring may be copying the held
  word at that moment. The ring then receives the counters from before the
  reset, and the cleared counters from the next request.
* ``ring_rst_n`` during a transfer clears the request and the ring's copy, so
  the status registers read 0 until the first copy after the reset. The main
  side sees the request fall and loads its held word again only for a new
  request.

Job sequencer
~~~~~~~~~~~~~

``job_sequencer`` takes one matrix at a time through the phases and keeps the
state of the four vector store slots (free, building or finished). Each phase
unit gets a one-cycle ``start`` and answers with a one-cycle ``done``, and the
sequencer starts the next only then, so exactly one phase unit holds the engine
(the reciprocal square root unit and the vector store's engine port) at a time.

.. list-table:: Phases
   :header-rows: 1

   * - State
     - Starts when
     - Ends when
   * - Idle
     - 
     - A matrix is queued, a slot is free and at most one result waits
   * - Householder
     - ``job_take``, with the lowest free slot as the building slot
     - ``householder_done``, which also gives ``job_release``
   * - Phase normalization
     - ``householder_done``
     - ``phase_done``
   * - QR
     - ``phase_done``
     - ``qr_done``
   * - Rotation drain
     - ``qr_done``
     - The rotation pipeline is idle and the previous result has been handed
       over
   * - Sort
     - The end of the drain
     - ``sorter_done``
   * - Model order
     - ``sorter_done``
     - ``mdl_done``, which makes the slot finished and raises ``result_valid``

The sort waits for the previous hand-over because the sorter's and the MDL
estimator's outputs go to the result sender directly and stay valid only until
their next start. A matrix is taken only while at most one slot is finished,
so that at most two results wait and one slot stays free. The queue slot,
shift and building slot are held from ``job_take`` until the next one.

``result_valid`` stays high until ``result_ready``, with the building slot,
the cap flag and the result exponent (the 5-bit signed job exponent plus the
shift, as 6-bit signed, ``model.control.result_exponent``). A slot returns to
free on ``slot_release``.

.. list-table:: ``job_sequencer`` ports
   :header-rows: 1

   * - Group
     - Ports
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``test_enable``
   * - Configuration
     - ``configured``, ``config_snapshots[15:0]``, ``config_floor[15:0]`` in;
       ``snapshots[15:0]``, ``eig_floor[15:0]`` out to the MDL estimator
   * - Queue
     - ``job_available``, ``job_slot[1:0]``, ``job_exponent[4:0]``,
       ``job_shift[2:0]``, ``queued_count[2:0]``, ``frame_error`` in;
       ``job_take`` (combinational), ``job_release`` out
   * - Householder engine
     - ``householder_start``, ``queue_slot[1:0]``, ``shift[2:0]``,
       ``vector_slot[1:0]`` out; ``householder_done`` in
   * - Phase normalizer, QR core, rotation pipeline
     - ``phase_start``, ``qr_start`` out; ``phase_done``, ``qr_done``,
       ``cap_reached``, ``rotation_count[10:0]``,
       ``worst_rotation_interval[7:0]``, ``worst_sweep_gap[7:0]``,
       ``rotation_idle`` in
   * - Sorter, MDL estimator
     - ``sorter_start``, ``mdl_start`` out; ``sorter_done``, ``mdl_done`` in
   * - Result sender
     - ``result_valid``, ``result_slot[1:0]``, ``result_exponent[5:0]``,
       ``result_cap`` out; ``result_ready``, ``slot_release``,
       ``release_slot[1:0]`` in
   * - Status
     - ``status[81:0]`` out

Top
---

``evd`` has exactly the ports of the interface and the parameter ``LANES``
(default 1), which it passes to the Householder engine. It combines the
reciprocal square root requests of the three phase units, and their requests
on the vector store's engine port, by OR. Every clock gate's test enable is
``scan_en``. ``scan_out`` is 0 and ``scan_in`` is unused in the RTL, because
the chains are stitched after placement. An assertion in the top checks that
at most one of the Householder engine, the phase normalizer and the QR phase
drives the engine in any cycle.

Tests
~~~~~

Each runner builds with Verilator, prints its progress and ends with PASS or
FAIL.

.. list-table::
   :header-rows: 1

   * - Runner
     - Checks
   * - ``tb/unit/run_ring_node.sh``
     - 100,000 cycles against ``model.control.RingNode``: frames of every
       operation, this and other nodes, unknown addresses, one-word and long
       bursts, status updates, and ``ring_rst_n`` in mid-frame
   * - ``tb/unit/run_crossing_sync.sh``
     - Ring node and both crossings behind their reset synchronizers, at
       random clock phase, with ``clk`` at 12.5 ns and, to show that no case
       rests on the ratio, at 45 and 60 ns: writes and reads, ``rst_n`` and
       ``ring_rst_n`` swept over every phase of both handshakes, both resets
       together, a write in the first cycle after the ring reset. Every held
       word must stay still while the other side's synchronizer holds a
       request, every copy must be a whole ring value, every status copy one
       word, and the copy must return after ``rst_n``
   * - ``tb/unit/run_reset_sync.sh``
     - Reset assertion and release exactly two edges after the pin, test mode
       bypass, and the feed-through's two cycles
   * - ``tb/unit/run_job_sequencer.sh``
     - 80 jobs from ``model.control`` through stub phase units: phase order,
       one unit at a time, slot states, hand-over order and fields,
       configuration per matrix, counters and their saturation, ``rst_n`` in
       mid-job, and a slow consumer that leaves two results waiting
   * - ``tb/unit/run_top_smoke.sh``
     - One matrix through ``evd``: the configuration copy after reset, a
       137-beat result with ``res_first`` and ``res_last``, RESULTS over the
       ring, and the feed-through through both resets

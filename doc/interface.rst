Erzurum-EVD interface
=====================

This is what you see at the ports and registers of ``evd``. It is enough to
build a testbench from. Numeric results are defined by the reference model in
``model/``, and this document says which function of the model gives each
field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     -
     - south
     - Main clock, 80 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - Main domain reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - south
     - Register ring clock, 25 MHz, unrelated to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - south
     - Ring domain reset, active low
   * - ``cov_valid``
     - 1
     - in
     - clk
     - west
     - Covariance beat valid
   * - ``cov_data``
     - 64
     - in
     - clk
     - west
     - Two complex elements
   * - ``cov_exponent``
     - 5
     - in
     - clk
     - west
     - Block exponent of the matrix, signed, read with ``cov_first``
   * - ``cov_first``
     - 1
     - in
     - clk
     - west
     - First beat of a matrix
   * - ``cov_last``
     - 1
     - in
     - clk
     - west
     - Last beat of a matrix
   * - ``cov_ready``
     - 1
     - out
     - clk
     - west
     - The block takes the beat
   * - ``res_valid``
     - 1
     - out
     - clk
     - north
     - Result beat valid
   * - ``res_data``
     - 64
     - out
     - clk
     - north
     - Result beat
   * - ``res_first``
     - 1
     - out
     - clk
     - north
     - Header beat of a result
   * - ``res_last``
     - 1
     - out
     - clk
     - north
     - Last beat of a result
   * - ``res_ready``
     - 1
     - in
     - clk
     - north
     - The consumer takes the beat
   * - ``feed_in``
     - 128
     - in
     - clk
     - west
     - Doppler sample bus from the FFT
   * - ``feed_out``
     - 128
     - out
     - clk
     - east
     - Doppler sample bus to the detector
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - south
     - Ring word valid
   * - ``ring_in_data``
     - 16
     - in
     - ring_clk
     - south
     - Ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - south
     - Ring word valid, to the next node
   * - ``ring_out_data``
     - 16
     - out
     - ring_clk
     - south
     - Ring word, to the next node
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - 9
     - in
     - both
     - south
     - Scan chain inputs, bit 8 on ``ring_clk``
   * - ``scan_out``
     - 9
     - out
     - both
     - south
     - Scan chain outputs, bit 8 on ``ring_clk``

Both valid/ready ports transfer a beat in every cycle in which valid and ready
are both 1. Valid must not depend on ready. A producer may lower ``cov_valid``
before its beat is taken.

Covariance stream
-----------------

A matrix is 128 beats in row-major order, two elements a beat. Beat b carries
row r = b / 8 and columns c = 2 (b mod 8) and c + 1.

.. list-table::
   :header-rows: 1

   * - Bits of ``cov_data``
     - Field
   * - 63:48
     - Real part of element (r, c + 1)
   * - 47:32
     - Imaginary part of element (r, c + 1)
   * - 31:16
     - Real part of element (r, c)
   * - 15:0
     - Imaginary part of element (r, c)

Parts are 16-bit two's complement. Beat 0 carries ``cov_first`` = 1 and the
block exponent on ``cov_exponent``. Beat 127 carries ``cov_last`` = 1. The
block uses the lower triangle and the real part of the diagonal, and ignores
the other elements.

The receiver starts a frame on a beat with ``cov_first``. Beats taken while no
frame is open are discarded. A frame is dropped, and FRAME_ERRORS is
incremented, when a beat other than the 128th carries ``cov_last``, when the
128th does not, or when a beat with ``cov_first`` arrives while a frame is
open, which then starts a new frame. A dropped frame leaves no trace in the
queue and produces no result.

``cov_ready`` is 0 while the main domain is in reset and until the
configuration copy has arrived after it (see Resets). After that it falls
when the queue has no free slot for a new frame, when CONTROL.ACCEPT was 0 in
the cycle before a frame start, and in cycles where the engine's write-back
holds the queue's write ports. The order in which the receiver and the write-back use a port
has no effect on results, because they never write the same slot.

Result stream
-------------

A result is 137 beats. ``res_first`` marks beat 0 and ``res_last`` beat 136.
Results leave in the order in which their matrices arrived.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0
     - Sequence number: results sent since ``rst_n``, modulo 65536, from 0
   * - 0
     - 19:16
     - Model order, 0 to 15 (``model.order``)
   * - 0
     - 29:24
     - Result exponent, signed: input exponent plus the receiver's shift
   * - 0
     - 32
     - Rotation cap reached
   * - 0
     - other
     - 0
   * - 1 to 8
     - 31:0, 63:32
     - Eigenvalues 2(b - 1) and 2(b - 1) + 1, descending, 32-bit signed with 2
       fraction bits
   * - 9 to 136
     - 31:0, 63:32
     - Eigenvector elements V(2m, j) and V(2m + 1, j) with j = (b - 9) / 8 and
       m = (b - 9) mod 8, word format as the input, 14 fraction bits

Eigenvector j belongs to eigenvalue j of the descending list. An eigenvalue
field times 2 to the power of (exponent - 2) is the eigenvalue in the units
of the input elements.

The block never lowers ``res_valid`` within a result while ``res_ready`` is 0,
and keeps ``res_data`` stable until the beat is taken.

Feed-through
------------

``feed_out`` in cycle t + 2 equals ``feed_in`` in cycle t, in functional mode
and through either reset. The two stages have no reset and no logic.

Register ring
-------------

The ring carries 16-bit words. A frame is two words on consecutive cycles of
``ring_clk`` with ``ring_in_valid`` high, after at least one cycle with it low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15:14
     - Operation: 01 write, 10 read, 11 done, 00 none
   * - 0
     - 13:8
     - Node number; this block is node 6'h2A
   * - 0
     - 7:0
     - Register address
   * - 1
     - 15:0
     - Write data, or read data on return

Every word leaves on ``ring_out_valid`` and ``ring_out_data`` exactly one
``ring_clk`` cycle after it arrived. A write or read addressed to this node
leaves with operation 11, a read with the register's value as word 1. Reads of
an unused address return 0, writes to it or to a read-only register change
nothing, and both are still marked 11. Other frames pass unchanged.

A burst is a run of cycles with ``ring_in_valid`` high. The node decodes only
the first two words of a burst, so frames must be separated by at least one
idle cycle. Later words of a burst pass unchanged, with their operation as
sent. A burst of one word addressed to this node still leaves with operation
11, but nothing is written and nothing is read.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0xE7D0
     - Block identity
   * - 0x01
     - CONTROL
     - RW
     - 0x0001
     - Bit 0 ACCEPT: the receiver opens new frames. Bits 15:1 read 0 and
       ignore writes.
   * - 0x02
     - SNAPSHOTS
     - RW
     - 256
     - Snapshots behind each covariance estimate, used by the model order
       (0 counts as 1)
   * - 0x03
     - EIG_FLOOR
     - RW
     - 20
     - Eigenvalue floor for the model order, in eigenvalue LSBs
   * - 0x04
     - ROTATION_LIMIT
     - RW
     - 321
     - Rotations after which the QR core stops a matrix and flags it
       (release 1.1 on, with a reset value of 512 in releases 1.1 and 1.2;
       see Rotation limit)
   * - 0x10
     - RESULTS
     - RO
     - 0
     - Results completed, modulo 65536
   * - 0x11
     - FRAME_ERRORS
     - RO
     - 0
     - Dropped frames, saturating
   * - 0x12
     - CAP_HITS
     - RO
     - 0
     - Matrices that reached the rotation cap, saturating
   * - 0x13
     - STATE
     - RO
     - 0
     - Bits 2:0 matrices queued, bit 3 engine busy, bits 5:4 results waiting,
       bit 8 configuration copy in use
   * - 0x14
     - ROTATION_INTERVAL
     - RO
     - 0
     - Longest interval in cycles between consecutive rotations of one bulge
       chase, over all matrices since ``rst_n``
   * - 0x15
     - SWEEP_GAP
     - RO
     - 0
     - Longest gap in cycles from the last rotation of a chase to the first
       of the next chase of the same matrix, since ``rst_n``
   * - 0x16
     - ROTATIONS
     - RO
     - 0
     - Rotations of the last matrix completed

Registers 0x01 to 0x04 live in the ring domain and are copied to the main
domain by a handshake after every write. A read returns the ring domain's
value at once. The main domain applies a new copy at the next matrix start
(see Requests that meet). Status registers are copies of main domain
counters, refreshed every 20 ``ring_clk`` cycles, so a read can lag the event
by up to 25 ``ring_clk`` cycles. While ``rst_n`` holds the main domain, status
reads return the last copy from before the reset.

Rotation limit
--------------

ROTATION_LIMIT bounds the QR phase of every matrix, and with it the time a
matrix takes. It holds all 16 bits that are written and reads back as
written. Before each chase the QR core compares the rotations it has issued
for the matrix with the limit, and with the fixed chase cap of 96. When
either is reached while a block is still unreduced, the core ends the phase,
the result header sets bit 32 and CAP_HITS grows by one. A chase that has
started always completes, so a capped matrix has from L to L + 14 rotations
at a limit L of 1 or more. A matrix that converges before the check is not
flagged, whatever the limit.

.. list-table::
   :header-rows: 1

   * - Value
     - Effect
   * - 0
     - No rotation is made. Every matrix that is not already diagonal after
       the phase normalization is flagged, and its eigenvalues are the
       diagonal of the tridiagonal matrix.
   * - 1 to 1439
     - The phase ends at the first check that finds at least that many
       rotations
   * - 321
     - Reset value from release 1.3, at which every matrix ends within
       12,000 cycles with one lane (see the integration notes, Rotation
       limit)
   * - 512
     - Reset value in releases 1.1 and 1.2, the behaviour of release 1.0
   * - 1440 to 65535
     - Never reached, because 96 chases make at most 1,440 rotations. Only
       the chase cap ends the phase.

The limit is copied to the main domain with registers 0x01 to 0x03, by the
same handshake, and the engine takes it from the copy when it starts a
matrix. A write while a matrix is being processed leaves that matrix at its
old limit (see Requests that meet).

Both resets return the limit to 321 where they act, so that no matrix runs
at a limit other than 321 unless that limit was written.

.. list-table::
   :header-rows: 1

   * - Event
     - Limit of the next matrices
   * - Both resets
     - 321, read at once and used by every matrix until a write
   * - ``ring_rst_n`` alone
     - The register reads 321 from the first ``ring_clk`` cycle after the
       reset. The main domain's copy keeps the value it held until the ring
       domain sends its reset values, so a matrix that starts within that
       transfer may still run at the last written value.
   * - ``rst_n`` alone
     - The register keeps its value. The main domain's copy returns to 321,
       so a matrix that starts before the copy handshake has run again runs
       at 321, and later matrices at the register's value.
   * - A write whose frame meets the end of a reset
     - A write before the end of ``ring_rst_n`` is lost, and the register
       reads 321. A write that meets the end of ``rst_n`` takes effect in the
       ring domain, and the first matrix may run at the old or the new value.
       Later matrices run at the value that the register reads.

Resets
------

Each reset passes two synchronizer stages, so its domain enters reset on the
second rising edge of the domain's clock after the pin falls and leaves it on
the second after the pin rises. The clock must run while the reset is
asserted. Hold a reset low for at least three cycles of its domain's clock.
Until the domain enters reset, its ports work as usual. A transfer on the
edge on which a domain enters reset is still made, and the domain is cleared
just after that edge. On the edge on which it leaves reset the domain is
still held, and the next edge is its first normal one.

From release 4.0 on the main reset passes a third stage in each region of the
main domain, so that domain enters reset on the third rising edge of ``clk``
after ``rst_n`` falls and leaves it on the third after ``rst_n`` rises, one
cycle later than in releases 1.0 to 3.0. At the ports this shows only in
``cov_ready`` and ``res_valid``, which can rise up to one ``ring_clk`` cycle
later after a reset. Release 4.0 adds no pipeline stage: every result beat and every
ring register read keeps its value and order, and the latencies given here
hold.

A reset of ``rst_n`` alone empties the queue, the engine and the finished
results, and clears the status counters. It leaves the ring registers alone.
``cov_ready`` and ``res_valid`` are 0 while the main domain is in reset. After
it ends the main domain asks the ring domain for a copy of the configuration
and holds ``cov_ready`` and ``res_valid`` low until the copy has arrived,
within 32 ``ring_clk`` cycles. The receiver then takes beats from the first
cycle with ``cov_ready`` high and discards them until one with ``cov_first``.
A result that was being sent is lost. The next result starts with
``res_first`` and sequence number 0, so a consumer that sees ``res_first``
drops any unfinished result.

A reset of ``ring_rst_n`` alone returns the ring registers to their reset
values and holds ``ring_out_valid`` low while it lasts, so every frame that
passes the node during the reset is lost, whichever node it addresses. After
the reset the node forwards nothing until ``ring_in_valid`` has been low for
one cycle, and a frame that starts in the first cycle after the reset is
handled normally. A configuration transfer under way when the reset asserts
either completes with the data it started with or is discarded whole. When
the reset ends the ring domain sends its reset values, which the main domain
applies at the next matrix start. The status registers read 0 until the first
status copy after the reset. The main domain goes on processing meanwhile.

The feed-through has no reset and keeps passing data through either reset.

Requests that meet
------------------

The table gives the outcome wherever two requests meet on one register, port
or store. Where it says that the order is free, a testbench must accept
either outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write, then a read of the same register in the next frame
     - The read returns the written value. For CONTROL that is bit 0 alone. A
       read-only register returns its own value, unchanged by the write.
   * - A ring read, then a write of the same register in the next frame
     - The read returns the value from before the write.
   * - A read and a write of one register in one frame
     - Cannot occur, since a frame carries one operation.
   * - Two frames with no idle cycle between them, for example two writes to
       one register
     - Only the first frame is carried out. The second passes unchanged with
       its own operation, so it returns to the ring master not done.
   * - Writes to CONTROL, SNAPSHOTS, EIG_FLOOR or ROTATION_LIMIT closer together than one
       transfer to the main domain
     - The writes are merged. The main domain receives the registers as they
       stand when the next transfer starts, and may never see a value that was
       overwritten in between.
   * - A configuration write while the engine works
     - The main copy changes within 2 ``ring_clk`` cycles plus 3 ``clk``
       cycles after word 1, or within 7 ``ring_clk`` cycles plus 9 ``clk``
       cycles if a transfer is already under way. The engine
       takes SNAPSHOTS, EIG_FLOOR and ROTATION_LIMIT from the copy when it starts a matrix and
       holds them for that matrix. A matrix that has started keeps the old
       values, and every matrix started after the copy arrives uses the new
       ones, including matrices that were already queued. Which matrix is the
       first to use them is free within that window. To tie a value to a
       matrix, write it while the queue is empty and the engine idle, before
       the matrix arrives.
   * - CONTROL.ACCEPT cleared while a frame is open
     - The open frame completes normally. ACCEPT is read again at the next
       beat with ``cov_first``.
   * - A beat with ``cov_first`` taken in the ``clk`` cycle in which a copy
       with ACCEPT at 0 arrives
     - ``cov_ready`` in that cycle was raised by the ACCEPT of before, and the
       receiver opens the frame by that same value, so the frame completes
       normally. A frame start offered later waits until ACCEPT is 1 again.
       In releases 1.0 to 4.0 the beat was discarded without a count in
       FRAME_ERRORS, and the frame was lost.
   * - A beat with both ``cov_first`` and ``cov_last`` while a frame is open
     - The open frame and the one-beat frame are both dropped, and
       FRAME_ERRORS grows by 2.
   * - A frame start while the queue has no free slot
     - ``cov_ready`` stays 0 and the beat waits until a slot is free. The slot
       of a matrix is freed when the engine ends its Householder phase. An open
       frame owns its slot and waits only while the engine's write-back holds
       the queue banks that its next beat needs.
   * - A status read while the main domain's counters change
     - Every status copy holds all fields from one ``clk`` cycle, and a read
       returns the copy in place while its word 1 passes. A copy that arrives
       on that edge goes to the next read. The fields of STATE always come
       from one copy, but registers read in separate frames may come from
       different copies.
   * - RESULTS and STATE against the result port
     - RESULTS counts a result one ``clk`` cycle after its last beat is taken.
       Until then STATE bits 5:4 count it as waiting.
   * - A result being read out while the next matrix finishes
     - The block holds up to two finished results and sends them in order.
       The next result can start with ``res_first`` in the cycle after
       ``res_last``. The engine's reads of the vector store come first, so
       ``res_valid`` can fall between beats while the engine works, but never
       before a beat is taken. A finished matrix waits for its sort until the
       result before it has been handed to the sender. While two results
       wait, the engine starts no matrix, so the queue fills and ``cov_ready``
       stays 0 at the next frame start that finds no free slot.
   * - ``res_valid`` at 1 and ``res_ready`` at 0 when the main domain enters
       reset
     - ``res_valid`` falls although the beat was not taken. This is the only
       case in which it does.
   * - A transfer in the cycles between a reset pin falling and its domain
       entering reset (three ``clk`` cycles for ``rst_n``, two ``ring_clk``
       cycles for ``ring_rst_n``)
     - It is carried out as usual, and what it delivered into the block is
       lost with the reset.
   * - ``rst_n`` while a configuration transfer is under way
     - The main domain acknowledges the transfer without copying it, and the
       next transfer brings the whole configuration (see Resets).
   * - ``ring_rst_n`` while a configuration transfer is under way
     - See Resets.
   * - A status read soon after ``rst_n``
     - If the ring domain asked for a copy before the main domain left reset,
       the first copy after the reset still carries the counters from before
       it. The cleared counters are certain from the second copy on. After
       power-up that first copy is undefined.
   * - A ring frame whose word 0 arrives in the last cycle of ``ring_rst_n``
     - The frame is lost, including its word 1 that arrives after the reset.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1 and both clocks run at 20 MHz. ``test_mode`` makes both resets follow
their pins directly. There are eight scan chains on ``clk`` (``scan_in[7:0]``
to ``scan_out[7:0]``) and one on ``ring_clk`` (bit 8).

Erzurum-EVD integration notes
=============================

Erzurum-EVD is delivered as one hard block, ``evd``, for the top level of the
radar SoC. It is a rectangle of 3,062.68 um by 1,542.24 um with its core of
3,042.44 um by 1,520.48 um inset by 10.12 um on the west and east and by
10.88 um on the south and north. It contains eight SRAM macros, two clock
trees, nine scan chains and its own power grid on met4 and met5. This note
tells you how to place it, clock it, feed it and test it. The ports and their
protocols are in the Erzurum-EVD interface, and the floorplan behind these
figures is in the Erzurum-EVD specification, Implementation.

Unless a figure names another run, it comes from the layout of record, which
run route-7 built from commit a1ab4bc, as sign-off's clocks, slack and
electrical checks timed it. The whole sign-off run signoff-6 passed on the
same layout. The outline, the pin edges and spans, the
feed-through columns and the power grid are fixed by the flow scripts, so a
later layout keeps them. Every other figure belongs to that layout and is
read again from each new layout of record.

Placement
---------

Place the block unrotated (R0), so that each interface faces its neighbour:

* West: the covariance port and ``feed_in``, towards the covariance estimator
  and the Doppler FFT.
* East: ``feed_out``, towards the CFAR detector.
* North: the result port.
* South: the register ring, both clocks, both resets and the test ports.

The abstract obstructs li1 to met4 over the whole block, so you route no
chip signal across it on those layers. Met5 is open between the block's own
supply straps (see Met5 and keep-outs).

Pins
----

Signal pins stand on the die edge, on met3 on the west and east edges and on
met2 on the north and south edges, at least two tracks apart.
``flow/pins.tcl`` fixes the edge of every port and the span of each edge,
which it derives from the placed macros:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
   * - West
     - 201
     - met3
     - y from 410.0 um to 1,133.0 um, the band between the macro rows widened by two channels each way
   * - East
     - 128
     - met3
     - y from 410.0 um to 1,133.0 um
   * - North
     - 68
     - met2
     - x from 1,089.7 um to 1,973.4 um, over the middle column
   * - South
     - 58
     - met2
     - x from 1,089.7 um to 1,973.4 um, under the middle column

Within its span, the pin placer of the floorplan step chooses the place of
each bit from the netlist, so the positions belong to one layout. The
committed abstract (``views/evd.lef``) holds those of the layout of record,
route-7, and the two tables below were generated from its final DEF by ``make
pin-tables`` (``flow/pin_table.tcl``). The views check holds the abstract's
pins to that DEF. Take the positions from the abstract of the release that you
integrate. Positions are in micrometres from the lower left corner of the die,
and each pin is given by the centre of its shape.

.. csv-table:: Ports, from the final DEF of route-7
   :file: pin_groups.csv
   :header-rows: 1

The supply rows list the centre lines of the first and last met5 strap.
Every signal pin is listed in ``doc/pins.csv``:

.. csv-table:: Signal pins, from the final DEF of route-7
   :file: pins.csv
   :header-rows: 1

Clocks
------

``clk`` (80 MHz) and ``ring_clk`` (25 MHz) are unrelated and enter the block
unbuffered. Each has its own tree of ``clkbuf`` cells inside the block, built
with a skew bound of 0.2 ns. The trees pass through the block's clock gates,
and each SRAM clock pin has a ``clkbuf_16`` of its own beside a leaf buffer of
the ``clk`` tree. The table gives the insertion delay from each clock pin to
the register clock pins (11,465 on ``clk`` and 195 on ``ring_clk``), as
sign-off's clocks check timed it on route-7 with extracted parasitics. The
last column gives the register on a port path that lies furthest from the
mean (738 such registers on ``clk`` and 66 on ``ring_clk``).

.. list-table:: Clock insertion delay, route-7 (sign-off's clocks, slack and electrical checks)
   :header-rows: 1

   * - Clock
     - Corner
     - Least (ns)
     - Mean (ns)
     - Most (ns)
     - Port registers from the mean (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.314
     - 3.451
     - 3.604
     - 0.153
   * - ``clk``
     - tt_025C_1v80
     - 1.833
     - 1.911
     - 2.014
     - 0.102
   * - ``clk``
     - ff_n40C_1v95
     - 1.222
     - 1.278
     - 1.345
     - 0.067
   * - ``ring_clk``
     - ss_100C_1v60
     - 2.679
     - 2.699
     - 2.806
     - 0.107
   * - ``ring_clk``
     - tt_025C_1v80
     - 1.447
     - 1.470
     - 1.524
     - 0.054
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.961
     - 0.978
     - 1.008
     - 0.030

The functional and shift modes give the same figures. The whole spread of the
``clk`` tree at the slow corner (0.290 ns) lies inside the block. Only the
port registers face the chip, and sign-off holds them within 3% of the period
or 500 ps of the mean, whichever is larger.

Balance the chip's trees to the mean. Treat the block's ``clk`` pin as a sink
whose insertion delay is the mean of the table at the corner that you build
the chip's tree at (3.451 ns at ss_100C_1v60), and ``ring_clk`` likewise.
The registers of the estimator, the FFT, the detector, the result consumer
and the ring neighbours are then clocked together with the block's average
register, which is the edge that the port budgets count from. The Liberty
views carry the least and most insertion delay of each tree as arcs of its
clock pin, so the chip's timer sees the block's tree at every corner. The
block's trees are built from ``clkbuf`` cells and follow the corners much as
a chip tree of the same cells does, but check hold at ff_n40C_1v95 after you
balance at the slow corner.

Port budgets
------------

Each port has a budget, which is the part of its clock period that lies
outside the block. An input budget is the time after the clock edge by which
the chip must have the input at the pin. An output budget is the time that
the chip needs after the block's output and before the next edge. The
minimum of every budget is 0 ns: the block meets hold for inputs that change
at the edge itself, and its outputs change no earlier than the edge.

.. list-table:: Port budgets, maximum
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``cov_*``
     - ``clk``
     - 5.0 ns
     - 5.0 ns (``cov_ready``)
   * - ``res_*``
     - ``clk``
     - 6.25 ns (``res_ready``)
     - 6.25 ns
   * - ``feed_in``, ``feed_out``
     - ``clk``
     - 6.0 ns
     - 6.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
     - 16 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 40% of the period
     - 40% of the period

Every budget counts from the clock edge as it reaches the block's registers
on average, not from the clock pin. The constraints read
``at_mean_arrival`` from the sign-off installation, as ``signoff help
timing`` describes it. Before the tree is built it times the port against the
ideal clock. Once the tree is built, it adds as the reference pin the
register clock pin nearest the mean arrival, at every corner, so the port
delay starts at that register's edge. The budgets therefore hold only if the
chip balances its trees to the mean as above. Any skew between the chip's
registers and the block's mean arrival comes out of the budget on one side
and out of hold on the other.

Sign-off also drives every input from a ``sky130_fd_sc_hd__buf_2`` and loads
every output with 10 fF, with 0.4 ns of setup uncertainty on ``clk`` and 1.0 ns
on ``ring_clk``. Drive the inputs at least as strongly and load the outputs no
more, or time the boundary again with the Liberty views. The shift mode keeps the
functional budgets on the functional ports.

Resets
------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Both are
asynchronous active-low inputs. Each passes through a reset synchronizer of
two flops without an asynchronous clear. The ring domain enters and leaves
reset on the second edge of ``ring_clk`` after its pin changes. The main
reset then passes a third flop in each region, so the main domain enters and
leaves reset on the third edge of ``clk`` after ``rst_n`` changes (the second
in releases 1.0 to 3.0). Keep each clock
running while its reset is asserted, because the reset has no effect without
it, and hold each reset low for at least three cycles of its own clock. In
``test_mode`` the synchronizers are bypassed and the pins drive the domains'
clears directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the queue, the engine and the finished results and clears the
       status counters. ``cov_ready`` and ``res_valid`` stay low until the
       configuration copy has returned from the ring domain. The ring
       registers keep their values.
   * - ``ring_rst_n`` alone
     - Returns the ring registers to their reset values, which the main domain
       applies at its next matrix start. The main domain goes on working.
   * - Both
     - Behave as ``ring_rst_n`` followed by ``rst_n``. The main domain waits for
       the ring domain's reset values.

The block's node forwards no ring word while ``ring_rst_n`` holds it, and
after the reset it forwards nothing until ``ring_in_valid`` has been low for
one cycle. A ring reset of this block therefore cuts the ring for every node
behind it. Frames in flight through the block are lost, and the ring master
must send them again. Give ``ring_rst_n`` the reset of the ring itself, or
assert it only while the ring is idle.

The feed-through has no reset and passes data through either reset. What each
reset does at the ports, cycle by cycle, is in the Erzurum-EVD interface,
Resets.

Register ring
-------------

The block is node 6'h2A of the chip's register ring. Every word leaves it
exactly one ``ring_clk`` cycle after it arrived, so add one cycle for the
block to the ring's round trip. How the node treats frames and bursts is in
the Erzurum-EVD interface, Register ring.

Rotation limit
--------------

From release 1.1 the register ROTATION_LIMIT (address 0x04) bounds the QR
phase of every matrix (see the Erzurum-EVD interface, Rotation limit). From
release 1.3 it resets to 321, so every matrix ends within 12,000 cycles with
one lane from reset, before the chip's boot code has written the ring. A
write of a larger limit gives up that bound. In releases 1.1 and 1.2 the
limit resets to 512, where a matrix that reaches the cap takes up to about
13,500 cycles with one lane, and the boot code must write 321 before the
first frame to keep the bound.

The bound is worked out as follows. The Householder reduction, the phase
normalization, the sort and the model order take 6,839, 647 and 278 cycles
with one lane, and the hand-overs between phases take 5 more at every lane
count, which the
testbench measured in its workload run. At a limit L of 96 or more, the
worst QR phase ends the last chase one rotation short of the limit and then
chases the whole matrix once more, after 96 chases, which takes
8 (L + 14) + 16 x 96 + 14 cycles. At 321 the worst matrix therefore takes
11,999 cycles, and at 322 it would take 12,007. In the testbench's run
``capped_stream`` of release 1.3, which starts from reset and never writes
the register, matrices that all reach the limit of 321 follow each other
every 10,818 cycles.

The limit costs little accuracy on the chip's own inputs.
``model/limit_study.py`` (in the ECO's patched copy) runs the model over 500
radar covariance matrices of one to four sources: none needed more than 197
rotations, so none is flagged at 321 or at 512. Of 400 matrices with
eigenvalues of +1 and -1, which converge slowest, 8 (2.0%) are flagged at 321
and none at 512. Their largest eigenvalue error, relative to the largest
eigenvalue, is at most 3.0e-3 against a double-precision solver, the same to
three digits as without a limit, and the limit moves their eigenvalues by at
most 12 LSBs. A flagged matrix still carries the cap flag in its result
header, and CAP_HITS counts it.

Feed-through
------------

The block owns two register stages of the Doppler sample bus on ``clk``, with
no reset and no logic. ``feed_out`` in cycle t + 2 equals ``feed_in`` in
cycle t. The FFT's output and wire to ``feed_in`` may take up to 6.0 ns after
the clock edge, and the detector may take up to 6.0 ns from ``feed_out``
before the next edge.

The 256 flops are fenced into two columns 40 um wide across the band between
the macro rows, from y 550.0 um to 993.0 um. Stage 1 is centred at x 1,024.3
um, a third of the core width from the west core edge, and stage 2 at x
2,038.4 um, at two thirds. Each segment of the bus therefore crosses about a
third of the block in its cycle. The columns are fixed by ``flow/macros.tcl``.

The feed-through flops are scan flops on the ``clk`` chains, so ``feed_out``
carries chain data while ``scan_en`` is 1.

Scan
----

The block is fully scanned, with nine chains stitched by placement. In scan
shift, drive ``scan_en`` and ``test_mode`` to 1, hold ``rst_n`` and
``ring_rst_n`` at 1 and run both clocks at 20 MHz. In functional mode hold
``scan_en`` and ``test_mode`` at 0. Every clock gate passes its clock while
``scan_en`` is 1. No chain crosses between clocks, so none needs a lockup
latch.

.. list-table:: Scan chains, route-7
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops
   * - 0 to 6
     - ``clk``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 1,433 each
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,434
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 195

A tester therefore needs 1,434 shift cycles to load every chain. The chains
are cut again for each layout, and their order and length come from the
stitch report ``scan_chains.txt`` of its placement. Shift was simulated on
the final netlist of route-7 without delays, in run signoff-6. Capture was
not simulated.

Spare cells
-----------

From release 1.2 the block carries 64 groups of spare cells, 896 cells in
all, for a fix after tape-out that changes metal alone. Each group holds two
inverters, a buffer, two two-input NANDs and NORs, an AND-OR-invert, an
OR-AND-invert, an XNOR, a 2:1 multiplexer, two scan flops with reset and its
own tie cell, and the groups stand denser over the QR core, the job
sequencer, the configuration crossing and the ring node (Erzurum-EVD
specification, Spare cells). Every spare is named ``spare_*``. Its inputs
are tied low and its output is open, and a spare flop is held in reset, on
no clock tree and on no scan chain. The spares draw only leakage, and
nothing at the block's ports changes with them. Such a fix may change mcon,
met1 to met4 and the vias between them, and keeps met5 and via4, so the
block's met5 and its keep-outs stay as below. Release 1.3 used 12 inverters
and one buffer for the reset value of ROTATION_LIMIT, and 883 spares are
left; the specification's Spare cells section lists what each release used
and what is left where.

Power
-----

The block's supply pins are its met5 straps, 37 of ``VDD`` and 37 of ``VSS``.
Each strap is 3.2 um wide and runs east-west across the core from x 10.12 um
to x 3,052.56 um. The ``VDD`` straps are centred at y 51.68 um and every
40.8 um above it up to 1,520.48 um, and the ``VSS`` straps 20.4 um lower,
from 31.28 um to 1,500.08 um. Below them the block has met4 straps 1.6 um wide
every 27.14 um for each net, cut back at the macros, and met1 rails along
every row. The SRAM macros take ``vccd1`` and ``vssd1`` from the met5 straps
that cross them.

Join the chip's grid to both ends of every strap, at the west and east core
edges. The straps end 10.12 um inside the die edge, and the abstract
obstructs li1 to met4 up to the die edge, so bring the chip's connection in
on met5.

Sign-off analyses the static drop with ideal sources at those 74 strap ends
for each net and the power of the testbench's workload run at tt_025C_1v80.
In signoff-6 the block drew 150.1 mW, of which the eight macros took
104.6 mW, 13.1 mW each on average. That is the 10 mW a macro that the
requirements assume, which sign-off adds to each macro, and 3.07 mW a macro
of clock-pin energy from the macro's typical view, which charges every edge
of both clock pins. The macros' power comes from their typical view, so the
power and the drop are estimates. The activity comes from a simulation without cell
delays, which leaves out glitch power.

.. list-table:: Static drop, signoff-6 (estimate)
   :header-rows: 1

   * - Net
     - Worst drop
     - Share of 1.8 V
     - Left for the chip of the 3% limit
   * - ``VDD``
     - 6.98 mV, at queue bank 2
     - 0.39%
     - 47.02 mV (2.61%)
   * - ``VSS``
     - 6.82 mV, at vector bank 1
     - 0.38%
     - 47.18 mV (2.62%)

The drops of the levels add, so the chip's grid must deliver every strap end
within the share left, measured from the chip's supply pads to the strap
ends. A feed from the ends of one edge only was not analysed, and a strap fed
from one end drops about four times as much as one fed from both.

Met5 and keep-outs
------------------

Met5 over the block carries only the supply straps. The gap between a
``VDD`` and a ``VSS`` strap is 17.2 um, and you may route chip wires on met5
through it, parallel to the straps, at the kit's spacing from them. Nothing
may cross a strap on met5. The block draws no met5 fill, so met5 density over
the block is the chip's to meet. The block's sign-off configuration does not
check metal density.

Keep chip cells and wires on li1 to met4 out of the whole outline. The pins
are drawn on the die edge, and the chip's wires meet them from outside.

Views
-----

The abstract LEF (``views/evd.lef``) and the Liberty views at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (``views/evd_<corner>.lib``) are
committed under ``views/``. Releases 1.1 to 1.3 keep that abstract, and
their own Liberty views are in ``views/1.1/``, ``views/1.2/`` and
``views/1.3/``. ``make views`` rebuilds every view from the final routed
database into ``build/views/out/``, and ``make eco-views``, ``make
spares-views`` and ``make metal-views`` do the same for the later releases.
Each corner's view is written in a session of its own, because with several
corners loaded the fast view takes the slow corner's delays. Of these, the GDS, the
netlists and the SPEF of each corner are not committed, because make rebuilds
them from the checkout. How each view is made and what it leaves out are in
the Erzurum-EVD specification, Hand-off views.

.. list-table::
   :header-rows: 1

   * - View
     - Use
     - Committed
   * - Abstract LEF
     - Placement and routing of the top level
     - yes
   * - Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - Timing of the top level, one corner in each view
     - yes
   * - GDS
     - Merge at the top level
     - no
   * - Netlist, with and without physical cells
     - Simulation and LVS of the top level
     - no
   * - SPEF at each corner
     - Flat timing across the block boundary
     - no
   * - SDC of the ``func`` and ``shift`` modes, and ``common.sdc``
     - The block's own constraints, as signed off
     - copies of ``constraints/``

The mode files read the port budgets through the sign-off command's
``sdc.tcl``, so reading them as they are needs that command's installation.
The Liberty views hold no port budgets, uncertainty or derate, and you apply
these at the top. On route-7 the models read the input hold of some
``feed_in`` bits up to 6.2 ps better than flat timing, so keep at least 10 ps
of hold margin at the block's inputs when you time the top with them.

Estimates
---------

The SRAM macros have a typical timing view only, so every corner times them
at 25 C and 1.80 V. These figures rest on that view and are estimates:

* Every path that starts or ends at a macro pin. In route-7 the worst such
  setup path at ss_100C_1v60 is a read-data capture of vector bank 1
  (``dout1[3]``) with 3.666 ns of slack, and the worst such hold path at
  ss_100C_1v60 ends at the read enable (``csb1``) of queue bank 1 with
  0.474 ns in both modes.
* The arcs of the Liberty views that pass through a macro, and the
  insertion delay of the macro clock pins.

The worst setup slack of route-7 (0.568 ns at ss_100C_1v60), its worst hold
slack (0.099 ns at ff_n40C_1v95) and its hold slack at ss_100C_1v60
(0.398 ns, from ``ring_in_valid`` into the ring node) do not rest on that
view, and neither do the clock insertion delays above and the port paths.
The static drop takes each macro's power from the same typical view, at the
typical corner it describes.

Release 2.0
-----------

Release 2.0 is release 1.3's function in a smaller outline, with its own
abstract. The interfaces, clocks, port budgets, resets, scan, power rules and
views above hold for it. The figures of its own layout are given here, each
from run signoff-10 unless another run is named: at ss_100C_1v60 ``clk`` has a
latency of 4.148 ns, a skew of 0.416 ns and a port skew of 0.164 ns, with a
clock slew of 143.1 ps at the typical corner, and the static drop is 0.39%
(7.08 mV) at 154.0 mW.

The die is 2,685.48 um by 1,354.56 um (3,637,644 um2, 77.0% of release
1.0's), with its core of 2,665.24 um by 1,332.80 um inset by 10.12 um on the
west and east and by 10.88 um on the south and north, as before. The macro
rows stand at y 72.50 um and 879.80 um, and the middle column runs from x
1,089.7 um to 1,595.8 um. Place it unrotated, with the same neighbours on each
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span, release 2.0
     - Span, release 1.0
   * - West
     - 201
     - met3
     - y from 410.0 um to 939.8 um
     - y from 410.0 um to 1,133.0 um
   * - East
     - 128
     - met3
     - y from 410.0 um to 939.8 um
     - y from 410.0 um to 1,133.0 um
   * - North
     - 68
     - met2
     - x from 1,089.7 um to 1,596.2 um
     - x from 1,089.7 um to 1,973.4 um
   * - South
     - 58
     - met2
     - x from 1,089.7 um to 1,596.2 um
     - x from 1,089.7 um to 1,973.4 um

The order of the bits within each span follows release 2.0's placement, so
it differs from release 1.0's. The tables below were generated from release
2.0's final DEF by ``make compact-pin-tables``, and the views check holds the
abstract ``views/2.0/evd.lef`` to that DEF. Set them beside release 1.0's
tables above.

.. csv-table:: Ports of release 2.0, from its final DEF
   :file: 2.0/pin_groups.csv
   :header-rows: 1

.. csv-table:: Signal pins of release 2.0, from its final DEF
   :file: 2.0/pins.csv
   :header-rows: 1

The met5 straps keep release 1.x's width and pitch: 32 of ``VDD``, from y
51.68 um to 1,316.48 um, and 33 of ``VSS``, from y 31.28 um to 1,336.88 um,
each running from the core's west edge at x 10.12 um to its east edge at x
2,675.36 um. Join them to the chip's grid at both ends. The sign-off
configuration feeds each strap at x 11.0 um and 2,674.3 um. The keep-outs
are those of release 1.x over the new outline: no chip cells or wires on li1
to met4 over the block, and met5 only between the straps, parallel to them.

The abstract and the Liberty views of release 2.0 are in ``views/2.0/``, and
``make compact-views`` rebuilds them in ``build/compact/views/out/``, one
corner a session. Integrate release 2.0 with these views alone; release
1.x's abstract does not fit its outline.

Release 3.0
-----------

Release 3.0 is release 1.3's function with its memory clocks gated and its
logic power recovered, in release 1.0's outline. The interfaces, port
budgets, resets, scan, pins, straps, supply feeds and keep-outs above hold
for it unchanged. Its abstract ``views/3.0/evd.lef`` has release 1.0's size,
pins and obstructions, pin for pin (``make low-power-abstract``), so it
takes release 1.x's place in the chip's floorplan. Its antenna figures are
its own, because they describe the block's wires at each pin: read them from
``views/3.0/evd.lef`` for the chip's antenna check. Its Liberty views are in
``views/3.0/``, one corner a session, and the chip must be timed again with
them. The clock figures below come from run clocks-3, sign-off's clocks
check alone on the layout of record, built again from the release commit in
a clean clone, whose DEF and GDS equal the digests of ``releases/3.0.sha256``
(``ring_clk`` included, against the partial run pw36 that gave them first);
signoff-13 gives the same mean ``clk`` latency of 3.408 ns. The
power totals, the unit table and the port activity come from signoff-13
(``runs/signoff-13/``);
release 1.3's clock figures come from sign-off's clocks check on release
1.3's layout, and its power from run power-1.

Clocks of release 3.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean clock insertion delay, release 3.0 beside release 1.3
   :header-rows: 1

   * - Clock
     - Corner
     - Release 3.0 (ns)
     - Release 1.3 (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.408
     - 3.465
   * - ``clk``
     - tt_025C_1v80
     - 1.887
     - 1.918
   * - ``clk``
     - ff_n40C_1v95
     - 1.258
     - 1.282
   * - ``ring_clk``
     - ss_100C_1v60
     - 1.710
     - 2.758
   * - ``ring_clk``
     - tt_025C_1v80
     - 0.942
     - 1.495
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.633
     - 0.992

The mean ``clk`` latency lies 0.057 ns below release 1.3's at ss_100C_1v60,
within 0.10 ns, so a chip tree balanced to release 1.3 needs no change for
``clk``. The spread of the ``clk`` tree at the slow corner is 0.499 ns
(release 1.3: 0.297 ns) and the port registers lie within 0.236 ns of the
mean (release 1.3: 0.157 ns). ``ring_clk`` reaches the block's registers
1.05 ns earlier than in release 1.3 at ss_100C_1v60, because its new tree is
shallower. Balance the chip's ``ring_clk`` tree to release 3.0's figures: a
ring neighbour balanced to release 1.3 sees the block's ring registers
clocked 1.05 ns early, which the ring's budgets of 16 ns of the 40 ns period
absorb, but which the chip's hold analysis must include.

Each SRAM clock pin is now driven by a clock gate inside the block, which
stands where release 1.x's ``clkbuf_16`` stood, beside a leaf buffer of the
``clk`` tree. Where that leaf buffer is near the pin, the macro is clocked
with the registers at its port; where it is far, a ``clkbuf_16`` behind the
gate drives the wire, and the macro is clocked up to 0.5 ns later. The
Liberty views carry the result.

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

The block draws 123.92 mW on the workload at tt_025C_1v80 (signoff-13; release 1.3:
150.21 mW), against the low-power version's goal of 130 mW, and its macros
84.09 mW (release 1.3: 104.64 mW) against 90 mW. Both figures hold the
requirements' assumed 10 mW a macro, 80 mW in all, which sign-off adds to
each macro's typical view. The views' own clock-pin energy fell from 3.07 mW
a macro to 0.20 to 0.84 mW, by the macro's activity.

.. list-table:: Power by unit and kind at tt_025C_1v80 (mW), release 3.0 (signoff-13, the layout of record) and release 1.3 (power-1)
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - Macros
     - Total, 3.0
     - Total, 1.3
   * - Householder engine
     - 2.796
     - 6.973
     - 5.907
     - 
     - 15.675
     - 14.695
   * - Feed-through
     - 0.113
     - 1.379
     - 5.997
     - 
     - 7.490
     - 7.106
   * - Vector store
     - 0.325
     - 0.356
     - 0.782
     - 3.243
     - 4.707
     - 15.201
   * - Rotation pipeline
     - 0.296
     - 0.645
     - 1.387
     - 
     - 2.329
     - 5.000
   * - QR core
     - 0.525
     - 1.022
     - 0.585
     - 
     - 2.132
     - 2.077
   * - Matrix queue
     - 0.162
     - 0.301
     - 0.268
     - 0.847
     - 1.578
     - 14.548
   * - Other units
     - 0.963
     - 3.309
     - 0.669
     - 
     - 4.942
     - 5.126
   * - Shared clock tree
     - 5.070
     - 
     - 
     - 
     - 5.070
     - 6.454
   * - Assumed macro power
     - 
     - 
     - 
     - 80.000
     - 80.000
     - 80.000
   * - Total
     - 10.249
     - 13.987
     - 15.595
     - 84.091
     - 123.922
     - 150.208

.. list-table:: Memory port activity on the workload, share of ``clk`` cycles (signoff-13)
   :header-rows: 1

   * - Macro
     - Port 0 (write) selected
     - Port 0 clock edges
     - Port 1 (read) selected
     - Port 1 clock edges
   * - Queue bank 0
     - 2.5%
     - 5.1%
     - 3.8%
     - 7.5%
   * - Queue bank 1
     - 2.7%
     - 5.4%
     - 3.9%
     - 7.9%
   * - Queue bank 2
     - 2.7%
     - 5.5%
     - 4.0%
     - 8.0%
   * - Queue bank 3
     - 2.7%
     - 5.4%
     - 3.9%
     - 7.8%
   * - Vector bank 0
     - 14.3%
     - 20.0%
     - 19.1%
     - 30.3%
   * - Vector bank 1
     - 15.0%
     - 21.3%
     - 20.4%
     - 32.7%
   * - Vector bank 2
     - 14.3%
     - 19.8%
     - 19.0%
     - 29.9%
   * - Vector bank 3
     - 15.0%
     - 21.3%
     - 20.4%
     - 32.8%

In release 1.3 every clock pin took an edge in every cycle. The selects are
the same in both releases; the clock edges of release 3.0 are the selected
cycles, one closing edge after each burst, and the edges of reset.

Release 4.0
-----------

Release 4.0 is release 3.0's function at 100 MHz: ``clk`` at 10.0 ns,
``ring_clk`` at 40 ns, in release 1.0's outline. Its abstract
``views/4.0/evd.lef`` has release 1.0's size, pins and obstructions, pin for
pin (``make fast-abstract``), so it takes release 1.x's place in the chip's
floorplan, with antenna figures of its own wires. Retime the chip with the
Liberty views in ``views/4.0/``, one corner a session, and balance its tree
to the latencies below. The port budgets are the requirements' figures in
nanoseconds, unchanged: 5.0 ns for ``cov_``, 6.25 ns for ``res_``, 6.0 ns
on each side of the feed-through and 16 ns for ``ring_``, counted from the
mean clock arrival, and the block meets them at 10 ns with the setup slack
below. The main domain enters and leaves reset one ``clk`` cycle later
than in release 3.0 (interface, Resets). The figures come from signoff-14.

Clocks of release 4.0
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mean clock insertion delay, release 4.0 beside release 3.0
   :header-rows: 1

   * - Clock
     - Corner
     - Release 4.0 (ns)
     - Release 3.0 (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.393
     - 3.408
   * - ``clk``
     - tt_025C_1v80
     - 1.870
     - 1.887
   * - ``clk``
     - ff_n40C_1v95
     - 1.243
     - 1.258
   * - ``ring_clk``
     - ss_100C_1v60
     - 1.817
     - 1.710
   * - ``ring_clk``
     - tt_025C_1v80
     - 0.995
     - 0.942
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.661
     - 0.633

The mean ``clk`` latency at ss_100C_1v60 is 3.393 ns, -0.015 ns from
release 3.0's; ``ring_clk`` reaches its registers +0.107 ns from release 3.0's.
The spread of the ``clk`` tree at the slow corner is 0.417 ns and
the port registers lie within 0.188 ns of the mean. The 100 MHz
part builds its own chip tree, so no latency bound applies: balance it to
these figures. Setup slack is +0.392 ns at ss_100C_1v60 and
hold slack +0.070 ns at ff_n40C_1v95 in ``func``.

Power of release 4.0
~~~~~~~~~~~~~~~~~~~~

The block draws 137.06 mW on the workload at tt_025C_1v80 with ``clk`` at
10 ns, against release 3.0's 123.92 mW at 12.5 ns; its macros 85.09 mW, of
which 80 mW is the requirements' assumed 10 mW a macro. No power goal
applies to release 4.0. Size the chip's supply for it.

.. list-table:: Power by unit at tt_025C_1v80 (mW), release 4.0 (signoff-14) and release 3.0 (signoff-13)
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - Macros
     - Total, 4.0
     - Total, 3.0
   * - Householder engine
     - 3.500
     - 8.739
     - 7.861
     - 
     - 20.100
     - 15.675
   * - Feed-through
     - 0.221
     - 1.541
     - 7.539
     - 
     - 9.301
     - 7.490
   * - Vector store
     - 0.374
     - 0.435
     - 0.955
     - 4.040
     - 5.804
     - 4.707
   * - Rotation pipeline
     - 0.378
     - 0.808
     - 2.471
     - 
     - 3.657
     - 2.329
   * - QR core
     - 0.540
     - 1.287
     - 0.938
     - 
     - 2.765
     - 2.132
   * - Matrix queue
     - 0.422
     - 0.376
     - 0.350
     - 1.050
     - 2.197
     - 1.578
   * - Other units
     - 0.911
     - 4.163
     - 0.980
     - 
     - 6.054
     - 4.942
   * - Shared clock tree
     - 7.185
     - 
     - 
     - 
     - 7.185
     - 5.070
   * - Assumed macro power
     - 
     - 
     - 
     - 80.000
     - 80.000
     - 80.000
   * - Total
     - 13.529
     - 17.349
     - 21.095
     - 85.089
     - 137.062
     - 123.922

The memory ports' activity is release 3.0's to within 0.001 edges a cycle,
because the schedule is unchanged (``runs/signoff-14/macro_ports.rst``). Against release 3.0 the
registers' power rose by 24% and the logic's by 35%, where the clock
alone gives 25%; the logic also holds the cells that repair upsized for
10 ns. The 14 reset-release flops draw 0.004 mW each.


Release 4.1
-----------

Release 4.1 is release 4.0 with the receiver change of ``eco/accept.patch``:
a frame start taken in the cycle in which a copy with ACCEPT at 0 arrives
now gives its result (interface, Requests that meet). Ports, pins, budgets,
resets and every latency at the ports are release 4.0's. It was laid out
again, so its abstract ``views/4.1/evd.lef`` has release 1.0's size, pins and
obstructions, pin for pin (``make accept-abstract``), with antenna figures
of its own wires, and its Liberty views in ``views/4.1/`` replace release
4.0's. Retime the chip with them, one corner a session, and balance its tree
to the latencies below. The figures come from signoff-15.

.. list-table:: Mean clock insertion delay, release 4.1 beside release 4.0
   :header-rows: 1

   * - Clock
     - Corner
     - Release 4.1 (ns)
     - Release 4.0 (ns)
   * - ``clk``
     - ss_100C_1v60
     - 3.636
     - 3.393
   * - ``clk``
     - tt_025C_1v80
     - 2.007
     - 1.870
   * - ``clk``
     - ff_n40C_1v95
     - 1.331
     - 1.243
   * - ``ring_clk``
     - ss_100C_1v60
     - 2.132
     - 1.817
   * - ``ring_clk``
     - tt_025C_1v80
     - 1.177
     - 0.995
   * - ``ring_clk``
     - ff_n40C_1v95
     - 0.790
     - 0.661

The ``clk`` tree is 0.24 ns longer at the slow corner than release 4.0's,
built with the same settings, because the tree builder formed fewer and
larger leaf clusters (run accept-2). The spread of the ``clk`` tree at the
slow corner is 0.421 ns and the port registers lie within 0.218 ns of the
mean. Setup slack is +0.575 ns at ss_100C_1v60 and hold slack +0.054 ns at
ff_n40C_1v95 in ``func``.

The block draws 136.04 mW on the workload at tt_025C_1v80 with ``clk`` at
10 ns, its macros 85.09 mW, of which 80 mW is the requirements' assumed
10 mW a macro. The breakdown by unit and kind is in
``runs/signoff-15/power_breakdown.rst``, and the memory ports' activity in
``runs/signoff-15/macro_ports.rst``.

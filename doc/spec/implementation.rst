Implementation
--------------

Erzurum-EVD is hardened as one flat block in sky130hd. The netlist is
synthesized at the slow corner, and the layout is built by
OpenROAD-flow-scripts with the project's own hooks in ``flow/``. Every stage is
a make target, and each one is rebuilt when the contents of its inputs change.
``tools/README.rst`` says which program runs each step.

Flow
~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
     - Result in ``build/flow``
   * - ``make kit``
     - Cell lists and run-time copies of the macro's views, from the installed kit
     - ``kit/``
   * - ``make synth``
     - Netlist at ss_100C_1v60 with the macro's view read last
     - ``synth/evd.v``
   * - ``make floorplan``
     - Outline, macro rows, pins, scan flop swap, taps and power grid
     - ``layout/results/.../2_floorplan.odb``
   * - ``make place``
     - Global placement, scan stitching, repair and detailed placement
     - ``layout/results/.../3_6_place_repair_timing.odb`` and ``3_6_place.def``
   * - ``make cts``
     - Clock trees, macro clock buffers, repair of setup and hold at both corners
     - ``layout/results/.../4_cts.odb``
   * - ``make route``
     - Global route with antenna repair, detailed route, filler cells
     - ``layout/results/.../5_3_fillcell.odb``
   * - ``make eco``
     - Extraction at both corners, and a repair only where something is violated
     - ``layout/results/.../5_route.odb`` and ``eco/report.txt``
   * - ``make final``
     - Metal fill, extraction and the final reports
     - ``layout/results/.../6_final.def``
   * - ``make gds``
     - The layout streamed with the cells' and macros' GDS
     - ``layout/results/.../6_final.gds``
   * - ``make signoff``
     - Everything above, the project's checks and a whole sign-off run
     - ``build/signoff/evd``
   * - ``make ci-flow``
     - The checks of the placed design (see Checks)
     -
   * - ``make picture``, ``make rc-correlation``, ``make stage-margins``
     - The layout picture and the two measured results (see Results)
     - ``doc/layout.png``, ``runs/rc.csv``, ``runs/stage_margins.csv``

A stage keeps a key in ``build/flow/keys``, which is the sum of the contents of
its inputs and of the key of the stage before it. The key file is rewritten only
when that sum changes, so you can touch a file without rebuilding anything, and
you rebuild the whole chain from a clean checkout with ``make gds``. Give
``LANES=2`` or ``LANES=3`` to build another lane count, and ``BUILD=build/NAME``
to build into a folder of your own.

The technology set-up only removes from the kit. ``flow/platform.tcl`` reads
the slow Liberty and writes these lists and copies:

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - Barred cells
     - The probe and low-power-flow cells, kept out of every step
   * - Clock tree cells
     - ``clkbuf`` and ``clkinv``, the only cells the tree builder may use
   * - Hold cells
     - ``dlygate``, ``dlymetal`` and ``clkdlybuf``, kept for hold repair alone
   * - Scan, enable and clock gate lists
     - Kept out of synthesis, so that every register maps to a plain flop with a scan twin
   * - Macro LEF copy
     - Adds ``ANTENNAGATEAREA 0.06`` to each of the 57 input pins, which the kit's LEF leaves out
   * - Macro Liberty copy
     - Drops the 0.04 ns slew limit of the address and mask pins
   * - Fill rules copy
     - Drops met5 from the platform's metal fill rules
   * - Layer map copy
     - Sends each metal's fill to the kit's fill layer when the layout is streamed

Synthesis keeps every register of the RTL under its own name and polarity
(register policy ``keep``, kept registers and same polarity), because sign-off
pairs the registers of the netlist with those of the RTL. The clock gates that
the RTL instantiates stay, and none are inferred. The wire estimate comes from
the technology and cell LEF.

Floorplan
~~~~~~~~~

The core is a 2:1 rectangle, long east-west, frozen at RTL freeze so that the
synthesized cells and the eight macros fill 46% of it. ``flow/floorplan.tcl``
holds it as 6,614 sites by 559 rows. The outline was derived from the one-lane
synthesis of RTL commit d23bf99 (60,279 cells and 11,660 registers) and frozen
with the RTL at commit 69f7bd2. The RTL of record is commit 915df17, which
differs from 69f7bd2 only in reading and writing every register file by an
index that stays inside it. Its synthesis has 60,474 cells and 603,830 um2 of
cell area, 0.1% more than the outline was derived from. Each macro is 479.78
um by 397.5 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area
     - Sum over the synthesized netlist
     - 603,302 um2
   * - Macro area
     - 8 x 190,713 um2
     - 1,525,700 um2
   * - Core area at 46%
     - (603,302 + 1,525,700) um2 / 0.46
     - 4,628,265 um2
   * - Core width and height
     - sqrt(2 x 4,628,265 um2), and half of it
     - 3,042.5 um by 1,521.2 um
   * - Frozen core
     - 6,614 sites of 0.46 um by 559 rows of 2.72 um
     - 3,042.44 um by 1,520.48 um, 46.02% full
   * - Macro rows
     - Queue row at y 72.50 um and vector row at y 1,073.00 um, each 60 um or more from the core edge
     - 603.0 um between the rows
   * - Central band
     - 603.0 um less the two inner channels of 60 um
     - 483.0 um of cells
   * - Macro columns and side channels
     - 4 x (479.78 + 60) um
     - 2,159.1 um
   * - Middle column
     - 3,042.44 um less 2,159.1 um
     - 883.3 um
   * - Die margin
     - 22 sites across, 4 rows up and down
     - 10.12 um and 10.88 um

The floorplan check holds the synthesized area to the frozen outline, so a later
RTL change that moves the area by more than about 1% of the core fails CI until
the outline is derived again.

The matrix queue is the south row and the vector store the north row, two banks
on each side of the middle column. Queue banks stand in R0 and vector banks in
MX, so that every bank's read port (``dout1``, ``clk1``) faces the central band
and no macro is rotated. Every macro edge faces a channel of at least 60 um, to
the core edge or to its neighbour, and none lies on the core boundary. Each top
edge is moved up or down to 0.8 um above a multiple of 6.9 um, where the router
reached the pins of a macro row cleanly. Rows are cut 5 um back from every
macro, which keeps cells off the macro's supply ring and pins.

``flow/macros.tcl`` finds the banks by their store's name and places them. It
also fences the two feed-through stages, found from their ports, into columns
40 um wide across the band, stage 1 at one third of the core width and stage 2
at two thirds. Each stage then has about a third of the width to cross in its
cycle.

Pins
~~~~

``flow/pins.tcl`` places every port on the edge of its interface and refuses a
port that no interface claims. Horizontal pins are on met3 and vertical pins on
met2, two tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
   * - West
     - ``cov_*``, ``feed_in``
     - 201
     - The band, widened by two channels each way
   * - East
     - ``feed_out``
     - 128
     - As on the west edge
   * - North
     - ``res_*``
     - 68
     - Over the middle column
   * - South
     - ``ring_*``, clocks, resets, ``scan_*``, ``test_mode``
     - 58
     - Under the middle column

Power grid
~~~~~~~~~~

``flow/power_grid.tcl`` builds the grid of the block:

* met1 rails, 0.48 um wide, along every row.
* met4 straps upright, 1.6 um wide every 27.14 um for each net, cut back at
  the macros.
* met5 straps level, 3.2 um wide every 40.8 um for each net. They cross the
  macros, join each macro's met4 supply ring (``vccd1``, ``vssd1``) by vias,
  and end at the west and east core edges, where the chip's grid joins them.

Met5 carries nothing else, and signals route on met1 to met4. The met5 straps
are the block's supply pins.

The static drop limit is 3% of 1.8 V, or 54 mV, on each rail at tt_025C_1v80
with 10 mW in each macro. The estimate below takes the logic at 50 mW until the
workload gives its power, so each rail carries about (80 + 50) mW / 1.8 V =
72 mA. The block has about 35 straps of each net on 1,447 um. A strap of
length L fed at both ends, with its current I spread along it, drops I R / 8 at
its middle, where R = 0.0285 ohm x 2,894 um / 3.2 um = 25.8 ohm. With 2.1 mA a
strap, the middle of the block sits 6.7 mV below the edges. The met4 straps and
met1 rails add well under 1 mV, since each piece carries the current of one
27 um stretch. The block therefore needs about a quarter of its limit, and the
rest stays for the chip, whose drop adds to it. Sign-off measures the drop with
its sources at the west and east ends of the met5 straps.

Clock tree
~~~~~~~~~~

``make cts`` builds one tree for ``clk`` and one for ``ring_clk`` from the
placement after its repair, with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``
alone and a skew bound of 0.2 ns. The tree passes through the ``sdlclkp``
clock gates, and each gated branch gets a subtree of its own. The smaller
clock buffers are left out because the tree builder padded short branches
with chains of them, which cost a level and about 0.6 ns of latency at the
slow corner (run cts-2). From the south pin one ``clkbuf_16`` net runs to the
middle of the die, where the tree first branches, and eight or nine levels
follow, each of about 0.4 ns at ss_100C_1v60. ``make clock-report`` reads the
routed tree level by level (``flow/clock_reading.tcl``).

The tree builder would give the sixteen macro clock pins a tree of their own,
clocked far from the registers at their ports. ``flow/clock_tree.tcl``
therefore takes the pins off the clock net before the tree is built.
``flow/clock_tree_repair.tcl`` then gives each pin a ``clkbuf_16`` of its own.
The buffer stands beside the leaf buffer of the ``clk`` tree nearest the pin,
with no clock gate above it, shares that leaf buffer's input and drives the
macro pin alone. The macro is then clocked with the registers of the tree, and
no clock net gains more than one pin. Two earlier forms failed. A leaf net hung
straight onto a macro pin ran up to 1.5 mm and gave the pin a 1.2 ns slew
(``runs/cts-1.rst``). A copy of the leaf buffer placed at the pin stretched the
net above it, which then broke the 0.75 ns slew limit at 19 pins
(``runs/signoff-1.rst``).

Port budgets count from the mean clock arrival, so the hook sets
``::clock_tree_built`` and reads ``flow/flow.sdc`` again before any repair. The
repair then works at the slow and fast corners together. Setup is repaired
first. Hold is repaired next with the delay cells alone, which the cell lists
keep for this step, and a hold margin of 0.05 ns. The plain buffers are kept
out of that step, because the repair otherwise chose them over the delay
cells. ``scan_en`` keeps the buffer
tree that the repair after placement built for it, and the floorplan check
holds its widest net to 64 pins.

The project gives the tree builder its options in ``CTS_ARGS``, which replaces
the stock ones. ``flow/clock_tree.tcl`` therefore adds the sink clustering and
the buffering of long clock wires back, because without them signoff-1 found
19 clock pins over the 0.75 ns slew limit. ``repair_clock_nets`` runs again
once the macro clock buffers stand.

``flow/clock_report.tcl`` measures the trees with the timer. For each clock and
corner it gives the least, mean and most latency at the register clock pins,
the registers on port paths that lie furthest from the mean, and each macro
clock pin against the registers at its port, which it finds through the
timer's graph up to twelve cells deep. It writes
``reports/.../4_cts_clock.txt`` after the tree and again after the repair.

Routing
~~~~~~~

Signals route on met1 to met4 and clocks on met3 and met4.
``flow/global_route.tcl`` holds back 45% of met1, 35% of met2 and 10% of met3
and met4 from global routing, where the pins and rails crowd the lower layers.
The placer keeps the lighter setting of ``flow/fastroute.tcl``, because it
spreads the cells by the same figures. ``flow/global_route_repair.tcl``
replaces the stock repair after global route. It repairs design rules and setup
at both corners on the global routes, then hold with the delay cells alone
(``flow/hold_repair.tcl``, as after the tree), routes the changed nets again
and repairs antennas with a 30% margin on the ratio. The macro LEF's antenna gate
areas make the router protect the nets into the macros. Detailed routing
repairs any antenna left, at most twice, and filler cells close the rows.

``make final`` adds metal fill on met1 to met4 from a copy of the platform's
fill rules without met5, which carries the power straps and is otherwise left
to the chip. ``make gds`` streams the layout with a copy of the platform's
layer map that sends each metal's fill to the kit's fill layer (datatype 28 of
its mask layer), and ``flow/flatten_fill.py`` moves the fill into the top cell.
Both copies are made by ``flow/platform.tcl``. The platform's own settings
replace the design's for these two files, so the Makefile passes them on the
command line.

ECO
~~~

The ECO stage stands between ``make route`` and ``make final``, so
``make gds`` and ``make signoff`` run it as well. You can also run it alone
with ``make eco``. Its key covers the key of the route stage,
``flow/eco.tcl``, ``flow/views.tcl`` and ``tools/eco.mk``, and the router runs
it on two threads.

The stage writes the DEF of ``5_3_fillcell.odb`` and extracts it with OpenRCX
in the same way as the hand-off views: the maximum rules at ss_100C_1v60 and
the minimum rules at ff_n40C_1v95. The router reads the routed database with
each SPEF under its corner (``read_spef -corner``) and reports the worst setup
and hold slack at each corner. It also counts the violations below:

* setup and hold endpoints with negative slack,
* pins over their slew, capacitance or fanout limit,
* nets that break an antenna rule.

When nothing is violated, nothing is changed. The stage copies the routed
database unchanged to ``5_route.odb``, which ``make final`` reads, and the
report says so. This is the normal case on the layout of record.

When something is violated, ``flow/eco.tcl`` repairs it on the extracted
wires:

1. It removes the filler cells and opens an incremental global route.
2. It runs ``repair_design`` if a limit is broken, ``repair_timing -setup`` if
   setup fails, and ``repair_timing -hold`` with the delay cells alone if hold
   fails, as after the clock tree. The router's own options in
   ``tools/eco.mk`` keep the other cells in place and the logic as it is, and
   keep hold repair to the endpoints that fail.
3. Every cell that stays with its master is set ``LOCKED`` around
   ``detailed_placement``, so that only new and resized cells are legalized.
   The cells are set ``PLACED`` again after it.
4. It deletes the wires of every net whose pins changed or whose cells
   moved, closes the incremental global route, repairs antennas if the block
   had any, and runs ``detailed_route``, which routes the nets without wires
   and keeps the rest. If antennas are found then, ``repair_antennas`` and
   ``detailed_route`` run once more.
5. It fills the rows, joins the supplies of the new cells with
   ``global_connect`` and writes ``5_route.odb``.

The report then lists every cell added, resized, removed or moved, the
count of nets whose wires changed and the router's violations. The stage
extracts the repaired database again and checks it in the same way, with the
rule check of the router (``drt::check_drc``) and a check for open nets
added. The slack before and after the change therefore come from the same
extraction. The report ends with "nothing is violated" or with the count of
what remains. The stage does not stop on a violation that remains, so that
the layout still reaches sign-off, which judges it.

.. list-table::
   :header-rows: 1

   * - Result in ``build/flow/eco``
     - Content
   * - ``report.txt``
     - The report lines of the stage
   * - ``before/``
     - DEF, SPEF of both corners, logs, and the path, limit and antenna reports of the routed database
   * - ``after/``
     - The same for the repaired database, written only when the stage changed it

``make eco-case`` shows that the stage clears a violation, on a copy in
``build/flow/eco_case``. ``tests/cases/eco_hold_cell.tcl`` takes out the delay
cell whose own delay most exceeds the hold slack through it, joins its loads
to its input net, routes that net again and writes ``planted.odb``. The stage
then runs on that copy. The target fails unless the report before the repair
shows a failing hold endpoint and the check after it finds nothing violated.
With ``HOLD_SLACK_MARGIN=-1`` on the command line the repair adds nothing, and
the target fails.

Functional ECO
^^^^^^^^^^^^^^

A functional ECO changes what the block does after the RTL freeze. The frozen
RTL, testbench and scripts stay as they are, so that make still rebuilds the
frozen layout in ``build/flow``, and the change is taken on its routed
database in ``build/eco``. Release 1.1 took the first one, which adds the
register ROTATION_LIMIT (``eco/rotation_limit.patch``). The steps are make
targets, and each one reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``make eco-source``
     - Copies ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` to
       ``build/eco/src``, applies every patch in ``eco/`` in name order and
       writes ``build/eco/design.json``, whose paths point at the copy
       (``flow/eco_design.py``)
   * - ``make eco-synth``
     - Synthesizes the copy with the settings of ``make synth`` into
       ``build/eco/synth``
   * - ``make eco-patch``
     - Copies the changed cones into the frozen ``5_route.odb``, places the
       new cells and routes the touched nets (``flow/eco_cones.py``,
       ``flow/eco_patch.tcl``)
   * - ``make eco-repair``
     - Runs the ECO stage on the result in up to three rounds, as ``make eco``
       does once for the frozen layout
   * - ``make eco-final``, ``make eco-gds``
     - Fill, final database and GDS, as ``make final`` and ``make gds``

``flow/eco_cones.py`` reads the new netlist, the DEF of the frozen routed
database and the cells' Liberty functions. It gives every net of both
designs a signature, the values it takes over 32,768 random vectors of the
register outputs, clock-gate outputs, macro outputs and input ports, which
are matched by name. A quarter of the vectors draw each bit at even odds,
and the rest at odds of 1 in 4, 1 in 16 and 1 in 256 either way, because a
comparison against a small constant, such as the QR core's deflation test, is
almost never true at even odds. A register, clock gate, macro input or output port
has changed where its input net signs differently in the two designs, or
where a new register reaches it through logic, and a register that only the
new netlist has is new.

The cone of each changed or new input is copied from the new netlist back to
the registers, clock gates, macros and ports. There it joins the routed
block at the nearest net that carries the same source through buffers and
pairs of inverters, never at a port's own net where a buffered one exists. A
net of at most six sources also joins where the routed block has a net of the
same sources with the same signature and the vectors hold every combination
of those sources, which makes the signatures a proof. This keeps, for
example, the reset that test mode selects from being copied. A first version
also joined at any gate output of equal signature. Its cones of the QR
core's block registers met nets that differ only when a deflation test is
true, and the gate-level testbench and the equivalence checks failed on them
(run eco-2). Every cell of the routed block that drives nothing afterwards is
removed, and so on back through its inputs.

New flops are placed as their scan twins. The script estimates each new
cell's place from the cells it connects to and draws a new flop towards the
registers of its own clock tree. ``flow/eco_patch.tcl`` then legalizes the
new cells alone with every other cell locked, so no cell of the frozen layout
moves. Each new flop takes the clock leaf whose registers stand nearest, up
to three new flops a leaf. Where every leaf of a tree is that full, as on the
gated trees of one or two leaves, new flops go to a new leaf buffer of the
same cell beside the nearest leaf's buffer, driven from the same net, at
most eight a buffer. Each new flop takes ``scan_en`` from the nearest net of
its tree and is stitched into the chain of its clock after the nearest flop
of that chain, and the script writes the new chain report for the scan
check. The patch runs inside an incremental global route, the wires of every
net whose pins changed are deleted, the detailed router routes them again,
and the rows are filled again. The frozen ECO stage then repairs the block in
up to three rounds, each on a new extraction, and a round with nothing to
repair passes the database on.

``signoff/evd-eco.toml`` signs the ECO off. It includes the same limits file
as ``signoff/evd.toml`` and repeats its modes, ports, macro, scan, crossing
and power tables. Its design file and ``[files]`` name the patched copy, the
ECO's netlist and its layout. Its ``[frozen]`` table compares the ECO's final
DEF with the frozen one and keeps the ports, pin shapes and order, outline,
the place of every cell that stays, the clock tree and the met5 straps. The
filler cells, the removed cells and the new flops are listed under ``except``
with their reason. Its own goal holds ``bench_capped_cycles_per_matrix`` to
12,000 cycles, and its ``[[rebuilt]]`` entries hold the ECO's abstract equal
to release 1.0's and its timing models to ``views/1.1/``.

Release 1.0 has no spare cells, so new cells take free sites near their
loads, which makes the ECO of release 1.1 a change of all layers. Release 1.2
adds spare cells for the next change (see Spare cells).

Release 1.2
^^^^^^^^^^^

Release 1.2 is release 1.1's function on a new all-layer base. It is built
from release 1.1's routed database in ``build/spares``, in the same way as
the ECO, and no cell of release 1.0 moves.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``make spares-tune``
     - Extracts release 1.1's routed block, and sizes the gates and buffers
       that release 1.1 added for a setup margin of 0.6 ns at ss_100C_1v60,
       with every other cell held (``flow/eco_tune.tcl``)
   * - ``make spares-insert``
     - Puts the spare groups into free sites, routes their ties and fills
       the rows again (``flow/spares.tcl``)
   * - ``make spares-repair``
     - Runs the frozen ECO stage once on a new extraction, and checks the
       result
   * - ``make spares-final``, ``make spares-gds``
     - Fill, final database and GDS, as ``make final`` and ``make gds``

The cells that release 1.1 added are the cells of its routed database that
release 1.0's has not. ``flow/eco_tune.tcl`` marks every other cell, release
1.1's new flops and clock buffers, and every net without a pin on a free cell
``dont_touch``, runs setup repair with cell moves off, buffers any net whose
slew the larger cells broke, and legalizes only the resized and new cells.
The marks are taken off again before the database is written.

``signoff/evd-spares.toml`` signs release 1.2 off. It names release 1.1's
patched sources and netlist, since the function is the same, and release
1.2's layout. Its ``[frozen]`` table compares the final DEF with release
1.1's and keeps the ports, pin shapes and order, outline, the place of every
cell, the clock tree and the met5 straps, and its ``[[rebuilt]]`` entries
hold the abstract equal to release 1.0's and the timing models to
``views/1.2/``.

Release 1.3
^^^^^^^^^^^

Release 1.3 gives ROTATION_LIMIT a reset value of 321 (see the Erzurum-EVD
interface, Rotation limit) after the base masks of release 1.2 are
released. It is built in ``build/metal`` from release 1.2's routed database
by a change of met1 to met4 and their cuts alone, with release 1.2's spare
cells, and its RTL is release 1.1's with ``eco/rotation_limit_reset.patch``
on top.

A flop cannot change its reset value in metal, and every spare flop is a
``sdfrtp_1``, which resets to 0. 321 (0x141) and 512 (0x200) differ in bits
0, 6, 8 and 9, so the change needs either those bits stored inverted or a
flag flop that records the first write and a multiplexer that gives 321
until then. Release 1.3 stores them inverted, in the ring register and in
the main domain's configuration copy. Their flops keep their cells and their
reset value of 512 (``sdfrtp_1`` for bits 0, 6 and 8, ``sdfstp_1`` for bit
9), which now means 321. Inverters complete the change in three places:

* in the write data of the ring register's hold multiplexer,
* between the ring register and the read multiplexer,
* between the configuration copy and the job sequencer's copy at matrix
  start, which holds the limit true for the QR core.

The held word of the crossing and the scan path carry the stored form
unchanged. The flag would need a spare flop in each clock domain, joined to
a clock leaf, a reset and a scan chain, and four multiplexers for each of
the two registers. The inversion needs twelve inverters, of which every
spare group holds two, changes no clock, reset or scan connection, and
leaves the clock tree as it is. The RTL has the netlist's structure: the
registers keep their names and reset values and hold the value XOR
``ROTATION_LIMIT_INVERTED`` (0x0341), so the equivalence proofs pair them
one for one.

.. list-table::
   :header-rows: 1

   * - Target
     - Step
   * - ``make metal-source``, ``make metal-synth``
     - Applies release 1.1's patch and release 1.3's to a copy of the
       sources in ``build/metal/src`` and synthesizes it, for the
       equivalence proofs
   * - ``make metal-edit``
     - Cuts spares from their ties, joins them into the nets, and routes the
       touched nets on met1 to met4 (``flow/metal.tcl``)
   * - ``make metal-check``
     - Extracts the changed block and checks timing, limits, routing and
       antennas with the frozen ECO stage, which passes the database on
       unchanged
   * - ``make metal-final``, ``make metal-gds``
     - Metal fill, final database and GDS, as ``make final`` and ``make gds``

``flow/metal.tcl`` lists each pin that takes an inverted net, and the one
pin that takes its net through a spare buffer. For each pin it takes the
free spare of the kind needed that gives the shortest path from the net's
driver through the spare to the pin, cuts the spare's input from its tie
net, and joins the input to the net and the output to the pin. It then
deletes the wires of the nets whose pins changed and routes them again,
incrementally and on met1 to met4 alone. The step stops if a cell was
added, removed, resized or moved, or a supply net changed. Timing and hold
may be repaired only with spares and by routing, so no repair runs.

The first route left one pin over the slew limit, because the new wires
beside it raised its coupling (see the run record of release 1.3). A spare
``buf_4`` now drives that pin, and the check after it found nothing
violated. The filler cells stay as release 1.2 has them. The finishing step
writes the metal fill of met1 to met4 again, as for every release, so it
differs from release 1.2's only beside the changed wires: 73 fill shapes of
met2, 37 of met3 and 95 of met4, all within x = 1,782 to 1,879 um and
y = 496 to 711 um, and none of met1.

.. list-table::
   :header-rows: 1

   * - Bit
     - Place
     - Pin
     - Spare
     - At (um)
     - From driver (um)
     - To pin (um)
   * - 0
     - Write
     - ``eco_cell_53/A1``
     - ``spare_12_inv_2_0``
     - 1818.4, 495.0
     - 65.8
     - 47.0
   * - 6
     - Write
     - ``eco_cell_58/B2``
     - ``spare_05_inv_2_0``
     - 1811.0, 291.0
     - 295.4
     - 195.1
   * - 8
     - Write
     - ``eco_cell_60/B2``
     - ``spare_12_inv_2_1``
     - 1821.6, 500.5
     - 47.3
     - 51.2
   * - 9
     - Write
     - ``eco_cell_410/B1``
     - ``spare_05_inv_2_1``
     - 1812.9, 304.6
     - 301.0
     - 173.2
   * - 0
     - Read
     - ``eco_cell_117/B2``
     - ``spare_11_inv_2_0``
     - 1780.7, 503.2
     - 56.9
     - 68.0
   * - 6
     - Read
     - ``eco_cell_160/B2``
     - ``spare_11_inv_2_1``
     - 1789.9, 492.3
     - 40.0
     - 75.5
   * - 8
     - Read
     - ``eco_cell_254/B2``
     - ``spare_13_inv_2_0``
     - 1857.9, 508.6
     - 54.5
     - 122.5
   * - 9
     - Read
     - ``eco_cell_170/B2``
     - ``spare_22_inv_2_0``
     - 1788.9, 625.6
     - 138.4
     - 44.8
   * - 0
     - Copy
     - ``u_job_sequencer.rotation_limit[0]`` D
     - ``spare_23_inv_2_1``
     - 1844.1, 641.9
     - 52.2
     - 10.6
   * - 6
     - Copy
     - ``u_job_sequencer.rotation_limit[6]`` D
     - ``spare_23_inv_2_0``
     - 1843.7, 658.2
     - 62.2
     - 37.1
   * - 8
     - Copy
     - ``u_job_sequencer.rotation_limit[8]`` D
     - ``spare_22_inv_2_1``
     - 1790.8, 636.5
     - 32.2
     - 53.2
   * - 9
     - Copy
     - ``u_job_sequencer.rotation_limit[9]`` D
     - ``spare_21_inv_2_0``
     - 1752.6, 655.5
     - 110.8
     - 67.4
   * - Slew
     - Read
     - ``u_ring_node.ring_out_data[8]`` D
     - ``spare_12_buf_4_0``
     - 1811.0, 489.6
     - 12.8
     - 53.1

Distances are Manhattan, between pin centres. The write data of bits 6 and 9
comes from the ring input's buffers near the south edge, so those two
spares stand about halfway, in group 5. ``build/metal/work`` holds the table
(``spares_used.txt``) and every spare with its place and state
(``spares_inventory.txt``).

``signoff/evd-metal.toml`` signs release 1.3 off. It names release 1.3's
patched sources and netlist and its layout. Its ``[frozen]`` table compares
the final DEF with release 1.2's and keeps the ports, pin shapes and order,
outline, the place of every cell, the base layers with the filler cells,
and the clock tree, and holds met5 and via4. It needs no ``except`` entry,
since no spare flop is used. Its goal holds the cycles of a capped matrix
from reset to 12,000. li1 is left out of the table, because the sign-off
command counts a new mcon contact on a li1 pin as a change of li1. ``make
metal-layers`` compares the GDS with release 1.2's instead, layer by layer:
every layer but met1 to met4, their fill and mcon to via3 must be the same
shapes, li1 included, and ``make metal-layers-case`` shows the comparison
failing on release 1.2's GDS against release 1.1's. The hold of li1 by the
sign-off command stays open in ``signoff/pending`` as a ``tool:`` row.

Release 2.0: the compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 is release 1.3's function laid out again, from synthesis, in a
smaller outline for the follow-on radar part. Its RTL is commit 915df17 with
``eco/rotation_limit.patch`` and ``eco/rotation_limit_reset.patch``, the
patched copy of release 1.3 in ``build/metal/src``, with no change. It is a
new layout with a new abstract, not an ECO, and releases 1.0 to 1.3 stay as
released. The outline below replaces the requirements' outline from 46%
starting utilization for this release alone. Every other target of the
requirements, the stage margins of release 1.0, the spare-cell plan of
release 1.2 and the goal ``bench_capped_cycles_per_matrix`` of release 1.3
stand.

Release 2.0 builds in ``build/compact`` with the settings of
``flow/compact/config.mk``, which reads release 1.0's settings and sets the
outline and the placement density again. Every flow file that releases 1.0
to 1.3 read stays as it is, so their layouts still equal their committed
digests. Only the outline (``flow/compact/floorplan.tcl``) is new; macro
rows, fences, pins, taps, power grid, scan, clock tree, global-route
adjustments and the per-layer RC table are release 1.0's scripts, which
take the outline from the core they are given.

Outline
"""""""

The outline is derived as release 1.0's was, from the one-lane synthesis of
release 1.3's patched copy (60,712 cells, 11,724 registers), and frozen with
this release in ``flow/compact/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cell area
     - Sum over the synthesized netlist
     - 605,361 um2
   * - Macro area
     - 8 x 190,713 um2
     - 1,525,700 um2
   * - Core area at 60%
     - (605,361 + 1,525,700) um2 / 0.60
     - 3,551,768 um2
   * - Core width and height
     - sqrt(2 x 3,551,768 um2), and half of it
     - 2,665.2 um by 1,332.6 um
   * - Frozen core
     - 5,794 sites of 0.46 um by 490 rows of 2.72 um
     - 2,665.24 um by 1,332.80 um, 59.99% full
   * - Die
     - Release 1.0's margins of 10.12 um and 10.88 um
     - 2,685.48 um by 1,354.56 um, 3,637,644 um2, 77.0% of release 1.0's
   * - Macro rows
     - Queue row at y 72.50 um and vector row at y 879.80 um, each top edge
       0.8 um above a multiple of 6.9 um and 60 um or more from the core edge
     - 409.8 um between the rows
   * - Central band
     - 409.8 um less the two inner channels of 60 um
     - 289.8 um of cells, y 530.0 to 819.8 um
   * - Macro columns and side channels
     - 4 x (479.78 + 60) um
     - 2,159.1 um
   * - Middle column
     - 2,665.24 um less 2,159.1 um
     - 506.1 um, x 1,089.7 to 1,595.8 um

The die meets the derivative's goal of 3,650,000 um2 or less. The plan's
worked figures (5,792 sites, a middle column of 505.2 um) start from 603,830
um2, the synthesized cell area of the unpatched commit 915df17. Release
1.3's patches add 1,530 um2, which rounds to two more sites; rows, macro
rows and band are the same. The floorplan check holds the synthesized area
to this outline at 60% within half a point.

Floorplan
"""""""""

The banks stand as in release 1.x: the queue as the south row in R0 and the
vector store as the north row in MX, two banks on each side of the middle
column, read ports facing the band, every macro edge facing a channel of 60
um or more. The feed-through stages are fenced at one and two thirds of the
width, at x 898.5 um and 1,786.9 um, about 888 um a cycle. The placed cells
take about 0.82 mm2, 40% of the 2.04 mm2 left beside the macros, against
27% in release 1.x, and the band holds 289.8 um instead of 483.0 um.

The floorplan was set from a trial placement and global route of this
outline and four floorplans after it, each judged at global route (runs
compact-1 to compact-5):

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow, tracks on gcell edges
     - Die above detailed-route capacity
   * - compact-1
     - Release 1.x's, placement density 0.60
     - 16,382 on 11,615
     - 9.9%
   * - compact-2
     - Placement density 0.50
     - 7,985 on 6,014
     - 4.9%
   * - compact-3
     - Density 0.50, the channels around the banks kept out of placement
     - 14,351 on 9,473
     - 7.5%
   * - compact-4
     - Density 0.50 and 0.60, the band held to 40% of cells
     - 37,728 and 22,498; global route stopped
     - 10.5% and 7.5%
   * - compact-5
     - Density 0.50, one region for each group of units by the data flow
     - 136,950; global route stopped
     - 30.0%

The trial showed where the outline binds. The band is the only way east and
west past the macro columns below met4, and 59% of the trial's overflow lay
there on met1 and met3, with most of the rest on met2 in the middle column.
The placer had packed the cells at 0.60 into the middle of the band and the
middle column and left both ends of the band empty. At a density of 0.50
the cells reach the whole band and the overflow halves, and lower densities
only lengthen the wires. Keeping the channels free of cells, or holding the
band to 40% of cells, moved cells into the band or into the channels, and
both raised the overflow. The channels need their 66,000 um2 of cells, at
about 0.14 of density, but no more.

Placing the units by the data flow failed worst. Run compact-5 put the
Householder engine, which reads and writes the queue banks and writes the
vector banks, in the middle column's south half and the middle of the band,
the rotation pipeline, which reads and writes four vector banks a cycle, in
the middle column's north half, the QR core and phase normalizer, which hold
the tridiagonal matrix, at the band's east end, and the receiver, result
sender, sorter and MDL estimator at its west end, next to the covariance
pins. Each unit then packed to the placement density, and the wide buses
between units crossed the middle column, where 3,878 nets met 2,550 tracks.
The units share those buses with more than one neighbour, so fencing them
apart costs more tracks than it saves.

Release 2.0 therefore keeps release 1.x's macro frame and fences, places
the units freely at a density of 0.50 (``PLACE_DENSITY`` in
``flow/compact/config.mk``), and lets the channels hold what the placer puts
there. The placer arranges the units by the data flow on its own. The
Householder engine's reflector set-up and its vector write port sit in the
middle column's south half, next to the queue's read ports, and its lane and y register file in the band west of it. The
rotation pipeline fills the middle column's north half, under the vector
banks' write ports. The result sender, phase normalizer and sorter hold the
middle of the band, the QR core its east half with the MDL estimator at the
east end, and the covariance receiver sits at the west edge, in the channels
beside its pins and the queue's write ports. The ring node, the crossings
and the job sequencer stand at the south edge under the middle column, by
the ring pins.

Global route leaves 7,985 tracks over their adjusted capacity on 6,014
gcell edges, in five upright stripes of the band above and below the banks'
read ports and read-address pins, where the capture registers' wires run
east and west through logic at 0.47 of density. Detailed route ends with no
violation. The overflow stays open with its cause (see the design review,
CD-1), and the die-area goal is met.

Pins, power and keep-outs
"""""""""""""""""""""""""

The pins keep release 1.0's edges and groups: 201 on the west edge and 128
on the east edge, over the band widened by two channels each way (y 410.0
to 939.8 um), 68 on the north edge and 58 on the south edge, over the middle
column (x 1,089.7 to 1,596.2 um). Their order within each group follows the
placement, so it differs from release 1.0's, and the integration notes give
both tables.

The power grid is release 1.x's: met1 rails, met4 straps of 1.6 um at a
27.14 um pitch, and met5 straps of 3.2 um at 40.8 um, 32 of VDD and 33 of
VSS, which end at the core's west and east edges (x 10.12 and 2,675.36 um).
The sign-off configuration feeds each strap at both ends, at x 11.0 and
2,674.3 um, from a table that ``flow/supply_feeds.py`` writes from the placed
DEF (``make compact-feeds``). A strap is 2,665 um long, 12% shorter than in
release 1.x, and carries the same current over fewer straps, so the drop
estimate stays near release 1.x's: the plan's estimate is about 7.7 mV, a
seventh of the limit.

Rows are cut 5 um back from every macro, and met5 holds only the straps, as
in release 1.x. The keep-outs of the abstract follow the new outline.

Spares and repair
"""""""""""""""""

Release 2.0 places its own 64 groups of spare cells by release 1.2's plan,
in free sites of the routed block, with the same cells, ties, names and
rules (see Spare cells). The tiles are 16 by 8 of about 167 by 167 um, and
the focus cells are the flops of the QR core, the job sequencer, the
configuration crossing and the ring node, since no cell of this layout is a
change. The legalizer moved 30 spares, the farthest by 54.1 um, and each
group lies within 52.4 by 70.7 um. The routed block then goes through the
repair stage of release 1.0, which added one buffer and resized two cells
for two slew violations and found nothing violated after (see run
compact-6).

Before the spares go in, the gates and buffers of the routed block are sized
for 0.40 ns of setup at ss_100C_1v60 on its extracted wires (``make
compact-tune``, with release 1.2's sizing script). The first routed layout
had 0.317 ns at sign-off against 0.602 ns after placement, a loss of 0.285
ns over the placement stage's margin of 0.25 ns, because the wires of the
crowded band detour. Flops, clock-tree cells, clock gates, delay cells and
ties are held. The sizing resized 18 cells and added 3, rerouted 532 nets,
and raised the slack to 0.416 ns on the same extraction.

Release 3.0: the low-power version
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 3.0 is release 1.3's function with its memory clocks gated and its
logic power recovered, laid out again from synthesis in release 1.0's outline,
with release 1.0's macro places, fences, pins, straps and supply feeds, so that
its abstract equals release 1.0's pin for pin. Its timing models are its own
(``views/3.0``). The RTL is release 1.3's patched copy with one more patch,
``eco/low_power.patch``, which make applies to a copy in
``build/low_power/src``. The layout builds in ``build/low_power`` with
``flow/low_power/config.mk``, which reads release 1.0's settings and replaces
the clock-tree hooks. Every file that releases 1.0 to 2.0 read stays as it is.

At the ports and registers the function is release 1.3's, cycle for cycle:
every output and every ring register read gives the same value in the same
cycle. Registers inside the block that now load only when their value is used
hold where release 1.3's loaded a value that nothing read. The port-trace
comparison (``make low-power-traces``) runs every run of release 1.3's
testbench on both copies and compares every output at every edge of ``clk``
and ``ring_clk``.

Pins and abstract
"""""""""""""""""

Release 1.0's pin script lets the pin placer choose the order within each
span from the netlist, and a new synthesis moved 447 of the 457 pins. Release
3.0's pin script (``flow/low_power/pins.tcl``) gives every signal port the
layer and shape that release 1.0's abstract ``views/evd.lef`` gives it,
exactly, and stops on a port that the abstract lacks. An earlier form placed
each pin at its centre from the pin table of the integration notes, whose
figures are rounded to 1 nm, and 128 pins stood off the manufacturing grid
(run low-power-1).

The abstract ``views/3.0/evd.lef`` then has release 1.0's size, pins and
obstructions. Its antenna figures differ, because they describe the block's
own wires at each pin, which are new; use release 3.0's abstract for the
chip's antenna check. ``make low-power-abstract`` compares the two abstracts
pin for pin without those figures, and fails on a pin moved by one site.

Memory clocks
"""""""""""""

Each macro clock pin has a clock gate of its own, an instance of
``clock_gate`` inside ``sram_256x32``, 16 in all. The wrapper gains the inputs
``rst_n`` and ``test_enable`` (``scan_en``), as every unit with clock gates
has.

.. list-table::
   :header-rows: 1

   * - Gate
     - Pin
     - Enable
   * - ``u_read_clock_gate``
     - ``clk1``, read port
     - ``read_enable_reg | read_pending | in_reset``
   * - ``u_write_clock_gate``
     - ``clk0``, write port
     - ``write_enable_reg | write_closing | in_reset``

``read_enable_reg`` and ``write_enable_reg`` are the selects that the macro
latches at the edge, and ``read_pending`` and ``write_closing`` are the same
selects one cycle later. A gate therefore passes the edge of every cycle in
which its port is selected and one more edge after the last of a burst, with
the port deselected. ``in_reset`` is a flop that ``rst_n`` sets and the first
edge after the reset clears, so both gates pass every edge of reset and one
edge after it. The reset reaches the gates through this flop because the
sign-off command's crossing check allows the reset to reach flops alone;
taken straight to the enables, it reached the 16 gates' latches and failed.
In scan shift ``test_enable`` opens every gate.

The closing edge is needed because of how the macro's ports work. In the
kit's netlist of ``sky130_sram_1kbyte_1rw1r_32x256_8`` each port's control
block (``control_logic_rw`` for port 0, ``control_logic_r`` for port 1)
latches ``csb`` (and on port 0 ``web``) in flops on the rising edge of the
port's clock. It then forms ``gated_clk_bar``, the inverted clock ANDed with
the latched select, and drives the word-line enable ``wl_en`` from it, and on
port 0 the write-driver enable ``w_en`` from it as well. A selected port thus
holds its word line, and port 0 its write drivers, on for as long as its clock
is low, and closes only at the next rising edge, which latches the select
again. A clock gate rests low when it stops, so a gate that passed only the
selected edges would leave the port open on its last word until its next
access. In the Householder update a bank is read at the end of a column and
the update writes the same word back on port 0 about ten cycles later, and
the rotation pipeline does the same at the end of every chase. That is a read
and a write of one word at once, which the macro does not define. The reset
term closes a port whose select powered up low: the requesting units hold
their requests low during reset, so every edge of reset finds the port
deselected, and a reset of three cycles or more, which the reset
synchronizers need anyway, closes it by its second edge.

The kit's Verilog model has no open state: it reads and writes at the falling
edge of a selected cycle only, so no simulation with it shows a port left open.
The wrapper therefore asserts that a gate never stops in the cycle after a
selected edge (``read_port_closed``, ``write_port_closed``) and that both gates
pass every edge of reset (``ports_clocked_in_reset``). The unit test of the
wrapper (``make low-power-wrapper``, ``tests/wrapper``) checks the edges at the
macro's pins apart from these assertions, and fails on a wrapper without the
closing edge and on one without the reset edges (``make
low-power-wrapper-case``).

Logic power
"""""""""""

The changes below were chosen from the breakdown of release 1.3's power by
unit and kind (run power-1), and each is measured in the same breakdown of
release 3.0 (run power-2). Both come from sign-off's power check at
tt_025C_1v80 on the workload, summed by ``flow/power_breakdown.py``.

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - Release 1.3 (mW)
     - Release 3.0 (mW)
   * - Macro clock pins clocked in every cycle
     - The memory clock gates above
     - 24.64 (macros' own power)
     - 4.09
   * - Registers loaded without need: the banks' addresses and write data load
       in every cycle, and the read data is held by a multiplexer in front of
       clocked flops
     - ``read_address_reg`` loads through a gate enabled by ``read_enable``,
       ``write_address_reg`` and ``write_data_reg`` through one enabled by
       ``write_enable``, ``read_data`` through one enabled by
       ``read_pending``
     - 5.11 (queue and vector store, clock, registers and logic)
     - 2.43
   * - Registers loaded without need and operands that toggle while their
       result is unused: the rotation pipeline's delay line, products and write
       request are clocked in every cycle, also between chases
     - The delay line is clocked only while a rotation is in it, each stage by
       a gate of its own; the products of each bank and half only for a row
       pair in stage 4; each bank's write request for a row pair and once after
       it, to clear it
     - 5.00 (rotation pipeline)
     - 2.40
   * - Clock-tree structure: one gate clocked each lane, the estimator's and
       the phase unit's datapaths, the u file, each half of the result buffer
       and the QR products, up to 753 registers, and the tree had to reach
       these gates 1.6 ns before their registers
     - A gate for each register stage or group, at most 229 registers, and
       every gate held at ``sdlclkp_4`` through the tree (see Clock tree)
     - 12.47 (clock network, all units)
     - 11.63

In all, the standard cells draw 40.36 mW against 45.57 mW, and the block
124.45 mW against 150.21 mW. The split and held gates cost the clock network
of the Householder engine 1.08 mW and saved the shared tree 1.68 mW; their
purpose is the latency below.

The gates of the rotation pipeline's delay line and write request replace
loads of zeros into registers that already hold zeros, so those registers
keep release 1.3's values in every cycle. Those of the banks, the products and
the split gates leave registers holding a value where release 1.3's loaded one
that nothing read. Cells larger than timing needs were not a cause of their
own: the breakdown's largest logic cells are the feed-through's repeaters on
the 3 mm bus, whose power is the bus wires' switching at the workload's data
rate, and no sizing step was added for power.

Clock tree
""""""""""

Release 1.0's hooks take every macro clock pin off the clock net and give it a
``clkbuf_16`` of its own, which would leave the gates driving nothing.
Release 3.0's hooks (``flow/low_power/clock_tree.tcl`` and
``clock_tree_repair.tcl``) take the 16 gates' clock pins off the net instead.
Once the tree is built, each gate takes the place of release 1.0's macro clock
buffer: it stands beside the leaf buffer nearest its macro pin that has no
clock gate above it, on that buffer's input net. Where the pin lies more than
300 um away, a ``clkbuf_16`` behind the gate drives the wire, because the
gate's output stage is weaker than a clock buffer's. The report
``4_cts_memory_clocks.txt`` gives each macro pin's gate, buffers, wire and
latency at both corners.

The plan had each gate stand beside its macro's pin. The first layout did so,
and put the gate on the leaf buffer's input net from there. Once the banks'
address and data registers were gated, the nearest leaf buffer without a gate
above it lay up to 1 mm from the pin, and the 14 gates furthest away had up to
1.12 ns of slew on their clock pins against 0.75 ns (run low-power-1).

The gate's own delay from its clock pin to the macro pin is 0.32 to 0.41 ns at
ss_100C_1v60 where the pin is near, and up to 0.83 ns with the buffer and 1
mm of wire. The macro is clocked within 0.1 ns of the registers at its port
where the leaf buffer is near, and up to 0.5 ns after them where it is far,
which leaves the macro inputs more hold and the half-period read less time.
Sign-off's slack holds both.

The tree builder sizes the clock gates for their load, and it had sized 144
of the 201 gates in the tree down to ``sdlclkp_1``, which slowed each gated
branch, while it balances every free register to the slowest branch. With
the gated branches of release 3.0 the mean ``clk`` latency came out 0.31 ns
over release 1.3's at sign-off. ``flow/low_power/clock_tree.tcl`` therefore
holds every gate but the memory gates at ``sdlclkp_4``, the size that
``clock_gate`` gives, through the tree. Splitting the largest gates took the
tree's estimate from 3.71 to 3.50 ns, and the held sizes to 3.23 ns. The
reset's flops in the wrappers then moved it to 3.76 ns on release 1.0's
settings, so ``flow/low_power/config.mk`` builds the tree with a skew bound
of 0.3 ns and buffers up to 600 um apart, which gave 3.14 ns on the same
placement. These were chosen from trials, because the tree builder's
settings moved the latency by up to 0.6 ns either way with no setting that
moved it one way on every placement (run low-power-1). Sign-off reads 3.408
ns against release 1.3's 3.465 ns (integration notes, Release 3.0). The
looser bound costs setup: the worst path after the tree is the recovery
check of the main reset's buffer tree, with 0.36 ns of skew between its
launch and capture, and sign-off's setup slack at ss_100C_1v60 is 0.190 ns.

Spares, repair and sign-off
"""""""""""""""""""""""""""

Release 3.0 places its own 64 groups of spare cells by release 1.2's plan,
with the focus cells of release 2.0, in free sites of the routed block: the
legalizer moved 17 spares, the farthest by 72.6 um, each group lies within
76.8 by 92.5 um, and 896 nets were routed again around them. The sizing step
of release 2.0 runs with a margin of 0.40 ns: it found 0.200 ns, sized
3,082 cells and added 975 for 0.252 ns, and the repair stage then added 5
buffers and resized 5 cells for 4 slew violations, which left 0.188 ns. The
placement stage loses 0.348 ns to sign-off, over its margin of 0.25 ns; the
step did not recover it (``signoff/pending``). Release 3.0 is signed off with
``signoff/evd-low-power.toml``, which includes the locked limits of the
low-power version and adds the goal ``bench_capped_cycles_per_matrix`` and
release 3.0's views.

Release 4.0: the 100 MHz speed grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.0 is release 3.0's function at a 10.0 ns ``clk`` period, with the
same results bit for bit and the same schedule, in release 1.0's outline,
pins and abstract. The RTL is release 3.0's patched copy with one more
patch, ``eco/fast.patch``, which make applies to a copy in ``build/fast/src``.
The layout builds in ``build/fast`` with ``flow/fast/config.mk``, which reads
release 3.0's settings and sets the constraints of ``constraints/fast`` and
the repair margin again. Synthesis reads the same constraints
(``SYNTH_CONSTRAINTS``). The port budgets stay at 5.0, 6.25, 6.0 and 16 ns,
and ``ring_clk`` at 40 ns. The crossing bound is one ``clk`` period, 10.0 ns.

Changes from the placed paths
"""""""""""""""""""""""""""""

Release 3.0's netlist at 10 ns, placed on release 1.0's floorplan, failed by
1.30 ns before placement's repair and met by 0.46 ns after it, in every unit
and in both recurrences (run fast-1). The chase's and the Householder loop's
registers therefore stay where they are, no faster arithmetic was needed,
and no pipeline stage is added anywhere: every result beat and every ring
register read keeps its value and its cycle.

The one RTL change is the main reset's release. The synchronizer's two
stages stay together in ``u_reset``, and each of 14 regions, one for each
unit on the main clock (configuration and status crossings, receiver, queue,
sequencer, reciprocal square root, Householder engine, phase unit, QR core,
rotation pipeline, sorter, estimator, vector store and sender), takes the
second stage into a flop of its own (``u_NAME_reset`` of ``reset_release``),
with the ``test_mode`` bypass after it. The path from the second stage to
each region's flop is an ordinary one-cycle path, and each region's clears
are fed from a flop placed among them, so no recovery path crosses the die.
Every region enters and leaves reset on the same edge, one cycle later than
in release 3.0.

Layout
""""""

The floorplan, macro places, fences, feed-through stage places, pins, met5
and met4 straps and placement settings are release 1.0's, because no placed
path or congestion figure named them (run fast-1). The clock tree is release
3.0's, with its gated memory clocks and hooks; the skew bound of 0.3 ns and
0.2 ns gave the same tree (run fast-2), so release 3.0's setting stays.
Release 4.0's hooks repair setup to a margin of 0.5 ns after the tree and
after global route, so that the wires of detailed routing do not take the
slack that placement found (run fast-2). The sizing step after routing, the
spares of release 1.2's plan, the repair stage, fill and GDS follow as in
release 3.0.

Release 4.1: frame starts at an ACCEPT change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 4.1 is release 4.0 with one more patch, ``eco/accept.patch``, which
make applies to a copy in ``build/accept/src``. The covariance receiver
raises ``cov_ready`` from a flop set from the previous cycle's ACCEPT, and it
now keeps that ACCEPT value in a second flop (``ready_accept``) and opens a
frame on a taken ``cov_first`` beat by it. A frame start taken in the cycle
in which a copy with ACCEPT at 0 arrives therefore opens its frame, which
completes (Erzurum-EVD interface, Requests that meet). No other input of the
ready flop is read again a cycle later to decide what a taken beat does,
because a free slot stays free until the receiver itself opens it, and the
queue's assertion ``open_takes_free_slot`` checks that.

The change adds one flop and one gate input, so release 4.1 is synthesized
and laid out again in ``build/accept`` with release 4.0's settings and
scripts unchanged (``flow/fast/config.mk``), rather than changed by ECO in
release 4.0's routed database. Outline, pins, straps, macro places and the
abstract are release 1.0's, as in release 4.0.

Spare cells
^^^^^^^^^^^

Release 1.2 carries 64 groups of spare cells, so that a functional change
after tape-out can be made in metal alone. Each cell is a single cell of the
kit, named ``spare_NN_CELL_INDEX`` after its group, with the group's tie cell
``spare_NN_tie`` and its tie net ``spare_NN_lo``, so that ``get_cells spare_*``
finds them all. The kit's spare-cell macro is not used, because its gates are
wired together inside the cell and a metal change cannot take them one by
one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - In a group
     - In the block
   * - ``inv_2``
     - Inverter
     - 2
     - 128
   * - ``buf_4``
     - Buffer
     - 1
     - 64
   * - ``nand2_2``
     - Two-input NAND
     - 2
     - 128
   * - ``nor2_2``
     - Two-input NOR
     - 2
     - 128
   * - ``a21oi_2``
     - AND-OR-invert
     - 1
     - 64
   * - ``o21ai_2``
     - OR-AND-invert
     - 1
     - 64
   * - ``xnor2_2``
     - XNOR
     - 1
     - 64
   * - ``mux2_2``
     - 2:1 multiplexer
     - 1
     - 64
   * - ``sdfrtp_1``
     - Scan flop with reset
     - 2
     - 128
   * - ``conb_1``
     - Tie cell
     - 1
     - 64
   * - Total
     -
     - 14
     - 896

The gates are of drive 2, which drives a few hundred microns of wire at the
slow corner and can stand in for a weak cell on a late path, and the buffer
is of drive 4 to drive a long net again. The flops are of drive 1, as most
functional flops are. The 896 cells are about 1.2% of the placed cells. A
fix after tape-out is expected to be small, such as a changed condition, an
inverted polarity, a missing term of an enable or a flop of delay, and this
many spares cover several such fixes at once. They take free sites of a
core that is about half full, so they cost no area, only their leakage and
64 short tie nets.

The core is divided into 16 by 8 tiles of about 191 by 193 um. Forty groups
are shared among the tiles in proportion to their logic cells, and 24 more in
proportion to the focus cells: the flops of the QR core, the job sequencer,
the configuration crossing and the ring node, and the cells that release 1.1
added, where the last change landed. Inside a tile, the groups stand at the
means of equal strips of its cells, by x, with the focus cells counted three
times. Each cell of a group takes the nearest free stretch of a row that
holds it, the largest cells first, and a tie cell keeps one free site on
each side, because ``conb_1`` beside some cells breaks the npc.2 rule. The
legalizer then runs on the spares alone, with every other cell locked. It
takes a few of the chosen places for illegal, although ``check_placement``
passes on them, and carries those spares to other free sites (see the run
record of release 1.2). Left where they were, a later legalization moved
cells of release 1.0 beside them.

Every input of a group goes to the ``LO`` output of its own tie cell, and
every output floats. A spare flop therefore has its clock, data, scan input,
scan enable and reset tied low: it is held in reset with its output at 0, is
on no clock tree and on no scan chain. The spares and tie nets are
``dont_touch``, so that no repair uses them. Global route takes the tie nets
on met1 and met2 alone, and the detailed router leaves most of their wire
there (see the run record of release 1.2).

Each release that uses spares lists them here, and the spare stage's and
metal stage's reports list every spare with its place.

.. list-table::
   :header-rows: 1

   * - Release
     - Spares used
     - Spares left
   * - 1.2
     - None. It places the 896 spares.
     - 896
   * - 1.3
     - 12 ``inv_2`` (groups 05, 11, 12, 13, 21, 22 and 23) and 1 ``buf_4``
       (group 12), for the reset value of ROTATION_LIMIT (see Release 1.3)
     - 883: 116 ``inv_2``, 63 ``buf_4`` and every other cell
   * - 2.0
     - None. It is a new layout and places 896 spares of its own.
     - 896

The spares left after release 1.3 stand in four of eight regions, each a
quarter of the core's width (about 760 um) and half its height. The outer
quarters, which hold the macros, have none.

.. list-table::
   :header-rows: 1

   * - Region (x, y in um)
     - ``inv_2``
     - ``buf_4``
     - ``nand2_2``, ``nor2_2``
     - ``a21oi_2``, ``o21ai_2``, ``xnor2_2``, ``mux2_2``
     - ``sdfrtp_1``
   * - 771 to 1531, 11 to 771
     - 20
     - 10
     - 20 each
     - 10 each
     - 20
   * - 1531 to 2292, 11 to 771
     - 20
     - 15
     - 32 each
     - 16 each
     - 32
   * - 771 to 1531, 771 to 1531
     - 52
     - 26
     - 52 each
     - 26 each
     - 52
   * - 1531 to 2292, 771 to 1531
     - 24
     - 12
     - 24 each
     - 12 each
     - 24

Release 2.0's groups stand across the whole core, in all eight regions of
a quarter of its width (about 666 um) and half its height (about 666 um),
because its logic fills the band from end to end. Each group holds the 14
cells of the table above.

.. list-table::
   :header-rows: 1

   * - Region (x, y in um)
     - Groups
   * - 10 to 676, 11 to 677
     - 3
   * - 676 to 1343, 11 to 677
     - 6
   * - 1343 to 2009, 11 to 677
     - 16
   * - 2009 to 2675, 11 to 677
     - 9
   * - 10 to 676, 677 to 1344
     - 3
   * - 676 to 1343, 677 to 1344
     - 8
   * - 1343 to 2009, 677 to 1344
     - 12
   * - 2009 to 2675, 677 to 1344
     - 7

A metal-only change uses a spare as follows.

#. Choose the nearest group with the cells needed. The spare stage's report
   (``build/spares/work/spares.txt``, and ``build/compact/work/spares/spares.txt``
   for release 2.0) lists every spare with its place.
#. Cut each input that the change uses from its tie net, and join it and
   the output to the logic. Inputs left unused stay tied.
#. For a flop, join the clock pin to the nearest clock leaf net of its
   domain, ``RESET_B`` to that domain's reset net and ``SCE`` to the nearest
   ``scan_en`` net, and stitch it into the chain of its clock after the
   nearest flop of that chain, as ``flow/eco_patch.tcl`` does for new flops.
   Update the chain report for the scan check.
#. Take ``dont_touch`` off the cells used, route the changed nets
   incrementally, and extract and sign off again.

Such a change may alter mcon, met1 to met4 and via to via3. An output pin
has no contact yet, so its first connection needs an mcon on the li1 pin.
The diffusion, poly, li1 and licon of every cell, the met5 straps and via4
stay as they are. The scan check counts full scan on the functional flops
and lists the spare flops apart, and fails if a spare flop sits on a chain
or has an input on anything but a tie cell. The four-state reset run and the
feed-through check are unchanged.

Scan
~~~~

The design is fully scanned. After the floorplan, ``flow/scan_swap.tcl``
replaces each flop by its scan twin of the same drive, on the same nets and
under the same name, and ties its ``SCE`` to ``scan_en``. Each flop feeds its
own ``SCD`` until the chains are stitched. After global placement,
``flow/scan_stitch.tcl`` sorts the scan flops by clock domain (traced from
``CLK`` back through buffers and clock gates to ``clk`` or ``ring_clk``) and
cuts each domain into strips of equal count. A chain runs up one half of its
strip and down the other, so it starts and ends near the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - 8
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 1
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``

No chain ends on the first stage of a synchronizer, which would then also drive
a scan output. A flop whose data comes from the other domain, or from a reset
pin, is moved back from the end of its chain. Each scan port gets a buffer of
its own next to its pin. The chains are listed in ``scan_chains.txt`` among the
placement reports. ``scan_en`` is buffered as a tree by the repair after
placement, and every clock gate's test enable comes from it.

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` set the mode's periods
and case analysis, then read ``constraints/common.sdc``, which is arranged by
clock and by interface. The layout works to ``flow/flow.sdc``, which reads the
functional constraints with ``scan_en`` and ``test_mode`` left free, so that
shift paths get hold repair too. Sign-off holds them by case analysis in each
mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty, setup and hold
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - 0.4 ns and 0.05 ns
   * - ``ring_clk``
     - 40 ns
     - 50 ns
     - 1.0 ns and 0.05 ns

Every port is driven by ``sky130_fd_sc_hd__buf_2`` and loaded with 10 fF. Port
delays count from the mean clock arrival at the registers, by signoff's
``at_mean_arrival``. Their minimum is 0 ns throughout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``cov_*``
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - ``res_*``
     - ``clk``
     - 6.25 ns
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

Cell and net delays are derated by 5% early and late, and the macro's cells by
10%, since the macro has only a typical view. Every net is limited to a 0.75 ns
slew.

Each exception has its reason in the file, next to it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``scan_en`` and ``test_mode`` at 0 in func and 1 in shift
     - The mode's own values. In shift, both resets follow their pins.
   * - ``set_max_delay 12.5 -ignore_clock_latency`` between ``clk`` and ``ring_clk``, both ways, with ``set_false_path -hold``
     - The clocks are unrelated. The handshakes hold their data for several
       periods of the slower clock, and one ``clk`` period bounds the skew
       between the data and its request.
   * - ``set_max_delay 12.5 -ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``, with ``set_false_path -hold``
     - Both resets are asynchronous. Each is sampled by its reset
       synchronizer, and in test mode it drives the domain's clears, which the
       tester holds still while the clock runs.
   * - The macro's 0.04 ns pin slew limit left out of the layout's copy of its view
     - No cell meets it at the slow corner. The address pins are listed with
       this reason under ``[[timing.macro_pin]]`` in ``signoff/evd.toml`` and
       held to the 0.75 ns limit. Every address bit comes from a register of
       the memory wrapper, which placement draws next to its pin.

Placement
~~~~~~~~~

Global placement runs at a target density of 0.60, with the pins fixed, and
without timing-driven buffering. That buffering added about 2,800 cells for
0.014 ns of setup slack after placement (run place-3), so the repair after
placement alone buffers, for the slew, capacitance and fanout limits it finds.
The two feed-through stages stay in their fenced columns, because the scan
swap keeps each twin in its flop's group. Ports get buffers, and the repair
after placement works at the slow and fast corners together. Each placement
step writes its database, and the final
one also writes ``3_6_place.def`` for sign-off's early check and a set of
timing reports (``3_6_place_*``): worst and total slack, the 100 worst
endpoints, the 20 worst setup and hold paths, and the electrical misses.

Checks
~~~~~~

``make ci-flow`` places the design and then runs these checks, each with its
faulty input, and the project's own checks on the placed netlist (see the Erzurum-EVD project
checks). Each fails the target.

* ``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the placed
  database and the flow's settings. It checks the starting utilization
  against the synthesized area, the 2:1 outline, the macros' count,
  orientation, grid, fixed status and channels, the halos, the 128 flops of
  each feed-through stage inside its fence, no net off a port under the
  port's name, the pin edges and layers, the met5 straps, every supply pin and both grids, the nine chains
  with their clocks and ends, and the ``scan_en`` tree.
  ``make check-floorplan-case`` applies ``tests/cases/floorplan_rotated_macro.tcl``
  and expects the check to fail.
* ``make early-place`` runs ``signoff run signoff/evd.toml --early`` on the
  placed DEF, which judges the constraints in both modes: nothing
  unconstrained, no name that matches nothing, and every exception with its
  reason.
* ``make prove-place`` proves the placed netlist equal to the RTL, with the
  chains stitched, ``scan_en`` held at 0 and the scan outputs taken off both
  designs. The proof reads the inner stages and register hints of synthesis
  and takes under a minute. It fails CI on any answer but a proof, and on
  running past 600 s.

From a clean checkout with an empty home, ``.ci/run`` (``make ci``) took
7 min 22 s at commit e5ef19c, with the mutants (4 min 35 s) the longest step
and the proof under a minute.

Sign-off
~~~~~~~~

``make signoff`` builds the design to GDS, runs the project's own checks on
the final netlist, then ``signoff run signoff/evd.toml``, the RC correlation
and the stage-margin check. It fails if any of them fails, after running all
of them. The whole sign-off run took 36 minutes on 12 cores for signoff-3,
with DRC the longest check. ``[files]`` in ``signoff/evd.toml`` names the
synthesized netlist, the final DEF (``6_final.def``, written before
extraction) and the merged GDS. The IR drop is fed at the west and east ends
of every met5 strap, 37 of ``VDD`` and 37 of ``VSS``, where the chip's grid
joins the block. An item that still fails stands in ``signoff/pending`` with
its figure. The layout of record is route-7, and ``runs/route-7.rst`` gives
its stage figures and those of sign-off's clocks, slack and electrical checks.

Stage margins and RC values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage's loss is its setup slack at the slow corner less sign-off's setup
slack in ``func`` at ss_100C_1v60. ``make stage-margins RUN=NAME`` reads both
after a whole sign-off run, adds a row a stage to ``runs/stage_margins.csv``
and fails when a stage loses more than its margin in
``flow/stage_margins.csv``. The stages are placement (ideal clocks), the clock
tree and global route (estimated wires) and detailed route (the flow's own
extraction, recorded without a margin). Each margin is the worst loss of the
runs signoff-1, signoff-2 and route-2 plus 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Losses seen (ns)
     - Margin (ns)
   * - Placement
     - -0.474, +0.099, -0.293
     - 0.25
   * - Clock tree
     - -0.580, +0.116, -0.423
     - 0.30
   * - Global route
     - -0.135, -0.216, -0.136
     - 0.05

A next block can keep these margins at each stage. A negative loss means that
sign-off read more slack than the stage.

The per-layer values of the estimates are in ``flow/layer_rc.tcl``, which
``LAYER_PARASITICS_FILE`` gives to every stage of the layout. The file is
generated by ``make rc-correlation RUN=NAME RC_WRITE="--write-values
flow/layer_rc.tcl"``, which works as follows:

1. The router estimates every net from its global route at the slow corner
   with the values in use (``estimate.spef``). It then estimates four more
   times with 1 fF/um on one metal and none on the others, which gives each
   net's global-route length on each layer.
2. OpenROAD extracts the final DEF with the kit's slow-corner rules
   (``rules.openrcx.sky130A.max.calibre``), as sign-off does for setup
   (``extracted.spef``).
3. OpenSTA times the 100 worst setup paths with the extracted wires, then the
   same paths with the estimates, and gives each path's data delay from its
   launching clock pin.
4. ``flow/rc_correlation.py`` compares the wire capacitance of every net with
   over 100 um of routed wire, compares the path delays, and fits each metal's
   capacitance to the extraction against the global-route lengths, for the
   largest share of nets within 10% (``--fit squares`` fits by least
   squares). It fails unless 90% of the nets lie within 10% and all 100 paths
   within 5%.

The capacitance in ``flow/layer_rc.tcl`` was fitted on run route-2, so run
route-3 was the first to use it, on nets it had not seen. The resistances and
vias stay the platform's, since the path delays already agree within 5%.
``runs/rc.csv`` has each run's values and shares, and
the README gives the figures of the layout of record.

Erzurum-EVD implementation
==========================

Erzurum-EVD is hardened as one flat block in sky130hd. The netlist is
synthesized at the slow corner, and the layout is built by
OpenROAD-flow-scripts with the project's own hooks in ``flow/``. Every stage is
a make target, and each one is rebuilt when the contents of its inputs change.
``tools/README.rst`` says which program runs each step.

Flow
----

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
   * - ``make ci-flow``
     - The checks of the placed design (see Checks)
     -

A stage keeps a key in ``build/flow/keys``, which is the sum of the contents of
its inputs and of the key of the stage before it. The key file is rewritten only
when that sum changes, so you can touch a file without rebuilding anything, and
you rebuild the whole chain from a clean checkout with ``make place``. Give
``LANES=1`` or ``LANES=3`` to build another lane count.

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

Synthesis keeps every register of the RTL under its own name and polarity
(register policy ``keep``, kept registers and same polarity), because sign-off
pairs the registers of the netlist with those of the RTL. The clock gates that
the RTL instantiates stay, and none are inferred. The wire estimate comes from
the technology and cell LEF.

Floorplan
---------

The core is a 2:1 rectangle, long east-west, sized so that the synthesized
cells and the eight macros fill 46% of it. ``flow/floorplan.tcl`` adds up the
netlist's cell and macro areas and sets the outline before the rows are made.
Once the RTL is frozen, you set ``CORE_SIZE`` in ``flow/config.mk`` to the
outline of record and the script takes it as given.

Each macro is 479.78 um by 397.5 um. The sizes below follow from the plan's
0.4 mm2 of cells and are replaced by the frozen netlist's figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 8 x 190,713 um2
     - 1.526 mm2
   * - Core area
     - (0.40 + 1.526) mm2 / 0.46
     - 4.19 mm2
   * - Core width and height
     - sqrt(2 x 4.19 mm2), and half of it
     - 2,894 um by 1,447 um
   * - Macro rows and their outer channels
     - 2 x (397.5 + 60) um
     - 915 um
   * - Central band
     - 1,447 um less 915 um less the two inner channels of 60 um
     - 412 um of cells, 532 um between the rows
   * - Macro columns and side channels
     - 4 x (479.78 + 60) um
     - 2,159 um
   * - Middle column
     - 2,894 um less 2,159 um
     - 735 um
   * - Die margin
     - 22 sites across, 4 rows up and down
     - 10.12 um and 10.88 um

The first synthesis of the full design (two lanes) has 0.77 mm2 of cells, so
its outline is 3,161.12 um by 1,580.32 um (581 rows of 6,872 sites), with a
central band of 545 um between the macro rows and a middle column of 1,002 um.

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
----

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
----------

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
----------

The tree is built after placement with ``clkbuf`` and ``clkinv`` cells alone.
The macros' ``clk0`` and ``clk1`` are leaves of the ``clk`` tree like the
registers, because the read capture flops sit next to them and take the macro's
data half a period after the falling edge. The tree is bounded in skew, since
the builder otherwise spends skew on timing. Port budgets follow the tree (see
Constraints), so the constraints are read again once the tree is built, before
timing is repaired.

Scan
----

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
-----------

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
---------

Global placement is timing driven at a target density of 0.60, with the pins
fixed. Ports get buffers, and the repair after placement works at the slow and
fast corners together. Each placement step writes its database, and the final
one also writes ``3_6_place.def`` for sign-off's early check and a set of
timing reports (``3_6_place_*``): worst and total slack, the 100 worst
endpoints, the 20 worst setup and hold paths, and the electrical misses.

Checks
------

``make ci-flow`` places the design and then runs three checks. Each fails the
target.

* ``make check-floorplan`` runs ``flow/check_floorplan.tcl`` on the placed
  database and the flow's settings. It checks the starting utilization
  against the synthesized area, the 2:1 outline, the macros' count,
  orientation, grid, fixed status and channels, the halos, the pin edges and
  layers, the met5 straps, every supply pin and both grids, the nine chains
  with their clocks and ends, and the ``scan_en`` tree.
  ``make check-floorplan-case`` applies ``tests/cases/floorplan_rotated_macro.tcl``
  and expects the check to fail.
* ``make early-place`` runs ``signoff run signoff/evd.toml --early`` on the
  placed DEF, which judges the constraints in both modes: nothing
  unconstrained, no name that matches nothing, and every exception with its
  reason.
* ``make prove-place`` proves the placed netlist equal to the RTL, with the
  chains stitched, ``scan_en`` held at 0 and the scan outputs taken off both
  designs.

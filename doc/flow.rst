Erzurum-EVD flow for the next blocks
====================================

The layout of Erzurum-EVD is built by OpenROAD-flow-scripts on the stock
sky130hd platform, with the project's own settings in ``flow/config.mk`` and
its own hooks in ``flow/``. The flow adds three things that a next block can
take over as they are: a technology set-up that only removes from the
installed kit, per-layer parasitics for the estimates before routing, and a
setup margin for each stage. This document tells you what each of them holds,
how it was set and how you apply it. The programs that run each step are
listed in ``tools/README.rst``.

Technology set-up
-----------------

``make kit`` runs ``tclsh flow/platform.tcl build/flow/kit``, which reads the
cell names of the slow Liberty (ss_100C_1v60) and the kit's macro views, and
writes lists and corrected copies into the kit folder. Nothing in the
installed kit or the platform changes. ``cells.mk`` gives every list to make
as a variable, and the same list stands one name a line in a text file of its
own.

.. list-table:: Cell lists
   :header-rows: 1

   * - List
     - Cells
     - Use
   * - ``KIT_BARRED_CELLS``
     - ``probe_*``, ``probec_*``, ``lpflow_*``
     - Kept out of every step, because the probe cells are for test structures
       and the low-power-flow cells need supplies that the block does not have
   * - ``KIT_CLOCK_TREE_CELLS``
     - ``clkbuf_*``, ``clkinv_*``
     - The only cells of the clock trees, with their balanced rise and fall
   * - ``KIT_HOLD_CELLS``
     - ``dlygate4sd*``, ``dlymetal6s*``, ``clkdlybuf4s*``
     - Kept for hold repair alone, so that no other step spends them on logic
   * - ``KIT_SCAN_CELLS``
     - ``sdf*``, ``sedf*``
     - The scan twins that the scan swap puts in after the floorplan
   * - ``KIT_ENABLE_FLOPS``
     - ``edf*``
     - Kept out of synthesis, so that every register maps to a plain flop that
       the scan swap can pair with its twin
   * - ``KIT_CLOCK_GATES``
     - ``dlclkp_*``, ``sdlclkp_*``
     - Kept out of synthesis, apart from the ``sdlclkp`` cells that the RTL's
       clock gate wrapper instantiates, and named to the clock tree hooks
   * - ``KIT_PHYSICAL_CELLS``
     - ``diode_*``, ``decap_*``, ``fill_*``, ``tapvpwrvgnd_*``,
       ``macro_sparecell``
     - Kept out of synthesis and left to the layout steps

``flow/config.mk`` puts the barred and hold cells into ``DONT_USE_CELLS``. The
hold repair hook (``flow/hold_repair.tcl``) frees the hold cells for its own
step and bars the plain and clock buffers meanwhile, because the repair
otherwise chose buffers over delay cells. The clock tree takes its buffer list
from the ``clkbuf`` sizes 1 to 16.

.. list-table:: Corrected copies
   :header-rows: 1

   * - Copy
     - Change
     - Reason
   * - Macro LEF
     - ``ANTENNAGATEAREA 0.06`` on each of the 57 macro inputs
     - The kit's LEF has none, so the router would not protect the nets into
       the macros
   * - Macro Liberty
     - The 0.04 ns slew limit of the address and mask pins removed
     - No cell of the kit meets it at the slow corner. The constraints hold
       those pins to 0.75 ns instead, and sign-off lists them with this reason
   * - Fill rules
     - Met5 taken out
     - Met5 carries the supply straps and is otherwise left to the chip
   * - Layer map
     - Each metal's fill streamed to datatype 28 of its layer
     - The stock map has no fill layers, so the stream dropped every fill
       shape

The platform's own fill rules and layer map replace a design's settings, so
the Makefile passes the two copies on the command line of the final and GDS
steps. For a block without these SRAMs, drop the two macro copies and keep
the rest.

Per-layer parasitics
--------------------

Every stage before detailed route estimates its wires from
``flow/layer_rc.tcl``, which ``LAYER_PARASITICS_FILE`` gives to the flow. It
sets the resistance and capacitance of each layer and the resistance of each
via. Placed wires, which have no layer yet, are estimated with the values of
met1 for signals and of met3 for clocks. The capacitance of met1 to met4 is
fitted to extraction of a routed layout, and the other layers keep the
platform's values. The resistances and vias are still the platform's,
because the layout of record was built with them. A next block should use
the resistances given under Resistance below.

``make rc-correlation RUN=NAME`` measures a routed layout as follows:

1. The global router estimates every net at the slow corner with the values
   in use. It then estimates four more times with 1 fF/um on one metal and
   none on the others, which gives the global-route length of every net on
   every layer.
2. OpenRCX extracts the final DEF with the kit's maximum rules, as sign-off
   does for setup.
3. OpenSTA times the 100 worst setup paths with the extracted wires and then
   with the estimates, and gives each path's data delay from its launching
   clock pin.
4. ``flow/rc_correlation.py`` compares the wire capacitance of every net with
   more than 100 um of routed wire, compares the path delays, and fits each
   metal's capacitance against the global-route lengths. It adds a row a
   layer to ``runs/rc.csv`` and fails unless 90% of the nets lie within 10% of
   extraction and all 100 paths within 5%.

Capacitance
~~~~~~~~~~~

The fit weights each net by its relative error and lets nets that lie far
off drop out, so that it serves the share of nets within 10% and not a sum of
squares that the long nets rule. ``--fit squares`` gives a least-squares fit
instead.

Add ``RC_WRITE="--write-values flow/layer_rc.tcl"`` to write the fitted
capacitance back. A fit must be judged on a layout that it was not fitted on,
so build the next layout with it before you quote its figures.

.. list-table:: Capacitance in fF/um, from ``runs/rc.csv``
   :header-rows: 1

   * - Layer
     - Platform
     - Fitted on route-2 by least squares, in use
     - Fitted on route-3 for the share, not kept
   * - met1
     - 0.1724
     - 0.1659
     - 0.1660
   * - met2
     - 0.1362
     - 0.1501
     - 0.1526
   * - met3
     - 0.2150
     - 0.1712
     - 0.1802
   * - met4
     - 0.1481
     - 0.1728
     - 0.1711

With the platform's values, 48.5% of the nets of route-2 came within 10% of
extraction. The values fitted on route-2 brought 60.4% of the 12,097 nets of
route-3 within 10%, and 58.6% of the 11,319 nets of route-5. The values
fitted on route-3 for the share brought 62.3% on rc-1, a layout built with
them in every stage, and 61.0% on route-6, the flow of route-5 built with
them. They were not kept, because route-6 lost 0.27 ns of setup from
placement to the extraction of its ECO stage, over the placement margin of
0.25 ns. All 100 paths came within 5% in every run.

No set of per-layer values reaches 90% on this block, for two reasons. The
estimate's lengths are not those of detailed routing. On route-3 the
estimate was 20% longer than the routed wire at the median, although the
guides of the global route came to 0.977 of it. The capacitance
per micrometre of routed wire also follows the track use around each wire,
which one value per layer cannot follow. With the routed lengths themselves,
per-layer values bring 72% of the nets of route-3 within 10%, and a second
value per layer for the track use brings 87.8%. Those figures need the routed
length of each net, which no estimate before routing has; with the global
route's own lengths no per-layer set tried passed 63%. ``make rc-diagnosis``, run
after ``make rc-correlation``, splits the error of a layout by length, layer,
track use and region.

The layout of record, route-7, is built with the values fitted on route-2.
In signoff-6 it brought 58.7% of its nets within 10% and all 100 paths within
5%.

Resistance
~~~~~~~~~~

Sign-off extracts with the kit's maximum rules
(``rules.openrcx.sky130A.max.calibre``). They charge each metal a fixed
resistance per micrometre at its minimum width, over the drawn length of each
wire. The platform's values are the tech LEF's sheet resistances at minimum
width, and the rules charge 1.86 times as much on met1 and met2 and 1.48
times as much on met3 and met4. The extraction charges nothing for a via
cut, because the tech LEF gives the cut layers no resistance. It does charge
the li1 under each mcon, 15.47 ohm, and about one wire end at every other
via. Use these values in a next block:

.. list-table:: Resistance for the estimates, from rc-2 on route-7
   :header-rows: 1

   * - Layer or via
     - Platform, in ``flow/layer_rc.tcl``
     - Recommended
     - Recommended, for ``set_layer_rc`` (kohm/um or kohm)
   * - met1, met2
     - 0.8929 ohm/um
     - 1.6647 ohm/um
     - 1.66468e-03
   * - met3, met4
     - 0.1567 ohm/um
     - 0.2322 ohm/um
     - 2.32242e-04
   * - mcon
     - 9.249 ohm
     - 15.6 ohm
     - 1.56e-02
   * - via
     - 4.500 ohm
     - 0.63 ohm
     - 6.3e-04
   * - via2
     - 3.369 ohm
     - 0.40 ohm
     - 4.0e-04
   * - via3
     - 0.377 ohm
     - 0.20 ohm
     - 2.0e-04

The metal values are the rules' own. A fit of route-7's extracted
resistance against each net's routed length and via count gives 1.6677,
1.6728, 0.2317 and 0.2308 ohm/um, within 0.6% of them, and the via values
are fitted with the metal values held at the rules. On the 11,350 nets of
route-7 over 100 um, the recommended values bring the estimated resistance
within 10% of extraction for 39.1% of the nets, with a median error of
+1.1%. The platform's values bring 10.3%, with a median error of -25.8%. The
100 worst setup paths stayed within 5% with both (median error +0.33% and
+0.40%).

Do not use the resistances that ``make rc-correlation`` prints (1.7651,
3.4967, 0.2279 and 0.2589 ohm/um on route-7). They are fitted to each net's
summed resistors by routed length alone, and the mcons, 31.5% of the
extracted resistance of the nets over 100 um, go into met1 and met2 because
a net's stubs on those layers grow with its pins as its mcons do. The
estimate adds its own mcons, so these values count them twice and bring only
14.9% of the nets within 10%.

The spread that remains comes from the choice of layer, not from the values.
The estimate's resistive length is 1.008 of the routed length at the median,
but for a tenth of the nets each way its share of length on met1 and met2
differs from the routed share by more than 40 points, and those layers cost
7.2 times as much per micrometre. With the estimate's own length laid on the
routed layers, 98.5% of route-7's nets would lie within 10%. No per-layer
values can follow this, and values fitted to the estimate for the share
reached 37.3%.

The recommended values follow the extraction, not the silicon. No figure of
this block, sign-off's included, holds the resistance of the via cuts. The
stage margins below were set with the platform's resistances, and higher
resistance in the estimates makes every stage before routing see more wire
delay, so set a next block's margins from its own runs.

``make rc-resistance``, run after ``make rc-correlation``, writes eleven
probes of the estimate with 1 kohm per micrometre or per via on one layer
(``resistance_LAYER.spef``). It then runs the diagnosis of ``make
rc-diagnosis`` with a resistance part, which prints the fits and the
comparison above. It fails when the extraction's fitted wire resistance lies
more than 2% from the rules named in the extraction log, or when the
estimate lies more than 1% (median) from the values in use times the probes.

Next blocks
~~~~~~~~~~~

For a next block in sky130hd, start from ``flow/layer_rc.tcl`` with its
resistances replaced by the recommended ones. Correlate its first routed
layout, and fit the capacitance again when the nets' share differs much from
these figures, since that fit depends on how densely the block is routed.
Note that ``RC_WRITE`` takes the resistances from the platform's file, so
put the recommended ones back after it writes the values.

Stage margins
-------------

A stage's loss is its worst setup slack at the slow corner less sign-off's
setup slack in ``func`` at ss_100C_1v60. A positive loss means that the stage
read more slack than sign-off. The stages are placement with ideal clocks,
the clock tree and global route, each timed with the estimates above, and
detailed route with the flow's own extraction, which is recorded without a
margin.

.. list-table:: Margins, from ``flow/stage_margins.csv``
   :header-rows: 1

   * - Stage
     - Losses of signoff-1, signoff-2, route-2 (ns)
     - Margin (ns)
     - Loss of signoff-6 (ns)
   * - Placement
     - -0.474, +0.099, -0.293
     - 0.25
     - +0.048
   * - Clock tree
     - -0.580, +0.116, -0.423
     - 0.30
     - +0.058
   * - Global route
     - -0.135, -0.216, -0.136
     - 0.05
     - -0.031

Each margin is the worst loss of the three runs plus 0.15 ns, rounded up to
a multiple of 0.05 ns. The route-2 losses count against the partial sign-off
of that run (timing checks only). The final run, signoff-6 on the layout of
route-7, lost less than its margin at every stage, and its detailed route
read 0.038 ns less than sign-off.

``make stage-margins RUN=NAME`` reads the stage summaries and the sign-off
report after a whole sign-off run, adds a row a stage to
``runs/stage_margins.csv`` and fails when a stage loses more than its margin.
In a next block, close each stage with at least its margin of setup slack,
so that sign-off still meets setup if the stage loses its whole margin. Once the
block has three signed-off runs of its own, set its margins from them the same
way.

The table assumes a sizing step after detailed routing where the routed wires
detour. Release 2.0 met its placement margin only with such a step: its first
layout lost 0.285 ns from placement to sign-off, over the margin of 0.25 ns,
and ``make compact-tune`` sized the routed block's gates and buffers for a
setup margin of 0.40 ns before its sign-off passed (run compact-6). Keep the
step in a next block's flow, and give it a margin of its own.

The step has a cost. On release 3.0 it found 0.200 ns, sized 3,082 cells and
added 975 for 0.252 ns, and rerouted 9,958 nets; the repair stage after it
then took the slack back to 0.188 ns for four slew violations, so the step
gained about 0.05 ns at sign-off (0.190 ns in signoff-13) and still left the
placement stage 0.348 ns over its margin. The rerouted nets also left the
global route that the RC estimate read behind the final netlist, which is
why the RC correlation now routes the final netlist again in a copy (design
review R3-2). Release 4.0 therefore repairs setup before global route where
it can: its hooks repair to a margin of 0.5 ns after the tree and after
global route (``REPAIR_SETUP_MARGIN`` in ``flow/fast/config.mk``, run
fast-2), and the sizing step after routing is left with less to do.

A derivative's settings
-----------------------

Release 2.0 shows how a derivative takes the flow. ``flow/compact/config.mk``
includes ``flow/config.mk`` and sets again only what differs: the starting
utilization of 60%, its own outline script with the frozen sites and rows,
and a placement density of 0.50. Everything else, hooks and per-layer values
included, is read from release 1.0's files, which stay unchanged, so that the
older releases still build to their digests. ``tools/compact.mk`` runs the
open flow with that settings file in ``build/compact``. A derivative whose
outline changes should run a trial placement and global route first and read
the congestion map before it changes anything else (runs compact-1 to
compact-5 show how).

Settings and hooks by stage
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings in ``flow/config.mk``
     - Hooks in ``flow/``
   * - Technology set-up
     - ``DONT_USE_CELLS``, ``HOLD_CELLS``, ``CTS_BUF_LIST``,
       ``CLOCK_TREE_CELLS``, ``SCAN_CELLS`` and ``CLOCK_GATE_CELLS`` from the
       cell lists. ``MACRO_LEF`` and ``MACRO_LIB`` from the corrected copies.
       ``CORNERS`` slow and fast, with the ss_100C_1v60 and ff_n40C_1v95
       Liberty and the macro's typical view at both
     - ``platform.tcl``
   * - Constraints
     - ``SDC_FILE`` and ``FLOW_SDC``, both ``flow/flow.sdc``, which reads the
       functional constraints with ``scan_en`` and ``test_mode`` free
     - ``flow.sdc``
   * - Floorplan
     - ``CORE_UTILIZATION_TARGET`` 46, ``CORE_ASPECT`` 2, ``CORE_MARGIN_X``
       10.12, ``CORE_MARGIN_Y`` 10.88, ``MACRO_CHANNEL`` 60, ``MACRO_HALO`` 5
     - ``floorplan.tcl`` (frozen outline), ``macros.tcl`` (macro rows and
       feed-through fences), ``pins.tcl`` (pin edges), ``scan_swap.tcl``,
       ``taps.tcl``, ``power_grid.tcl``
   * - Every stage
     - ``MIN_ROUTING_LAYER`` met1, ``MAX_ROUTING_LAYER`` met4,
       ``MIN_CLK_ROUTING_LAYER`` met3, ``LAYER_PARASITICS_FILE``
     - ``layer_rc.tcl``, ``fastroute.tcl`` (the placer's routing estimate)
   * - Placement
     - ``PLACE_DENSITY`` 0.60, ``SCAN_CHAINS_MAIN`` 8, ``SCAN_CHAINS_RING`` 1,
       ``TNS_END_PERCENT`` 100
     - ``scan_stitch.tcl`` after global placement, ``place_reports.tcl``
       after repair
   * - Clock tree
     - ``SKIP_CTS_REPAIR_TIMING`` 1, ``CTS_ARGS``, ``MACRO_CLOCK_BUFFER``
       ``sky130_fd_sc_hd__clkbuf_16``, ``HOLD_SLACK_MARGIN`` 0.05
     - ``clock_tree.tcl`` before the tree, ``clock_tree_repair.tcl`` after it,
       with ``hold_repair.tcl`` and ``clock_report.tcl``
   * - Global route
     - ``SKIP_ANTENNA_REPAIR`` 1, ``SKIP_INCREMENTAL_REPAIR`` 1
     - ``global_route.tcl`` (layers and adjustments), ``global_route_repair.tcl``
   * - Detailed route and fill
     - ``MAX_REPAIR_ANTENNAS_ITER_DRT`` 2, ``USE_FILL`` 1, ``ADDITIONAL_GDS``
     - ``flatten_fill.py`` after the GDS merge

Some hooks carry this block's design and must be written again for a next
block: ``floorplan.tcl`` holds the frozen outline in sites and rows,
``macros.tcl`` finds the banks of the two stores by name, ``pins.tcl`` sorts
the ports by their names, and ``scan_stitch.tcl`` expects the clocks ``clk``
and ``ring_clk`` and the ports ``scan_in`` and ``scan_out``. The others find
their objects by query and can be reused as they are, with their settings
checked against the new block. ``global_route.tcl`` holds back 45% of met1,
35% of met2 and 10% of met3 and met4. These figures were chosen for the
crowding at this block's macro corners (runs route-1 and route-3), so treat
them as a starting point.

``CTS_ARGS`` replaces the tree builder's stock arguments, and with them the
sink clustering and the repair of long clock wires. ``clock_tree.tcl`` adds
both back. Keep that if you give ``CTS_ARGS`` your own options, because
without it signoff-1 found 19 clock pins over the slew limit.

The tree is built with ideal port delays, and the port budgets count from the
mean clock arrival only once the tree stands. ``clock_tree_repair.tcl``
therefore sets ``::clock_tree_built`` and reads ``FLOW_SDC`` again before it
repairs, as ``signoff help timing`` asks of a flow that uses
``at_mean_arrival``.

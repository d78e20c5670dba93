Hand-off views
--------------

The routed ``evd`` block goes to chip integration as a layout, an abstract,
timing models, parasitics, netlists and constraints. You build them with
``make views``, which copies the flow's final database, DEF and GDS to
``build/views/input/`` and writes the views to ``build/views/out/`` in about
three minutes with ``VIEWS_THREADS=2``. ``VIEWS_THREADS`` sets the router's
threads and the number of extractions that run side by side.
``flow/views.tcl`` holds the commands and ``flow/views.sdc`` the constraints
of the timing models. The logs are in ``build/views/logs/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Layout
     - ``evd.gds``
     - Copy of the flow's merged GDS, with the cells, the SRAMs and the fill
   * - Abstract
     - ``evd.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database,
       with the obstruction opened over each signal pin
   * - Timing models
     - ``evd_ss_100C_1v60.lib``, ``evd_tt_025C_1v80.lib``, ``evd_ff_n40C_1v95.lib``
     - ``write_timing_model``, one corner in each session, from the corner's SPEF
   * - Parasitics
     - ``evd_ss_100C_1v60.spef``, ``evd_tt_025C_1v80.spef``, ``evd_ff_n40C_1v95.spef``
     - OpenRCX in OpenROAD, on the final DEF
   * - Logic netlist
     - ``evd.v``
     - ``write_verilog`` without fill and tap cells
   * - Physical netlist
     - ``evd_physical.v``
     - ``write_verilog -include_pwr_gnd`` with all cells
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``common.sdc``
     - Copies of ``constraints/``, one file for each mode and the part they share

The abstract and the three timing models are also committed under
``views/``, because integration reads them from the checkout. Each starts with
a comment that names ``make views`` and ``flow/views.tcl``, and holds no path
or date, so an unchanged layout gives identical files. ``make views-commit``
copies them from ``build/views/out/``. Every whole sign-off run compares the
committed files with the built ones (its ``rebuilt`` check), so after a new
layout of record you run ``make views`` and then ``make views-commit``.

Parasitics
~~~~~~~~~~

Each corner is extracted with the OpenRCX rules of the kit for that corner: the maximum
rules at ss_100C_1v60, the nominal rules at tt_025C_1v80 and the minimum rules
at ff_n40C_1v95. Via cuts take the resistances of the kit's nominal technology
LEF at all three corners, because the technology LEF of the platform has none.
This is how sign-off extracts.

The extraction of the router is not used. With the same maximum rules it gave
7% more total capacitance than OpenRCX, and only 69% of the nets over 10 fF
came within 10% of OpenRCX.

Timing models
~~~~~~~~~~~~~

A model contains the block as one cell (``evd``) with these arcs:

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - ``clk``, ``ring_clk``
     - Minimum and maximum insertion delay of the clock tree, minimum period, minimum pulse width
   * - 231 other inputs
     - Setup and hold against ``clk`` or ``ring_clk``
   * - 222 outputs
     - Clock to output, by clock slew and output load

The clock tree's delay is inside every setup, hold and clock-to-output arc.
Where the shortest and longest paths of an arc differ, the arc is written
twice: the group with ``sdf_cond : "1'b1"`` holds the early times and the
other the late ones. A reader that takes the smaller arc for hold and the
larger for setup, as OpenSTA does, gets both.

Each corner is written in a separate session. With several corners loaded in
one session, each model would get the clock-to-output delay of the slow corner.
The constraints of ``flow/views.sdc`` hold the two functional clocks,
propagated through the built trees, and the 0.75 ns slew limit. They give no
port driver, port delay, clock uncertainty or derate, because the model would
count each of these into its arcs. You apply them at the top.
``scan_en`` and ``test_mode`` are left free, so the models hold the shift paths
as well as the functional ones.

The router times the inputs of a gate one at a time while it writes the
models, as OpenSTA and sign-off do. The setting is in the tool layer
(``tools/``). By default it treats two inputs that carry one signal as
changing at the same time, which shortened early paths and made the hold arc
of ``res_ready`` 85 ps longer than flat timing at ss_100C_1v60 (run views-1).

Abstract
~~~~~~~~

The abstract is 3,062.68 um by 1,542.24 um. Its 455 signal pins are the
pin shapes of the layout at the die edge, on met2 at the north and south edges
and on met3 at the west and east edges, with the antenna figures of their
nets. ``VDD`` and ``VSS`` are each the 37 horizontal met5 straps of the grid,
3.2 um wide.

The layers li1 to met4 are obstructed over the whole block. On met2 and met3
the obstruction leaves out each signal pin and the layer's minimum spacing
around it (0.14 um on met2, 0.3 um on met3), so that the chip's router can
reach the pins from outside the block. The writer obstructs the pins as well,
so ``flow/views.tcl`` replaces each of those two layers' obstruction with
the die less the grown pins. Met5 carries no obstruction, so that you can
route between the straps. The strap shapes are taken out of the session's
copy of the database before the abstract is written, because they would
otherwise obstruct the whole of met5.

Netlists
~~~~~~~~

The logic netlist keeps the antenna diodes and the tie cells, because the
diodes load their nets and the SPEF names their pins. It has 76,841 instances
in run views-1. The physical netlist adds the fill and tap cells and the
supply connections (421,226 instances and the ports ``VDD`` and ``VSS``).

Checks
~~~~~~

``make views-check`` checks the abstract and the timing models of the last
``make views``, in about 75 seconds with ``-j 2``. ``make views-check-case``
runs the same checks on edited copies of the abstract and of the slow model
(``tests/cases/views_*.sed``) and passes only if every copy fails.

.. list-table::
   :header-rows: 1

   * - Check
     - What must hold
     - Run route-7
   * - Abstract (``tests/checks/views_abstract.py``)
     - The macro has the die's size. Every pin of the final DEF is in the
       abstract and no other, with the same direction, use, layer, position
       and size. Each signal pin touches one die edge. Every met5 shape of
       ``VDD`` and ``VSS`` in the layout lies inside a pin shape of its net,
       no other net or fill uses met5, and met5 is not obstructed. On met1
       to met4 the obstruction covers the die apart from each pin and its
       spacing, and comes no nearer to a pin.
     - Pass. 457 pins, with signal pins 201 west, 128 east, 68 north and 58
       south. Met2 and met3 are opened over 126 and 329 pins, and met5 holds
       only the 37 straps of each net.
   * - Timing models (``tests/checks/views_timing.tcl``, ``views_timing.py``)
     - At each corner, each port's setup and hold slack through the model
       lies at most 8 ps above and 15 ps below flat timing, and no path leads
       from a data input to an output.
     - Pass, with the differences below.

The timing check reads ``constraints/func.sdc`` in OpenSTA, one corner and
one side a session. One side is a small top (``tests/checks/views_top.v``)
that holds the block as a cell of the corner's model. The other is the logic
netlist with the corner's SPEF. The derates of the constraints are dropped on
both sides, because the model holds none. Port delays count from the clock
edge at the port, since the top has no registers to take a mean arrival from.
The slacks are therefore lower than sign-off's by about the clock tree's
delay, and only their differences count.

.. list-table:: Largest difference of a port's slack, model less flat, in ps (run route-7)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Input to output paths
   * - ss_100C_1v60
     - -7.5 (``feed_in[123]``)
     - +5.6 (``feed_in[123]``)
     - -8.4 (``res_data[5]``)
     - -4.7 (``res_valid``)
     - none
   * - tt_025C_1v80
     - -4.1 (``feed_in[123]``)
     - +6.2 (``feed_in[123]``)
     - -3.5 (``res_data[7]``)
     - -1.9 (``feed_out[40]``)
     - none
   * - ff_n40C_1v95
     - -2.4 (``feed_in[62]``)
     - +3.9 (``feed_in[123]``)
     - -1.9 (``feed_out[44]``)
     - -0.9 (``ring_out_valid``)
     - none

A model may read better than flat timing by at most 8 ps. On route-7 the hold
arcs of the ``feed_in`` bits, whose first stage stands 1 mm inside the block,
read up to 6.2 ps better than flat timing, which the former bound of 5 ps did
not allow. The Erzurum-EVD integration notes, Views, therefore ask the chip
for 10 ps of hold margin at the block's inputs.

The clock-to-output arcs make the output slacks lower than flat timing on the
whole. In views-1 every output slack was lower, and at an exact point of the
tables (no clock slew and no outside load) the late fall of ``res_last`` was
still 12 ps over the router's own flat timing, so the gap comes from how the
router writes these arcs and not from interpolation. It errs on the safe side.

Nothing in make checks the GDS, the SPEF, the netlists or the copied
constraints, and the shift mode is not compared.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical view only, so each corner times them at 25 C and
  1.80 V. Timing model figures that rest on an SRAM path are estimates.
* The models contain no power, no logic function and no derate. The 5% derate
  on the cells and 10% on the SRAMs, as sign-off uses, must be applied at the
  top. A derate on the model's cell scales each arc as a whole, clock tree
  included, so it will not reproduce flat timing exactly.
* ``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay
  -ignore_clock_latency``, and the model cannot leave out the clock tree that
  its arcs hold. Through the model their slack differs from flat timing by
  0.6 ns to 2.2 ns, and ``ring_rst_n`` looks better than it is by up to
  1.7 ns (route-7). Time the resets flat.
* The GDS holds the signal pin shapes on the pin datatype only, and the routed
  metal does not cover the whole of each pin shape on the drawing datatype.
  Copy the pins to the drawing datatype before you connect to them.
* ``common.sdc`` sources the ``at_mean_arrival`` procedure from the sign-off
  installation (``/opt/signoff/sdc.tcl``). You need that file, or a procedure
  of the same name, to read the constraints.

Hand-off views
--------------

The routed ``evd`` block goes to chip integration as a layout, an abstract,
timing models, parasitics, netlists and constraints. You build them with
``make views``, which copies the flow's final database, DEF and GDS to
``build/views/input/`` and writes the views to ``build/views/out/`` in about
four minutes. ``flow/views.tcl`` holds the commands and ``flow/views.sdc`` the
constraints of the timing models. The logs are in ``build/views/logs/``.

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
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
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

Parasitics
~~~~~~~~~~

Each corner is extracted with the OpenRCX rules of the kit for that corner: the maximum
rules at ss_100C_1v60, the nominal rules at tt_025C_1v80 and the minimum rules
at ff_n40C_1v95. Via cuts take the resistances of the kit's nominal technology
LEF at all three corners, because the technology LEF of the platform has none. This is
how sign-off extracts, and the SPEF agrees with sign-off's net for net.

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
   * - 233 inputs
     - Setup and hold against ``clk`` or ``ring_clk``
   * - 222 outputs
     - Clock to output, by input slew and output load

Each corner is written in a separate session. With several corners loaded in
one session, each model would get the clock-to-output delay of the slow corner.
The constraints of ``flow/views.sdc`` hold the two functional clocks,
propagated through the built trees, and the 0.75 ns slew limit. They give no
port driver, port delay, clock uncertainty or derate, because the model would
count each of these into its arcs. You apply them at the top.
``scan_en`` and ``test_mode`` are left free, so the models hold the shift paths
as well as the functional ones.

Abstract
~~~~~~~~

The abstract is 3,062.68 um by 1,542.24 um. Its 455 signal pins are the
pin shapes of the layout at the die edge, on met2 and met3, on the edges given
in the integration notes. ``VDD`` and ``VSS`` are each the 37 horizontal met5
straps of the grid, 3.2 um wide. The layers li1 to met4 are obstructed over
the whole block. Met5 carries no obstruction, so that you can route
between the straps. The strap shapes are taken out of the session's copy of
the database before the abstract is written, because they would otherwise
obstruct the whole of met5.

Netlists
~~~~~~~~

The logic netlist keeps the antenna diodes and the tie cells, because the
diodes load their nets and the SPEF names their pins. It has 77,067 instances.
The physical netlist adds the fill and tap cells and the supply connections
(425,028 instances and the ports ``VDD`` and ``VSS``).

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical view only, so each corner times them at 25 C and
  1.80 V. Timing model figures that rest on an SRAM path are estimates.
* The models contain no power, no logic function and no derate. The 5% derate
  on the cells and 10% on the SRAMs, as sign-off uses, must be applied at the
  top.
* The GDS holds the signal pin shapes on the pin datatype only, and the routed
  metal does not cover the whole of each pin shape on the drawing datatype.
  Copy the pins to the drawing datatype before you connect to them.
* ``common.sdc`` sources the ``at_mean_arrival`` procedure from the sign-off
  installation (``/opt/signoff/sdc.tcl``). You need that file, or a procedure
  of the same name, to read the constraints.

Checks
~~~~~~

These checks are run by hand on each new set of views.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - Abstract
     - Pin shapes against the final DEF, and the pin edges
     - All 457 pins equal, and each signal pin on one edge
   * - Abstract
     - Read back in OpenROAD with the technology LEF
     - Block of 455 signal and 2 supply pins, 7 obstruction layers
   * - Timing models
     - Read back in OpenSTA, pins against the netlist's ports
     - 455 pins at each corner, with the netlist's names and directions
   * - Timing models
     - Slack of three input and three output ports through the model, against the flat netlist with the SPEF, at each corner
     - Within 10 ps
   * - Netlists and parasitics
     - Linked in OpenSTA with each corner's SPEF
     - All drivers with a load annotated
   * - Parasitics
     - Against sign-off's SPEF of the same layout
     - Equal capacitance and resistance, net for net
   * - Layout
     - Against the flow's GDS
     - Byte for byte equal, top cell ``evd`` of the abstract's size

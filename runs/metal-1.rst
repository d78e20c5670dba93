metal-1: the layout of release 1.3
==================================

This run is ``make metal-gds`` and ``make metal-picture`` in the project's
build folder, on release 1.2's routed database as ``make spares-gds``
rebuilds it, first at the working state of commit 98f8280 without the spare
buffer and then with it, as committed there. The figures are those of the
steps' own reports in ``build/metal``, at the extraction of the ECO stage.
A ``signoff run signoff/evd-metal.toml`` of every layout and timing group on
the result (``--out build/signoff/metal-early``, without the testbench,
coverage, mutants and gate-level groups) gave the sign-off figures below.
The whole sign-off of the same layout is run signoff-9.

The change
----------

``flow/metal.tcl`` joined one spare ``inv_2`` in front of each of the twelve
pins that take a bit of ROTATION_LIMIT inverted, the spare that gives the
shortest path from the net's driver through it to the pin. It cut each
spare's input from its group's tie net, deleted the wires of the 31 nets
whose pins changed (12 driver nets, 12 new nets and 7 tie nets), and routed
them again on met1 to met4. The step took 27 s. The router also rerouted 87
other nets, cleanly, with no antenna violation, and no cell or supply net
changed.

The first check
---------------

The ECO stage's check on the new extraction found two slew violations, on
one net:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_ring_node.ring_out_data[8]$_DFF_PP0_/D    0.7500    0.7528   -0.0028 (VIOLATED)
   eco_cell_277/Y                          0.7500    0.7528   -0.0028 (VIOLATED)

``eco_cell_277`` is an ``o21ai_0`` of release 1.1's read path that drives
the flop alone. Its net was not rerouted (its DEF wiring is the same in
releases 1.2 and 1.3), and its input slews moved by under 4 ps. Its output
slew rose from 0.7435 ns in release 1.2 because the new wires of the read
inverters of bits 0, 6 and 8 run beside it, around x = 1,820 um and
y = 490 to 520 um, and add coupling to a net that was already 6 ps under the
limit. Routing alone could not be relied on to keep the new wires away, so
``flow/metal.tcl`` now also puts the nearest spare ``buf_4``
(``spare_12_buf_4_0``, 12.8 um from the gate) in front of the flop's input.
The second try rerouted 88 other nets, and its check found nothing
violated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First try
     - Second try
   * - Setup, ss_100C_1v60
     - +0.557 ns
     - +0.557 ns
     - +0.557 ns
   * - Hold, ff_n40C_1v95
     - +0.099 ns
     - +0.099 ns
     - +0.099 ns
   * - Slew violations
     - 0
     - 2 pins
     - 0
   * - Spares used
     - 0
     - 12 ``inv_2``
     - 12 ``inv_2``, 1 ``buf_4``
   * - Other nets rerouted
     - n/a
     - 87
     - 88
   * - Detailed-route violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0

The worst setup path is release 1.2's, in the QR core, and none of the
changed paths comes near it: the ring domain's paths have a 40 ns clock, and
the job sequencer's copy is loaded once per matrix from a register that is
still by then. Finishing (metal fill, final database, GDS) took 3 min 48 s.

Sign-off groups
---------------

The partial sign-off run (``metal-early``, 9 cores, 62 min) passed 21 of the
22 groups it ran: structure, crossings, grid, placement, equiv, antenna,
parasitics, electrical, slack, corners, macros, exceptions, clocks,
constrained, sdc, routing, power, ir, rtl, lvs and drc. Setup and hold at
every corner equal release 1.2's to the picosecond (+0.559 ns at
ss_100C_1v60, +0.098 ns of hold at ff_n40C_1v95), IR drop is 0.39%, and the
equivalence check proved the final netlist equal to the synthesis of
release 1.3's patched RTL.

``frozen`` failed one item of ten. The table then also held li1, and the
sign-off command counted 47 new mcon contacts on li1 pins as changes of li1:

.. code-block:: text

   FAIL  frozen       9 of 10 items passed, 1158 s
         fail layer/li1: 47 changes: _011637_ (L1M1_PR new at 1795.61 601.63),
         clknet_0_ring_clk (L1M1_PR new at 1812.17 588.37), ... and 42 more

The change may alter mcon, so li1 left the table, which now holds met5 and
via4. ``make metal-layers`` compares the GDS instead: every layer but met1 to
met4, their fill and mcon to via3 is release 1.2's, shape for shape, li1
(67/20) included. The metal fill differs in 73 shapes of met2, 37 of met3
and 95 of met4, beside the changed wires. The other items passed, with 0
cells added, removed, resized and moved, and 114 nets rerouted: the changed
nets, and neighbours that the router took up, among them a few clock nets
of ``ring_clk`` and ``clk``. ``make metal-layers-case`` failed, as it must,
on release 1.2's GDS against release 1.1's (13 layers differ, from the
spares' cells), in 9 min 27 s on two threads.

Stream without timestamps
-------------------------

The GDS of releases 1.0 to 1.2 differed from one build to the next only in
the timestamps of the library and of each cell. ``flow/flatten_fill.py`` now
writes them as zero. The three GDS that ``make release-layouts`` then
wrote equal, byte for byte, the GDS of an earlier build of commit 1f08c07
with its timestamps set to zero:

.. code-block:: text

   timestamps zeroed   as written         file
   287c4075e30e31a7    80022171d11e90d5   earlier build, release 1.0
   287c4075e30e31a7    287c4075e30e31a7   this build, release 1.0
   cc79943410f0dbe1    21220a268c23b359   earlier build, release 1.1
   cc79943410f0dbe1    cc79943410f0dbe1   this build, release 1.1
   cc114de5c094b6aa    fd8f83f60bc7ca2a   earlier build, release 1.2
   cc114de5c094b6aa    cc114de5c094b6aa   this build, release 1.2

Their DEFs did not change. ``releases/1.0.sha256`` to ``releases/1.2.sha256``
were written from this build.
